set design_input $::env(RESULTS_DIR)/4_cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join [file dirname [info script]] clone_inputs.tcl]

global_route -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
check_placement
estimate_parasitics -global_routing
if {$vt_recover_slack > 0} {
  source [file join [file dirname [info script]] vt_recover.tcl]
}
flow_hook groute

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

report_worst_slack -max > $reports/5_1_grt_timing.txt
report_tns >> $reports/5_1_grt_timing.txt
report_worst_slack -min >> $reports/5_1_grt_timing.txt
report_tns -min >> $reports/5_1_grt_timing.txt
report_corners $reports/5_1_grt_timing.txt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/5_1_grt_timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/5_1_grt_timing.txt
report_design_area > $reports/5_1_grt_area.txt
