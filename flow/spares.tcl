set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows and what already stands in them
# Macros cut the rows, taps and held port registers are fixed, and the channel blockages between
# memories are hard. Everything else moves in the timing-driven placement that follows.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set taken {}
proc take {index x0 x1} {
  global taken
  dict lappend taken $index [list $x0 $x1]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set index 0
foreach row $rows {
  lassign $row y x0 x1 orient site top
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $top && $by1 > $y && $bx0 < $x1 && $bx1 > $x0} {
      take $index $bx0 $bx1
    }
  }
  incr index
}

# the first free run of a row near x, on the site grid
proc free_run {index x width reach} {
  global rows taken
  lassign [lindex $rows $index] y x0 x1 orient site
  set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  set start [expr {$x0 + round(double($x - $x0) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} continue
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return {}
}

# rows whose middle lies within reach of y, nearest first
proc rows_near {y reach} {
  global rows
  set found {}
  set index 0
  foreach row $rows {
    set middle [expr {([lindex $row 0] + [lindex $row 5]) / 2}]
    if {abs($middle - $y) <= $reach} {
      lappend found [list $index [expr {abs($middle - $y)}]]
    }
    incr index
  }
  lmap pair [lsort -integer -index 1 $found] { lindex $pair 0 }
}

# island contents: the gates, then ties for their inputs
set island_masters {}
foreach name $spare_island {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend island_masters $master
}
set tie_master [$db findMaster $spare_tie]
set tied_pins 0
foreach master $island_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[string match SDF* [$master getName]] && [$mterm getName] ne "D"} continue
    incr tied_pins
  }
}
set ties [expr {int(ceil(double($tied_pins) / $spare_tie_loads))}]

# runs of at most spare_run_width in neighbouring rows
set runs {}
set run {}
set width 0
foreach master [concat $island_masters [lrepeat $ties $tie_master]] {
  if {$width > 0 && $width + [$master getWidth] > $spare_run_width * $dbu} {
    lappend runs $run
    set run {}
    set width 0
  }
  lappend run $master
  incr width [$master getWidth]
}
lappend runs $run

set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
proc kind_of {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] {} kind
  string tolower $kind
}

# one island: its runs go into the nearest free rows, its gates' inputs onto its ties
proc place_island {name x y reach} {
  global runs block dbu rows spare_tie_loads clock_net scan_enable
  set placed {}
  set used {}
  foreach run $runs {
    set width 0
    foreach master $run {
      incr width [$master getWidth]
    }
    set spot {}
    foreach index [rows_near $y $reach] {
      if {$index in $used} continue
      set start [free_run $index $x $width $reach]
      if {$start ne ""} {
        set spot [list $index $start]
        break
      }
    }
    if {$spot eq ""} {
      return {}
    }
    lappend used [lindex $spot 0]
    lappend placed [list $run {*}$spot $width]
  }

  set counts {}
  set cells {}
  set tie_cells {}
  foreach entry $placed {
    lassign $entry run index start width
    lassign [lindex $rows $index] row_y x0 x1 orient
    take $index $start [expr {$start + $width}]
    set left $start
    foreach master $run {
      set kind [kind_of $master]
      if {$kind eq "tielo" || $kind eq "tiehi"} {
        set inst [odb::dbInst_create $block $master ${name}_tie_[llength $tie_cells]]
        lappend tie_cells $inst
      } else {
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
        lappend cells $inst
      }
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
    }
  }

  set tie_nets {}
  foreach tie $tie_cells {
    set net [odb::dbNet_create $block [regsub {_tie_} [$tie getName] {_low_}]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend tie_nets $net
  }
  set load 0
  foreach inst $cells {
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$flop && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$flop && $pin eq "SI"} {
        continue
      } else {
        $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_loads}]]
        incr load
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $tie_cells net $tie_nets {
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  return [concat $cells $tie_cells]
}

# a regular grid of islands over the logic, and one column inside the input strip
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$pitch / 2}]
set strip_edge [expr {[$core xMin] + round($input_strip * $dbu)}]
set columns [list [expr {[$core xMin] + round($spare_strip_column * $dbu)}]]
for {set x [expr {$strip_edge + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  lappend columns $x
}
set points {}
set column 0
foreach x $columns {
  set line 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    foreach index [rows_near $y [expr {$pitch / 4}]] {
      lassign [lindex $rows $index] row_y x0 x1
      if {$x0 <= $x && $x1 >= $x} {
        lappend points [list [format "spare_c%02d_r%02d" $column $line] $x $y]
        break
      }
    }
    incr line
  }
  incr column
}

# islands added where the configuration, blend and output units sit
# Each register of these units counts towards its nearest grid point, and a point gets one more
# island for every spare_dense_registers of them, up to spare_dense_most.
set votes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set unit [lindex [split $name .] 0]
  if {$unit ni $spare_dense_units} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $point 0] $distance]
    }
  }
  dict incr votes [lindex $best 0]
}
set islands {}
puts "spares: registers of [join $spare_dense_units {, }] by nearest grid point: $votes"
foreach point $points {
  lassign $point name x y
  lappend islands [list $name $x $y]
  set count [expr {[dict exists $votes $name] ? [dict get $votes $name] : 0}]
  set extra [expr {min($spare_dense_most, $count / $spare_dense_registers)}]
  for {set k 1} {$k <= $extra} {incr k} {
    set offset [expr {($k % 2 ? 1 : -1) * $pitch / 4}]
    lappend islands [list ${name}_$k [expr {$x + $offset}] [expr {$y + ($k > 1 ? $pitch / 4 : 0)}]]
  }
}

set spares {}
set skipped {}
foreach island $islands {
  lassign $island name x y
  set cells [place_island $name $x $y $reach]
  if {$cells eq ""} {
    lappend skipped $name
    continue
  }
  lappend spares {*}$cells
}
global_connect
set area 0
foreach inst $spares {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d islands, %d cells, %.1f um2, %d points without room (%s)" \
  [expr {[llength $islands] - [llength $skipped]}] [llength $spares] [expr {$area / double($dbu * $dbu)}] \
  [llength $skipped] [join $skipped]]
