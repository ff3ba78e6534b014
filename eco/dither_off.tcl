set design_input $::env(ECO_START)
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $reports/eco_changes.txt w]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database keeps the brackets of escaped netlist names with their backslashes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start cells and their places
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}

set before_fill [llength [$block getInsts]]
remove_fillers
puts "eco: [expr {$before_fill - [llength [$block getInsts]]}] filler and decap cells removed"
global_route -start_incremental

# nets of the new logic
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

proc resolve {ref} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    net {
      return [$block findNet [lindex $ref 1]]
    }
    inst {
      set inst [$block findInst [dict get $ref inst]]
      if {$inst eq "NULL"} {
        error "eco: no instance [dict get $ref inst] in the start database"
      }
      set net [[$inst findITerm [dict get $ref pin]] getNet]
      if {$net eq "NULL"} {
        error "eco: [dict get $ref inst]/[dict get $ref pin] drives no net"
      }
      return $net
    }
    port {
      return [[$block findBTerm [lindex $ref 1]] getNet]
    }
  }
  error "eco: no reference of kind [lindex $ref 0]"
}

# cone cells
foreach cell $eco_cells {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    set net [resolve $ref]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  puts $log "added [dict get $cell name] [dict get $cell master] from [dict get $cell source]"
}

# new registers, as scan flip-flops under their synthesized names
set new_flops {}
foreach register $eco_added {
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [dict get $register master] -> kind flavour
  set master [$db findMaster [dict get $scan_flop_map $kind]_$flavour]
  set inst [odb::dbInst_create $block $master [db_name [dict get $register name]]]
  dict for {pin ref} [dict get $register pins] {
    if {$pin eq "CLK"} continue
    set net [resolve $ref]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_flops [list $inst [dict get $register pins CLK gate]]
  puts $log "added [dict get $register name] [$master getName]"
}

# changed registers take their new input
set loose {}
foreach change $eco_changed {
  set inst [$block findInst [dict get $change name]]
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  set net [resolve [dict get $change ref]]
  $iterm connect $net
  dict set touched [$net getName] 1
  dict set touched [$old getName] 1
  lappend loose [$old getName]
  puts $log "changed [dict get $change name]/[dict get $change pin] from [$old getName] to [$net getName]"
}

# logic that only the old inputs read
# A gate or buffer none of whose outputs has a load left is removed, and its inputs are looked at
# in turn. Registers, clock gates, ties and memories stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver [$driver getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram|TIE)} $master]} continue
  set outputs {}
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      incr used [loads [$iterm getNet]]
    }
  }
  if {$used > 0} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend loose [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed [$driver getName]
  puts $log "removed [$driver getName] $master"
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
}

# places of the new cells
# Each new cell goes to the middle of the placed cells on its nets. Cells that only meet other new
# cells take their places from those in later passes.
proc place_at_neighbours {cells} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      error "eco: [$inst getName] has no placed neighbour"
    }
  }
}

set cone_cells {}
foreach cell $eco_cells {
  lappend cone_cells [$block findInst [dict get $cell name]]
}
set flops {}
foreach entry $new_flops {
  lappend flops [lindex $entry 0]
}
place_at_neighbours [concat $cone_cells $flops]

# clock of each new flip-flop
# It joins the nearest leaf net below its own clock gate or the gate's copies, so that the tree and
# its balance stay as built.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  regsub {_clone0_[0-9]+$} [plain_name [$inst getName]] {} base
  dict lappend gates $base $inst
}
foreach entry $new_flops {
  lassign $entry flop gate
  if {![dict exists $gates $gate]} {
    error "eco: no clock gate $gate in the start database"
  }
  set leaves {}
  foreach copy [dict get $gates $gate] {
    set pending [list [[$copy findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [center $inst]
        }
      }
      if {[llength $sinks] > 0} {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / double([llength $sinks]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / double([llength $sinks]))}]
        lappend leaves [list $net [distance [list $x $y] [center $flop]] [llength $sinks] $x $y]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "eco: no leaf net below $gate"
  }
  lassign [lindex [lsort -integer -index 1 $leaves] 0] leaf reach sinks x y
  [$flop findITerm CLK] connect $leaf
  $flop setLocation $x $y
  dict set touched [$leaf getName] 1
  puts $log "clock [$flop getName] on [$leaf getName] with $sinks sinks, [expr {$reach / 1000.0}] um from the cone's middle"
}
place_at_neighbours $cone_cells

# chains as stitched, from each scan input along SI and QN
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    # port and hold buffers, and the inverters of repair, may stand between two links
    set next NULL
    set pending [list $net]
    while {[llength $pending] && $next eq "NULL"} {
      set link [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$link getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          set next [$iterm getInst]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} break
    dict set chain_of [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}
puts "eco: chains of [join [lsort -integer -unique [dict values $chain_length]] { to }] flip-flops before the change"

# scan: each new flip-flop goes in ahead of the nearest flip-flop of a shortest chain, so that the
# chains stay within one flip-flop of each other
foreach entry $new_flops {
  set flop [lindex $entry 0]
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set nearest NULL
  set best 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name]} continue
    if {[dict get $chain_length [dict get $chain_of $name]] != $shortest} continue
    set reach [distance [center $inst] [center $flop]]
    if {$nearest eq "NULL" || $reach < $best} {
      set nearest $inst
      set best $reach
    }
  }
  set chain [dict get $chain_of [$nearest getName]]
  set scan_input [[$nearest findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect $output
  [$flop findITerm SI] connect $scan_input
  set enable [[$nearest findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  foreach net [list $scan_input $output $enable] {
    dict set touched [$net getName] 1
  }
  dict set chain_of [$flop getName] $chain
  dict incr chain_length $chain
  puts $log "scan [$flop getName] ahead of [$nearest getName] in chain $chain, [expr {$best / 1000.0}] um away"
}
global_connect

# legal places for the new cells alone
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [lindex [dict get $::start_places $name] 1] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

lock_start_cells
detailed_placement
unlock_start_cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [$inst getLocation] ne [lindex [dict get $start_places $name] 0]} {
    incr moved
    puts $log "moved $name"
  }
}
puts "eco: [llength $eco_cells] cone cells and [llength $flops] flip-flops added, [llength $eco_changed] inputs changed, [llength $removed] cells removed, $moved start cells moved"

# repair of the new logic alone
# Every start cell and net is held, so a repair can only size or buffer the new cells and nets.
set new_names [lmap inst [concat $cone_cells $flops] { $inst getName }]
set new_pins [get_pins -of_objects [get_cells $new_names]]
estimate_parasitics -placement
proc new_logic_slack {pins delay} {
  with_output_to_variable text { report_checks -through $pins -path_delay $delay -format slack_only }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "eco: no slack through the new logic: $text"
  }
  return $slack
}
set setup_placed [new_logic_slack $new_pins max]
set hold_placed [new_logic_slack $new_pins min]
puts "eco: placed, through the new logic setup $setup_placed ps, hold $hold_placed ps"
if {$setup_placed < $setup_margin || $hold_placed < $hold_margin} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells $new_names]
  unset_dont_touch [get_nets $eco_nets]
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  lock_start_cells
  detailed_placement
  unlock_start_cells
  puts "eco: repaired, through the new logic setup [new_logic_slack $new_pins max] ps, hold [new_logic_slack $new_pins min] ps"
}
filler_placement $fill_cells
global_connect
check_placement

# new wires for every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $touched $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts $log "routed again $name"
}
puts "eco: $rerouted nets routed again"
close $log
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter $route_iterations

check_placement
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $results/6_final.v
write_verilog $results/6_final_physical.v

# timing of the routed change
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_worst_slack -max > $reports/6_final_timing.txt
report_tns >> $reports/6_final_timing.txt
report_worst_slack -min >> $reports/6_final_timing.txt
report_tns -min >> $reports/6_final_timing.txt
report_corners $reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/6_final_timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/6_final_timing.txt
report_checks -through $new_pins -path_delay max -group_path_count 20 -format end > $reports/eco_timing.txt
report_checks -through $new_pins -path_delay min -group_path_count 20 -format end >> $reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area > $reports/6_final_area.txt
report_cell_usage > $reports/6_final_cells.txt
