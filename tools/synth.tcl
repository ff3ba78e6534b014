set top $::env(TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# slow corner, every threshold, memories last
foreach vt {L R SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]
}
foreach memory $::env(MEMORIES) {
  read_liberty $lib_dir/$memory.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(MEMORIES) {
  read_lef $lef_dir/$memory.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# only flip-flops that have a scan twin, which the layout flow swaps in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design

# clock gates of the source stay, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SDC)
synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
