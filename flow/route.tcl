set design_input $::env(RESULTS_DIR)/4_cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/5_route_drc.rpt
flow_hook route

write_db $results/5_route.odb
write_def $results/5_route.def
