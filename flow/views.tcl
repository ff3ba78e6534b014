set design_input $::env(RESULTS_DIR)/6_final.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set raw $views/raw
file mkdir $raw

# parasitics of this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/tde_$corner.spef
read_spef $views/tde_$corner.spef

# timing model
flow_hook timing_model
write_timing_model -scene $corner -library_name tde_$corner -cell_name tde $raw/tde_$corner.lib
set channel [open $raw/clock_$corner.txt w]
puts $channel "mean_clock_arrival_ps [mean_clock_arrival clk]"
close $channel

# abstract
if {$corner eq "slow"} {
  write_abstract_lef $raw/tde.lef
}
