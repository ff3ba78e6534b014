# port registers to the mean clock arrival
# the tree builder bounds the skew between all registers, not their distance from the mean, and a
# port register at the edge of the core can end up on a late leaf. Each port register that lies
# further than port_balance_target from the mean at either corner moves to the leaf net of its own
# clock branch, nearby, whose registers arrive closest to the mean. The leaf's own registers give the
# estimate, so the move needs no model of the wire. Each leaf takes at most port_balance_leaf_loads
# such registers, since every new load makes it later (a trial run moved 39 registers onto one leaf
# and made it 54 ps late).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# With port_balance_gate_clones set, the copies of a clock gate that the placement made count as
# one branch, since they share its clock and enable.
proc branch_root {net} {
  global port_balance_gate_clones
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set name [$inst getName]
      if {$port_balance_gate_clones && [string match ICG* [[$inst getMaster] getName]]} {
        regsub {_clone[0-9]+_[0-9]+$} $name {} name
      }
      return $name
    }
    set net [[$inst findITerm A] getNet]
  }
}

set arrivals [::clock_arrival::sinks clk]
set means {}
dict for {corner pins} $arrivals {
  dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

# leaf nets and their registers' arrivals at each corner
set leaf_times {}
set pin_net {}
set pin_times {}
dict for {corner pins} $arrivals {
  dict for {pin time} $pins {
    set name [get_full_name $pin]
    dict set pin_times $name $corner $time
    if {![dict exists $pin_net $name]} {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "port balance: no instance for clock pin $name"
      }
      dict set pin_net $name [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    dict lappend leaf_times [list [[dict get $pin_net $name] getName] $corner] $time
  }
}
set leaves {}
foreach key [dict keys $leaf_times] {
  lassign $key net_name corner
  set times [dict get $leaf_times $key]
  dict set leaves $net_name $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# clock arrival at a pin, midway between early and late, as the sinks above are measured
proc pin_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "port balance: no clock arrival at [get_full_name $pin] in: $text"
  }
  expr {($early + $late) / 2}
}

proc worst_gap {times} {
  global means
  set worst 0.0
  dict for {corner time} $times {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  return $worst
}

# registers on port paths, the ends of the scan chains among them, traced through every timing arc
set port_register_cells {}
foreach cell [concat \
    [get_fanout -from [get_ports [concat $port_path_inputs scan_in*]] -flat -endpoints_only -only_cells -trace_arcs timing] \
    [get_fanin -to [get_ports [concat $port_path_outputs scan_out*]] -flat -startpoints_only -only_cells -trace_arcs timing]] {
  lappend port_register_cells [get_full_name $cell]
}
set port_register_cells [lsort -unique $port_register_cells]

set moved 0
set taken {}
set report [open $reports/4_cts_port_balance.txt w]
foreach cell $port_register_cells {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set name "$cell/CLK"
  if {![dict exists $pin_times $name]} continue
  set times [dict get $pin_times $name]
  if {[worst_gap $times] <= $port_balance_target} continue

  set net [$clock_pin getNet]
  set root [branch_root $net]
  lassign [$inst getLocation] x y
  set best [list [worst_gap $times] $net]
  dict for {net_name leaf} $leaves {
    set candidate [$block findNet $net_name]
    if {$candidate eq $net || [dict size $leaf] != [dict size $times]} continue
    if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= $port_balance_leaf_loads} continue
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $port_balance_reach * $dbu} continue
    if {[branch_root $candidate] ne $root} continue
    set gap [worst_gap $leaf]
    if {$gap < [lindex $best 0] - 2.0} {
      set best [list $gap $candidate]
    }
  }
  lassign $best gap target

  # a late register with no better leaf in reach goes one level up, onto the net that feeds its
  # own leaf buffer, where the clock arrives one buffer earlier
  if {$target eq $net && [dict get $times slow] > [dict get $means slow]} {
    set leaf_buffer [[$net getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set feed_times {}
    dict for {corner time} $times {
      dict set feed_times $corner [pin_arrival $corner [get_pins [$leaf_buffer getName]/A]]
    }
    if {[worst_gap $feed_times] < [worst_gap $times] - 5.0} {
      lassign [list [worst_gap $feed_times] $feed] gap target
    }
  }
  if {$target eq $net} {
    puts $report [format "%-60s %6.1f ps, no nearer leaf on branch %s" $cell [worst_gap $times] $root]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $target
  dict incr taken [$target getName]
  incr moved

  # A feed whose driver lies beyond port_balance_feed_reach reaches the register through a clock
  # buffer of its own beside it, because the long wire would give the register a slow clock edge.
  set feed_driver [[$target getFirstOutput] getInst]
  lassign [$feed_driver getLocation] feed_x feed_y
  if {$port_balance_feed_reach > 0 && abs($feed_x - $x) + abs($feed_y - $y) > $port_balance_feed_reach * $dbu} {
    set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $cell/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_clock -net_name port_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts $report [format "%-60s behind %s beside it, %.1f um from %s" $cell [$buffer getName] \
      [expr {double(abs($feed_x - $x) + abs($feed_y - $y)) / $dbu}] [$feed_driver getName]]
  }
  puts $report [format "%-60s %6.1f ps -> about %.1f ps, from %s to %s" $cell [worst_gap $times] $gap [$net getName] [$target getName]]
}
close $report
puts "port balance: $moved port registers moved to other leaves"
