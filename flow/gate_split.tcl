# clock gates split by register group
# one clock gate per enable drives banks of up to 4,390 registers spread over the core. Each gate
# gets a copy for every gate_group_size registers, placed among them, before the enable drivers are
# cloned and the chains are stitched. The copies share the original's clock, enable and test enable.
set block [ord::get_db_block]
source [file join [file dirname [info script]] groups.tcl]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set report [open $reports/3_gate_split.txt w]
puts $report [format "%-9s %-6s %s" registers copies gate]
set total_copies 0
foreach inst $gates {
  set name [$inst getName]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set leaves {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getInst] eq $inst} continue
      lappend leaves [list $iterm 0 0 {*}[centre [[$iterm getInst] getBBox]]]
    }
  }
  if {[llength $leaves] <= $gate_group_size} continue
  set groups [expr {([llength $leaves] + $gate_group_size - 1) / $gate_group_size}]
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

  set copy 0
  set index 0
  foreach part $parts {
    if {$index != $nearest} {
      incr copy
      set x [expr {round([tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 3 }]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 4 }]] / double([llength $part]))}]
      set clone [odb::dbInst_create $block [$inst getMaster] "${name}_clone0_$copy"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone0_$copy"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach leaf $part {
        set iterm [lindex $leaf 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      if {[$inst isDoNotTouch]} {
        $clone setDoNotTouch 1
      }
    }
    incr index
  }
  incr total_copies $copy
  puts $report [format "%-9d %-6d %s" [llength $leaves] $copy $name]
}
close $report
global_connect
detailed_placement
puts "clock gates: $total_copies copies for groups of up to $gate_group_size registers"
