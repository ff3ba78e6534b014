set design_input $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# the memories' clock pins are taken off the clock net while the tree is built, so the builder
# does not give them a tree of their own, and are hung on the register tree afterwards.
# A memory behind a clock gate of its own hangs there by the gate, which stands beside its pin.
set block [ord::get_db_block]
set memory_clocks {}
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set pin [$iterm getBBox]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    lappend memory_clocks $iterm
    lappend memory_pins [list [$pin xMin] [$pin yMin]]
    $iterm disconnect
  }
}

set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
flow_hook cts
clock_tree_synthesis {*}$cts_options

# Just over the skew bound the builder splits the gated groups into a deeper tree with twice the
# buffers, so a tree beyond the bound of its settings stops the flow.
set clock_buffers_built [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]]
puts "clock tree: $clock_buffers_built buffers"
if {$clock_buffer_limit > 0 && $clock_buffers_built > $clock_buffer_limit} {
  error "the clock tree has $clock_buffers_built buffers, more than $clock_buffer_limit"
}

# memories on the register tree
# each memory gets a buffer of its own beside its clock pin, fed from the net that lies
# memory_clock_lead levels above the nearest leaf buffer of the ungated tree. The memories then
# see the clock a few buffers before the registers around them, which pays for their 50 ps hold
# time at the inputs and gives the same time back to the read data.
proc ungated {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc feed_above {inst levels} {
  set net [[$inst findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      if {[ungated $net]} {
        lappend leaves [$driver getInst]
      }
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
foreach iterm $memory_clocks place $memory_pins {
  lassign $place pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  set feed [feed_above [lindex $best 0] $memory_clock_lead]
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$count]
  set net [odb::dbNet_create $block memory_clock_$count]
  $net setSigType CLOCK
  set gate [$iterm getInst]
  if {[[$gate getMaster] isBlock]} {
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
  } else {
    # the gate drives the memory through the buffer, which carries the wire out of the channel
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $iterm connect $feed
    set gated [[$gate findITerm GCLK] getNet]
    foreach term [$gated getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        $term disconnect
        $term connect $net
      }
    }
    [$buffer findITerm A] connect $gated
    $gate setLocation $pin_x $pin_y
  }
  puts "[$gate getName] clocked from [$feed getName]"
  incr count
}
global_connect
detailed_placement

# port budgets now count from the mean arrival at the registers
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] port_balance.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] vt_hold.tcl]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
source [file join [file dirname [info script]] clone_inputs.tcl]
estimate_parasitics -placement
flow_hook cts_repaired

write_db $results/4_cts.odb
write_def $results/4_cts.def

# port registers against the mean arrival
# budgets at the ports count from the mean clock arrival at the registers, so a register on a port
# path that is clocked far from that mean takes the difference out of its budget.
set port_registers [dict create {*}[concat {*}[lmap name $port_register_cells { list $name 1 }]]]
set report [open $reports/4_cts_ports.txt w]
set worst 0.0
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set gaps {}
  dict for {pin time} $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $cell]} {
      lappend gaps [list [expr {$time - $mean}] $cell]
    }
  }
  set gaps [lsort -real -index 0 $gaps]
  set early [lindex $gaps 0]
  set late [lindex $gaps end]
  puts $report [format "%s: mean %.1f ps over %d registers, %d port registers from %+.1f (%s) to %+.1f (%s)" \
    $corner $mean [dict size $pins] [llength $gaps] [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
  set worst [expr {max($worst, abs([lindex $early 0]), abs([lindex $late 0]))}]
}
puts $report [format "largest gap %.1f ps, limit %.1f ps" $worst $port_skew_limit]
close $report
puts [format "port registers: largest gap to the mean arrival %.1f ps (limit %.1f)" $worst $port_skew_limit]

report_clock_skew > $reports/4_cts_timing.txt
report_clock_latency >> $reports/4_cts_timing.txt
report_worst_slack -max >> $reports/4_cts_timing.txt
report_tns >> $reports/4_cts_timing.txt
report_worst_slack -min >> $reports/4_cts_timing.txt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/4_cts_timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/4_cts_timing.txt
report_design_area > $reports/4_cts_area.txt
