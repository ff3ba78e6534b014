set design_input $::env(ECO_START)
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $::env(ECO_CONES)
if {![info exists eco_gates]} {
  set eco_gates {}
}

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

# each net's pins, the cells on them and their places; a change means new wires
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]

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
      # behind the port's buffer, where the layout put one
      set net [[$block findBTerm [lindex $ref 1]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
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

# new clock gates, under their synthesized names
# They get their clock, scan enable and copies once their flip-flops are placed.
set new_gates {}
foreach gate $eco_gates {
  set master [$db findMaster [dict get $gate master]]
  set inst [odb::dbInst_create $block $master [db_name [dict get $gate name]]]
  dict for {pin ref} [dict get $gate pins] {
    if {$pin in {CLK SE}} continue
    set net [resolve $ref]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  dict set new_gates [dict get $gate name] [list $inst [dict get $gate pins CLK like]]
  puts $log "added [dict get $gate name] [dict get $gate master]"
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
  lappend new_flops [list $inst [dict get $register pins CLK]]
  puts $log "added [dict get $register name] [$master getName]"
}

# changed registers and clock gates take their new input, and so do the copies that the
# floorplan and placement made of them, which share their inputs
set copies_of {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone[0-9]+_[0-9]+$} [plain_name [$inst getName]] -> source]} {
    dict lappend copies_of $source $inst
  }
}
set loose {}
foreach change $eco_changed {
  set name [dict get $change name]
  set targets [list [$block findInst $name]]
  if {[dict exists $copies_of $name]} {
    lappend targets {*}[dict get $copies_of $name]
  }
  set net [resolve [dict get $change ref]]
  foreach inst $targets {
    set iterm [$inst findITerm [dict get $change pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    lappend loose [$old getName]
    puts $log "changed [$inst getName]/[dict get $change pin] from [$old getName] to [$net getName]"
  }
  dict set touched [$net getName] 1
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

set channel [open $reports/eco_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel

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

# start cells held in place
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

# The start cells stay locked through the repairs, which would otherwise shift them to make room.
# The placer spreads the new cells from those places over the room between them, where the
# legalizer alone would pack them into the nearest free sites, which fills the store's rows and
# leaves the router more wires there than it has tracks.
set eco_placement_density 0.70
lock_start_cells
global_placement -incremental -routability_driven -density $eco_placement_density
detailed_placement

# clock of each new flip-flop
# A flip-flop below a start gate, or on the ungated clock, joins the nearest leaf net of that
# gate's tree or of its copies, so that the tree and its balance stay as built. One below a new
# gate joins that gate's output.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[dict exists $new_gates [plain_name [$inst getName]]]} continue
  regsub {_clone0_[0-9]+$} [plain_name [$inst getName]] {} base
  dict lappend gates $base $inst
}

proc leaf_nets {roots} {
  set leaves {}
  set pending $roots
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks [center $inst]
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# a flip-flop stays where it was placed and joins the leaf whose nearest sink is nearest to it
set gate_flops {}
set leaves_of {}
foreach entry $new_flops {
  lassign $entry flop clock
  if {[dict exists $clock gate] && [dict exists $new_gates [dict get $clock gate]]} {
    dict lappend gate_flops [dict get $clock gate] $flop
    continue
  }
  if {[dict exists $clock gate]} {
    set gate [dict get $clock gate]
    if {![dict exists $gates $gate]} {
      error "eco: no clock gate $gate in the start database"
    }
    set roots [lmap copy [dict get $gates $gate] { [$copy findITerm GCLK] getNet }]
  } else {
    set gate [dict get $clock root]
    set roots [list [[$block findBTerm $gate] getNet]]
  }
  if {![dict exists $leaves_of $gate]} {
    dict set leaves_of $gate [leaf_nets $roots]
  }
  set place [center $flop]
  set leaf NULL
  foreach candidate [dict get $leaves_of $gate] {
    lassign $candidate net sinks
    foreach sink $sinks {
      set reach [distance $sink $place]
      if {$leaf eq "NULL" || $reach < $best} {
        set leaf $net
        set best $reach
        set count [llength $sinks]
      }
    }
  }
  if {$leaf eq "NULL"} {
    error "eco: no leaf net below $gate"
  }
  [$flop findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  puts $log "clock [$flop getName] on [$leaf getName] with $count sinks, [expr {$best / 1000.0}] um from the nearest"
}

# new gates
# As in the floorplan, a gate gets a copy for every gate_group_size flip-flops, placed among them.
# Each copy takes the master and scan enable of the nearest start gate of its kind.
source [file join [file dirname [info script]] .. flow groups.tcl]
set copies_by_leaf {}
dict for {name entry} $new_gates {
  lassign $entry gate like
  if {![dict exists $gate_flops $name]} {
    error "eco: no flip-flop below the new gate $name"
  }
  set leaves [lmap flop [dict get $gate_flops $name] { list $flop 0 0 {*}[center $flop] }]
  set groups [expr {([llength $leaves] + $gate_group_size - 1) / $gate_group_size}]
  set output [[$gate findITerm GCLK] getNet]
  set copy 0
  foreach part [split_by_location $leaves $groups] {
    set x [expr {round([tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 3 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap leaf $part { lindex $leaf 4 }]] / double([llength $part]))}]
    set nearest NULL
    foreach candidate $like {
      foreach sibling [dict get $gates $candidate] {
        set reach [distance [center $sibling] [list $x $y]]
        if {$nearest eq "NULL" || $reach < $best} {
          set nearest $sibling
          set best $reach
        }
      }
    }
    if {$copy == 0} {
      set inst $gate
      $inst swapMaster [$nearest getMaster]
      set net $output
    } else {
      set inst [odb::dbInst_create $block [$nearest getMaster] "[$gate getName]_clone0_$copy"]
      [$inst findITerm ENA] connect [[$gate findITerm ENA] getNet]
      set net [odb::dbNet_create $block "[$output getName]_clone0_$copy"]
      [$inst findITerm GCLK] connect $net
    }
    $net setSigType CLOCK
    set source [[$nearest findITerm SE] getNet]
    [$inst findITerm SE] connect $source
    dict set touched [$source getName] 1
    dict lappend copies_by_leaf [[$nearest findITerm CLK] getNet] $inst
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach leaf $part {
      [[lindex $leaf 0] findITerm CLK] connect $net
    }
    dict set touched [$net getName] 1
    dict set touched [[[$inst findITerm ENA] getNet] getName] 1
    puts $log "clock [llength $part] flip-flops on [$net getName] of [$inst getName], which is clocked like [$nearest getName] [expr {$best / 1000.0}] um away"
    incr copy
  }
}

# clock of the new gates
# The copies beside the gates of one leaf buffer hang on a new buffer of the same kind, fed from
# the same net as that leaf buffer and placed amid them, so that they sit at the depth of their
# neighbours. On the leaf itself they would slow every register there: six more gates on one leaf
# took 2.7 ps of hold from the scan links of u_detect in an earlier run.
set clock_buffers_added 0
dict for {leaf copies} $copies_by_leaf {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco: the leaf [$leaf getName] has no buffer to copy"
  }
  set driver [$driver getInst]
  set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clkbuf_$clock_buffers_added"]
  set net [odb::dbNet_create $block "eco_clknet_$clock_buffers_added"]
  $net setSigType CLOCK
  set feed [[$driver findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach copy $copies {
    [$copy findITerm CLK] connect $net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap copy $copies { lindex [center $copy] 0 }]] / double([llength $copies]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap copy $copies { lindex [center $copy] 1 }]] / double([llength $copies]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$feed getName] 1
  dict set touched [$net getName] 1
  puts $log "clock [llength $copies] new gates on [$net getName] of eco_clkbuf_$clock_buffers_added, beside [$driver getName] on [$feed getName]"
  incr clock_buffers_added
}
puts "eco: $clock_buffers_added leaf buffers added for the new gates"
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
set chain_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $chain_of $name]} continue
  dict lappend chain_members [dict get $chain_of $name] [list $inst {*}[center $inst]]
}
foreach entry $new_flops {
  set flop [lindex $entry 0]
  lassign [center $flop] x y
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set nearest NULL
  set best 0
  dict for {chain members} $chain_members {
    if {[dict get $chain_length $chain] != $shortest} continue
    foreach member $members {
      lassign $member inst member_x member_y
      set reach [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$nearest eq "NULL" || $reach < $best} {
        set nearest $inst
        set best $reach
      }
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
  dict lappend chain_members $chain [list $flop $x $y]
  dict incr chain_length $chain
  puts $log "scan [$flop getName] ahead of [$nearest getName] in chain $chain, [expr {$best / 1000.0}] um away"
}
global_connect

# the new gates, legal
detailed_placement
puts "eco: [llength $eco_cells] cone cells and [llength $flops] flip-flops added, [llength $eco_changed] inputs changed, [llength $removed] cells removed"

# repair of the new logic and of the nets that it joined
# Every start cell is held, so a repair can only size the new cells and buffer the new nets and
# those whose pins changed. The clock nets stay as built.
proc new_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_places [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}
proc new_pins {} {
  return [get_pins -of_objects [get_cells [lmap inst [new_insts] { $inst getName }]]]
}
proc hold_start_logic {hold} {
  global block touched
  foreach inst [$block getInsts] {
    $inst setDoNotTouch $hold
  }
  foreach net [$block getNets] {
    $net setDoNotTouch $hold
  }
  if {!$hold} return
  foreach inst [new_insts] {
    $inst setDoNotTouch 0
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
    }
  }
}
estimate_parasitics -placement
proc new_logic_slack {pins delay} {
  with_output_to_variable text { report_checks -through $pins -path_delay $delay -format slack_only }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "eco: no slack through the new logic: $text"
  }
  return $slack
}
set setup_placed [new_logic_slack [new_pins] max]
set hold_placed [new_logic_slack [new_pins] min]
puts "eco: placed, through the new logic setup $setup_placed ps, hold $hold_placed ps"
if {[info exists ::env(ECO_STOP)]} {
  write_db $results/eco_placed.odb
}
hold_start_logic 1
repair_design
detailed_placement
estimate_parasitics -placement
puts "eco: after the design repair, through the new logic setup [new_logic_slack [new_pins] max] ps, hold [new_logic_slack [new_pins] min] ps"
# The new logic lost 8.5 ps of setup from placement to global routing in the first runs, more
# than the flow's margin allows for, so it is repaired to a wider margin.
set eco_setup_margin 25
hold_start_logic 1
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin
hold_start_logic 0
detailed_placement
estimate_parasitics -placement
unlock_start_cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [$inst getLocation] ne [lindex [dict get $start_places $name] 0]} {
    incr moved
    puts $log "moved $name"
  }
}
puts "eco: $moved start cells moved"
puts "eco: repaired, through the new logic setup [new_logic_slack [new_pins] max] ps, hold [new_logic_slack [new_pins] min] ps"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_place_electrical.txt
report_checks -through [new_pins] -path_delay max -group_path_count 20 -format end > $reports/eco_place_timing.txt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  close $log
  write_db $results/eco_place.odb
  exit
}
filler_placement $fill_cells
global_connect
check_placement

# new wires for every net whose pins changed
set rerouted 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts $log "routed again $name"
}
puts "eco: $rerouted nets routed again"
close $log
global_route -end_incremental
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
  estimate_parasitics -global_routing
  puts "eco: routed globally, through the new logic setup [new_logic_slack [new_pins] max] ps, hold [new_logic_slack [new_pins] min] ps"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -through [new_pins] -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_groute_paths.txt
  report_checks -through [new_pins] -path_delay max -group_path_count 40 -format end >> $reports/eco_groute_paths.txt
  exit
}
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
report_checks -through [new_pins] -path_delay max -group_path_count 20 -format end > $reports/eco_timing.txt
report_checks -through [new_pins] -path_delay min -group_path_count 20 -format end >> $reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area > $reports/6_final_area.txt
report_cell_usage > $reports/6_final_cells.txt
