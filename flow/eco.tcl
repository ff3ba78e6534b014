set design_input $::env(RESULTS_DIR)/5_route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

proc extract_and_read {spef args} {
  global platform_dir
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$args
  write_spef $spef
  read_spef $spef
}

proc worst {delay} {
  with_output_to_variable text { report_checks -path_delay $delay -format slack_only }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no slack in the report: $text"
  }
  return $slack
}

# each net's pins, the cells on them and their places; a change means new wires
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set before [net_shapes]
source [file join [file dirname [info script]] clone_inputs.tcl]

# a pin joined again has no wire yet, which the extraction would refuse
if {$rejoined} {
  extract_and_read $results/5_route.spef -allow_connection_faults
} else {
  extract_and_read $results/5_route.spef
}
set setup_before [worst max]
set hold_before [worst min]
puts "eco: setup $setup_before ps, hold $hold_before ps on the routed layout"

# scan inputs short of their hold guard at FF
# The chip times the ports from the mean clock arrival of each corner, which at FF can lie 20 ps
# from the reference register of the constraints, so the short paths from the scan inputs keep a
# guard of their own.
proc short_test_inputs {} {
  global test_input_hold_guard
  set short {}
  if {$test_input_hold_guard <= 0} {
    return $short
  }
  foreach port [get_ports scan_in*] {
    with_output_to_variable text { report_checks -from $port -path_delay min -scenes fast -format slack_only }
    if {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack] && $slack < $test_input_hold_guard} {
      lappend short $port
    }
  }
  return $short
}
set short_inputs [short_test_inputs]
puts "eco: [llength $short_inputs] scan inputs under the hold guard of $test_input_hold_guard ps at FF"

if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $rejoined == 0 && ![llength $short_inputs]} {
  puts "eco: nothing to repair"
  file copy -force $reports/5_2_route_drc.rpt $reports/5_3_eco_drc.rpt
  write_db $results/5_3_eco.odb
  write_def $results/5_3_eco.def
  exit
}

# repair on extracted wires
remove_fillers
global_route -start_incremental
# Without hold padding only a missed margin starts the repair, because repair_timing also pads
# every end that meets hold narrowly.
set repair_checks {}
if {$eco_hold_padding || $setup_before < 0} {
  lappend repair_checks -setup
}
if {$eco_hold_padding || $hold_before < $eco_hold_margin} {
  lappend repair_checks -hold
}
if {[llength $repair_checks]} {
  set repair_options {}
  flow_hook eco_repair
  repair_timing {*}$repair_checks {*}$repair_options -setup_margin $setup_margin \
    -hold_margin [expr {max($hold_margin, $eco_hold_margin)}]
}

# hold ends that the repair left
# repair_timing can leave a few hold ends in every round, and each of them gets a buffer of its
# own right before the pin.
with_output_to_variable text { report_checks -path_delay min -slack_max 0 -group_path_count 1000 -format end }
set mended 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> name slack]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} continue
  insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  incr mended
}
puts "eco: $mended hold ends buffered by hand"
# The scan inputs are timed at the functional clock here, so a buffer that would cost an input its
# setup comes out again, and that input stays short of its guard. Sign-off times them in shift.
set guarded 0
set kept_short {}
for {set round 0} {$round < 3 && [llength [set short_inputs [short_test_inputs]]]} {incr round} {
  foreach port $short_inputs {
    set name [get_full_name $port]
    if {[lsearch -exact $kept_short $name] >= 0} continue
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $loads -buffer_name eco_scan_hold -net_name eco_scan_hold]
    with_output_to_variable text { report_checks -from $port -path_delay max -format slack_only }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
      error "no setup slack from $name: $text"
    }
    if {$slack < 0} {
      remove_buffers $buffer
      lappend kept_short $name
      puts "eco: $name kept short of its hold guard, since a buffer leaves it $slack ps of setup"
      continue
    }
    incr guarded
  }
}
puts "eco: $guarded hold buffers on scan inputs"
source [file join [file dirname [info script]] clone_inputs.tcl]
detailed_placement
set rerouted 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
check_placement

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

extract_and_read $results/5_3_eco.spef
set channel [open $reports/5_3_eco_timing.txt w]
puts $channel "setup $setup_before -> [worst max]"
puts $channel "hold $hold_before -> [worst min]"
close $channel
report_corners $reports/5_3_eco_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/5_3_eco_timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/5_3_eco_timing.txt
