set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_def $::env(STAGE_DEF)
set clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

puts "PERIOD [get_property [get_clocks clk] period]"
report_parasitic_annotation

# worst setup path into the data pins of each stage
foreach {stage pattern} $::env(STAGE_PATTERNS) {
  set cells [get_cells -quiet $pattern]
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  puts "STAGE $stage registers [llength $cells] pins [llength $pins]"
  if {[llength $pins] == 0} continue
  set file $::env(STAGE_DIR)/[string map {" " _} $stage].json
  report_checks -to $pins -path_delay max -group_path_count 1 -format json > $file
  puts "PATHS $stage $file"
}
puts "DONE"
