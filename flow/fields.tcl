# cell density of each field between the memories
# The memories split the core into a north band, a south band and the band between them, each
# memory going to the band of the half that holds its centre. A gap
# between two memories of a band that is narrower than two channels is a channel, not a field.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[lindex $outline 1] + [lindex $outline 3] > $core_bottom + $core_top} {
    lappend north_macros $outline
  } else {
    lappend south_macros $outline
  }
}
set north_bottom [tcl::mathfunc::min {*}[lmap outline $north_macros { lindex $outline 1 }]]
set south_top [tcl::mathfunc::max {*}[lmap outline $south_macros { lindex $outline 3 }]]

set fields {}
foreach {band bottom top macros} [list north $north_bottom $core_top $north_macros \
                                       south $core_bottom $south_top $south_macros] {
  set edge $core_left
  set count 0
  foreach outline [lsort -real -index 0 $macros] {
    lassign $outline left
    if {$left - $edge >= 2 * $channel} {
      lappend fields [list "$band [incr count]" $edge $bottom $left $top]
    }
    set edge [expr {max($edge, [lindex $outline 2])}]
  }
  if {$core_right - $edge >= 2 * $channel} {
    lappend fields [list "$band [incr count]" $edge $bottom $core_right $top]
  }
}
lappend fields [list "middle" $core_left $south_top $core_right $north_bottom]

set cell_areas [lrepeat [llength $fields] 0.0]
set cell_counts [lrepeat [llength $fields] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index 0
  foreach field $fields {
    lassign $field name left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      lset cell_areas $index [expr {[lindex $cell_areas $index] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      lset cell_counts $index [expr {[lindex $cell_counts $index] + 1}]
      break
    }
    incr index
  }
}

set channel_out [open $reports/3_place_fields.txt w]
puts $channel_out [format "%-10s %9s %9s %9s %9s %9s %7s %8s" field left bottom right top area_um2 cells density]
foreach field $fields area $cell_areas count $cell_counts {
  lassign $field name left bottom right top
  set field_area [expr {($right - $left) * ($top - $bottom)}]
  puts $channel_out [format "%-10s %9.2f %9.2f %9.2f %9.2f %9.0f %7d %7.1f%%" $name $left $bottom $right $top \
    $field_area $count [expr {100.0 * $area / $field_area}]]
}
close $channel_out
