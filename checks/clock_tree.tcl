set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$memory.lef
  read_liberty -corner slow $platform/lib/NLDM/$memory.lib
  read_liberty -corner fast $platform/lib/NLDM/$memory.lib
}

read_def $::env(CLOCK_DEF)
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
puts "PERIOD [get_property [get_clocks clk] period]"
read_spef -corner slow $::env(CLOCK_SPEF)
read_spef -corner fast $::env(CLOCK_SPEF)

# registers next to the ports, on both sides
set inputs [get_ports $::env(CLOCK_INPUTS)]
set outputs [get_ports $::env(CLOCK_OUTPUTS)]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs timing] \
                [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs timing]] {
  dict set port_registers [get_full_name $cell] 1
}
puts "PORTS [llength $inputs] [llength $outputs] registers [dict size $port_registers]"

# Clock gates and memories are left out, as they are no sinks of the register tree.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  lappend sinks [list $pin [get_full_name $cell] $driver_cell]
}
puts "SINKS [llength $sinks]"

foreach corner {slow fast} {
  foreach sink $sinks {
    lassign $sink pin name driver
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      puts "ARRIVAL $corner $early $late [dict exists $port_registers $name] $driver $name"
    } else {
      puts "NOARRIVAL $corner $name"
    }
  }
}
puts "DONE"
