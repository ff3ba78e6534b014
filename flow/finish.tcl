set design_input $::env(RESULTS_DIR)/5_3_eco.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

check_placement
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $results/6_final.v
write_verilog $results/6_final_physical.v

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_worst_slack -max > $reports/6_final_timing.txt
report_tns >> $reports/6_final_timing.txt
report_worst_slack -min >> $reports/6_final_timing.txt
report_tns -min >> $reports/6_final_timing.txt
report_corners $reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/6_final_timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/6_final_timing.txt
report_clock_skew >> $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area > $reports/6_final_area.txt
report_cell_usage > $reports/6_final_cells.txt
