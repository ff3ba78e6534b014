set design_input $::env(ESTIMATE_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# wires of the stage
set parasitics $::env(ESTIMATE_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  global_route -skip_large_fanout_nets 1000
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $parasitics
}

# activity of a workload run, by pin name with '.' for the hierarchy
set activity [dict create]
set channel [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    dict set activity [string map {\\ {}} $name] [list $rate $duty]
  }
}
close $channel
if {![dict size $activity]} {
  error "no activity read from $::env(ESTIMATE_ACTIVITY)"
}

proc pin_key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

# a memory behind a gate of its own is clocked in the cycles of its chip enable
set clock_rate [lindex [dict get $activity clk] 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set enable [string map {\\ {}} "$name.ce_in"]
  set clock [string map {\\ {}} "$name.clk"]
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    if {![dict exists $activity $enable]} {
      error "no activity for $enable"
    }
    set duty [lindex [dict get $activity $enable] 1]
    dict set activity $clock [list [expr {$clock_rate * $duty}] [expr {$duty / 2}]]
    puts "estimate: $name clocked at [format %.3f $duty] of the cycles"
  }
}

# the run gives transitions per second, the constraints count time in ps
set density_scale 1e-12
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set key [pin_key $pin]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] rate duty
    set_power_activity -pins $pin -density [expr {$rate * $density_scale}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[dict exists $activity $key] && [get_property $port direction] eq "input"} {
    lassign [dict get $activity $key] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $density_scale}] -duty $duty
  }
}
puts "estimate: activity of $annotated of $pins pins from the workload run"

# memories at their given power on top of their Liberty figures
set given_mw 0.0
foreach {memory mw} $::env(ESTIMATE_MACRO_MW) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory} {
      set given_mw [expr {$given_mw + $mw}]
    }
  }
}

set report $::env(ESTIMATE_REPORT)
report_power -corner slow > $report
set total_mw ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set total_mw [expr {$total * 1e3}]
  }
}
close $channel
if {$total_mw eq ""} {
  error "no total in the power report"
}
set channel [open $report a]
puts $channel [format "estimate: %.2f mW of cells and memories, %.2f mW given for the memories, %.2f mW in all" \
  $total_mw $given_mw [expr {$total_mw + $given_mw}]]
close $channel
puts [format "estimate: %.2f mW in all (%.2f mW given for the memories)" [expr {$total_mw + $given_mw}] $given_mw]
