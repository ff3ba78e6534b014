set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_register_inset * $dbu)}]

# registers on port paths and the pins they serve
set served {}
foreach port [get_ports $port_path_inputs] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_sequential]} {
      dict lappend served [get_full_name $cell] [get_full_name $port]
    }
  }
}
foreach port [get_ports $port_path_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_sequential]} {
      dict lappend served [get_full_name $cell] [get_full_name $port]
    }
  }
}

# each stands just inside the core at the mean place of its pins, and stays there through the
# timing-driven placement, which otherwise draws it towards the logic behind it and leaves the
# whole wire from the pin inside the port budget.
set held {}
dict for {name ports} $served {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set xs {}
  set ys {}
  foreach port [lsort -unique $ports] {
    set box [[$block findBTerm $port] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - $width))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "port registers: [llength $held] held next to their pins"
