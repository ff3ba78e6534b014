set design_input $::env(ECO_START)
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $::env(ECO_CONES)

set block [ord::get_db_block]
set log [open $reports/eco_changes.txt w]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database keeps the brackets of escaped netlist names with their backslashes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start places, to show that nothing moves
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# free spares by master
# A spare gate is free while its output is open, a spare flip-flop while its D is on a tie.
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} continue
  } else {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} continue
  }
  dict lappend free $master $inst
}
dict for {master insts} $free {
  puts "eco: [llength $insts] free $master"
}

# the cone's elements, the places they must reach and the nets they share
set flop_master [lindex [lsearch -inline -all [dict keys $free] SDF*] 0]
set elements {}
foreach gate $spare_gates {
  dict set elements gate:[dict get $gate name] [list [dict get $gate master] [dict get $gate pins]]
}
foreach flop $spare_flops {
  dict set elements flop:[dict get $flop index] [list $flop_master [list D [dict get $flop D]]]
}
set anchors {}
set members {}
proc fixed_place {ref} {
  set block [ord::get_db_block]
  if {[dict exists $ref inst]} {
    set inst [$block findInst [db_name [dict get $ref inst]]]
    if {$inst eq "NULL"} {
      error "eco: no instance [dict get $ref inst] in the base"
    }
    return [center $inst]
  }
  if {[dict exists $ref port]} {
    set box [[$block findBTerm [dict get $ref port]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
dict for {element entry} $elements {
  dict set anchors $element {}
  foreach {pin ref} [lindex $entry 1] {
    if {[dict exists $ref net]} {
      dict lappend members net:[dict get $ref net] $element
    } elseif {[dict exists $ref flop]} {
      dict lappend members flop:[dict get $ref flop] $element
    } else {
      set place [fixed_place $ref]
      if {$place ne ""} {
        dict lappend anchors $element $place
      }
    }
  }
}
foreach flop $spare_flops {
  dict lappend members flop:[dict get $flop index] flop:[dict get $flop index]
}
foreach change $spare_changed {
  set ref [dict get $change ref]
  set place [fixed_place [list inst [dict get $change inst]]]
  if {[dict exists $ref net]} {
    foreach element [dict get $members net:[dict get $ref net]] {
      dict lappend anchors $element $place
    }
  }
}

# each element takes the nearest free spare of its type to the mean of its anchors
# Elements that meet only other new elements wait for those to be placed.
set assigned {}
set position {}
for {set pass 0} {$pass < 12 && [dict size $assigned] < [dict size $elements]} {incr pass} {
  set ready {}
  dict for {element entry} $elements {
    if {[dict exists $assigned $element]} continue
    set points [dict get $anchors $element]
    dict for {group elements_of} $members {
      if {$element ni $elements_of} continue
      foreach other $elements_of {
        if {$other ne $element && [dict exists $position $other]} {
          lappend points [dict get $position $other]
        }
      }
    }
    if {[llength $points]} {
      lappend ready [list $element $points]
    }
  }
  if {![llength $ready]} break
  foreach item [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $ready] {
    lassign $item element points
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [lindex [dict get $elements $element] 0]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
      error "eco: no free spare $master left for $element"
    }
    set best {}
    foreach inst [dict get $free $master] {
      set reach [distance [center $inst] [list $x $y]]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $inst $reach]
      }
    }
    lassign $best inst reach
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    dict set assigned $element $inst
    dict set position $element [center $inst]
    puts $log [format "spare %s takes %s (%s), %.1f um from the mean of %d places" \
      [$inst getName] $element $master [expr {$reach / 1000.0}] [llength $points]]
  }
}
if {[dict size $assigned] < [dict size $elements]} {
  error "eco: [expr {[dict size $elements] - [dict size $assigned]}] elements meet no placed pin"
}

# the registers that spare flip-flops hold, for the equivalence check
set pairs [open $reports/eco_pairs.txt w]
foreach flop $spare_flops {
  puts $pairs "[[dict get $assigned flop:[dict get $flop index]] getName] [dict get $flop register]"
}
close $pairs

# nets of the change
set touched {}
proc resolve {ref} {
  global assigned touched
  set block [ord::get_db_block]
  if {[dict exists $ref inst]} {
    set inst [$block findInst [db_name [dict get $ref inst]]]
    set net [[$inst findITerm [dict get $ref pin]] getNet]
    if {$net eq "NULL"} {
      error "eco: [dict get $ref inst]/[dict get $ref pin] drives no net"
    }
  } elseif {[dict exists $ref port]} {
    set net [[$block findBTerm [dict get $ref port]] getNet]
  } elseif {[dict exists $ref flop]} {
    set net [[[dict get $assigned flop:[dict get $ref flop]] findITerm QN] getNet]
  } elseif {[dict exists $ref net]} {
    set net [$block findNet [dict get $ref net]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [dict get $ref net]]
    }
  } else {
    error "eco: a reference of kind [dict keys $ref] cannot be wired to a spare"
  }
  dict set touched [$net getName] 1
  return $net
}

# spares and their tie nets are dont_touch, which holds their pins too, so the mark is lifted for
# the rewiring and put back afterwards
set held {}
proc rewire {iterm net} {
  global touched log held
  set old [$iterm getNet]
  foreach object [list [$iterm getInst] $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  puts $log "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

global_route -start_incremental
dict for {element inst} $assigned {
  puts $log "[$inst getName] for $element"
  foreach {pin ref} [lindex [dict get $elements $element] 1] {
    rewire [$inst findITerm $pin] [resolve $ref]
  }
}
foreach change $spare_changed {
  set inst [$block findInst [db_name [dict get $change inst]]]
  puts $log "[$inst getName] changes its [dict get $change pin]"
  rewire [$inst findITerm [dict get $change pin]] [resolve [dict get $change ref]]
}

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# nothing added, removed, resized or moved
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] ||
      [dict get $start_places $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
    puts $log "cell changed: $name"
  }
}
if {$changed_cells || [llength [$block getInsts]] != [dict size $start_places]} {
  error "eco: $changed_cells cells changed, which a metal-only change must not do"
}

# new wires for the touched nets alone
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts $log "routed again $name"
}
puts "eco: [dict size $assigned] spares used, [llength $spare_changed] registers rewired, $rerouted nets routed again"
close $log
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter $route_iterations

check_placement
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $results/6_final.v
write_verilog $results/6_final_physical.v

# timing of the routed change, with no cell to repair it
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set new_pins [get_pins -of_objects [get_cells [lmap inst [dict values $assigned] { $inst getName }]]]
report_worst_slack -max > $reports/6_final_timing.txt
report_tns >> $reports/6_final_timing.txt
report_worst_slack -min >> $reports/6_final_timing.txt
report_tns -min >> $reports/6_final_timing.txt
report_corners $reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/6_final_timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/6_final_timing.txt
report_checks -through $new_pins -path_delay max -group_path_count 20 -format end > $reports/eco_timing.txt
report_checks -through $new_pins -path_delay min -group_path_count 20 -format end >> $reports/eco_timing.txt
report_checks -through $new_pins -path_delay max >> $reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area > $reports/6_final_area.txt
report_cell_usage > $reports/6_final_cells.txt
