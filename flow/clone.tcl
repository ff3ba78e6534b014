set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] groups.tcl]

# buffers and inverters pass their loads on, so a register's loads are the pins behind them
set repeater_kind {}
proc repeater_kind {inst} {
  global repeater_kind
  set master [[$inst getMaster] getName]
  if {![dict exists $repeater_kind $master]} {
    set kind none
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
      set kind inverter
    }
    dict set repeater_kind $master $kind
  }
  dict get $repeater_kind $master
}

# a buffer in front of a port stays, since every port keeps a buffer of its own
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# each leaf is {object port? inverted x y}; repeaters collects the buffer and inverter tree
proc leaves_of {net inverted repeaters_name} {
  upvar 1 $repeaters_name repeaters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne "none" && [port_buffer $inst]} {
      set kind none
    }
    if {$kind eq "none"} {
      lappend found [list $iterm 0 $inverted {*}[centre [$inst getBBox]]]
      continue
    }
    lappend repeaters $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        lappend found {*}[leaves_of [$output getNet] $flip repeaters]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm 1 $inverted {*}[centre [$bterm getBBox]]]
    }
  }
  return $found
}

proc connect_leaf {leaf net} {
  set object [lindex $leaf 0]
  $object disconnect
  $object connect $net
}

# registers over the limit
# the scan stitch adds one more load to every register output, and the repairs that follow
# rebuild logic next to registers, which added six loads to one register in a trial run. A
# group therefore takes clone_headroom loads less than the limit, besides the scan load.
set group_size [expr {$clone_fanout_limit - 1 - $clone_headroom}]
set inverter_master [$db findMaster $clone_inverter]
set cloned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set name [$inst getName]
  if {[regexp $clone_excluded $name]} continue
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set repeaters {}
  set leaves [leaves_of $net 0 repeaters]
  if {[llength $leaves] <= $group_size} continue
  lappend cloned [list $inst $net $leaves [lsort -unique $repeaters]]
}

set report [open $reports/3_clone_$clone_pass.txt w]
puts $report [format "%-6s %-6s %-9s %s" loads copies inverters register]
set total_copies 0
foreach entry $cloned {
  lassign $entry inst net leaves repeaters
  set name [$inst getName]
  set master [$inst getMaster]
  set groups [expr {([llength $leaves] + $group_size - 1) / $group_size}]
  set parts [split_by_location $leaves $groups]

  # the original keeps the group nearest to it
  lassign [centre [$inst getBBox]] home_x home_y
  set nearest 0
  set best -1
  set index 0
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 3 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 4 }]] / [llength $part]}]
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  # the old buffer tree goes, and each group is driven from its own register
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach repeater $repeaters {
    foreach iterm [$repeater getITerms] {
      set old [$iterm getNet]
      if {$old ne "NULL" && ![$iterm isSpecial] && $old ne $net} {
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    odb::dbInst_destroy $repeater
  }

  set copy 0
  set inverters 0
  set index 0
  set clones {}
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 3 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 4 }]] / double([llength $part]))}]
    if {$index == $nearest} {
      set driver_net $net
    } else {
      incr copy
      set clone [odb::dbInst_create $block $master "${name}_clone${clone_pass}_$copy"]
      lappend clones $clone
      set driver_net [odb::dbNet_create $block "[$net getName]_clone${clone_pass}_$copy"]
      [$clone findITerm QN] connect $driver_net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
    }

    # leaves that sat behind an odd number of inverters get one inverter of their own
    set inverted_net {}
    foreach leaf $part {
      if {![lindex $leaf 2]} {
        connect_leaf $leaf $driver_net
        continue
      }
      if {$inverted_net eq ""} {
        incr inverters
        set inverter [odb::dbInst_create $block $inverter_master "${name}_split${clone_pass}_$index"]
        set inverted_net [odb::dbNet_create $block "[$net getName]_split${clone_pass}_$index"]
        [$inverter findITerm A] connect $driver_net
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      connect_leaf $leaf $inverted_net
    }
    incr index
  }

  # the copies take the original's inputs once every leaf has its new net, since a register that
  # feeds its own D pin (a toggle) has that pin among the leaves
  foreach clone $clones {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "QN" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
  }
  incr total_copies $copy
  puts $report [format "%-6d %-6d %-9d %s" [llength $leaves] $copy $inverters $name]
}
close $report
global_connect
detailed_placement
puts "register cloning, pass $clone_pass: [llength $cloned] registers over $group_size loads, $total_copies copies"
