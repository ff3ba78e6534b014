set design_input $::env(RESULTS_DIR)/6_final.odb
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set views $results/views

# the views must not carry the slow library's driver into every arc, so the inputs are driven ideally.
set_drive 0 [all_inputs]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/tde_$corner.spef
write_timing_model -corner $corner $views/tde_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/tde.lef
  write_sdc $views/tde.sdc
  file copy -force $results/6_final.v $views/tde.v
}
