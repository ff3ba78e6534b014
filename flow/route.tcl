set design_input $::env(RESULTS_DIR)/5_1_grt.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/5_2_route_drc.rpt -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter $route_iterations
flow_hook route

write_db $results/5_route.odb
write_def $results/5_route.def
