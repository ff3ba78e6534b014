set block [ord::get_db_block]
set db [ord::get_db]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set count [llength $flops]
set shortest [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]

# chains take vertical stripes of equal count from west to east. Each runs north up the western half
# of its stripe and back south down the eastern half, so it starts and ends at its pair of south pins.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$shortest + ($chain < $longer)}]
  set stripe [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_link_[$inst getId]"]
  }

  # the tie cell that held the scan output low gives way to a buffer from the end of the chain
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: $length flip-flops"
}
global_connect
