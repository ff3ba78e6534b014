set design_input $::env(RESULTS_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# wire length alone, to split the loads of wide registers
global_placement -skip_io -density $placement_density -random_seed $placement_seed
source [file join [file dirname [info script]] gate_split.tcl]
set clone_pass 1
source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
if {$spare_cells} {
  source [file join [file dirname [info script]] spares.tcl]
}

global_placement -timing_driven -density $placement_density -random_seed $placement_seed
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# registers that the repair left over the limit, then the chains in place order
# setup repair rebuilds logic next to registers and can push a register from well under the
# limit to over it (one went from 25 to 45 loads), so the split runs again on the repaired design.
set clone_pass 2
source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
source [file join [file dirname [info script]] clone_inputs.tcl]
estimate_parasitics -placement
flow_hook place

write_db $results/3_place.odb
write_def $results/3_place.def

report_worst_slack -max > $reports/3_place_timing.txt
report_tns >> $reports/3_place_timing.txt
report_worst_slack -min >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 5 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt
report_cell_usage > $reports/3_place_cells.txt
source [file join [file dirname [info script]] fields.tcl]

# routing demand of the placed design; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
