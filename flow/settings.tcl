set top tde
set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
set memories {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39}

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavours {L R SL}
set cell_lefs [lmap vt $threshold_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs {}
set fast_libs {}
foreach vt $threshold_flavours {
  lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2\[12\]*.lib*]]
  lappend fast_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_FF_nldm_2\[12\]*.lib*]]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICGx*DC*}

# floorplan
set site asap7sc7p5t
set utilization 0.66
set aspect 1.6
set outline {}
if {[info exists ::env(CORE_OUTLINE)]} {
  set outline $::env(CORE_OUTLINE)
}
set core_margin 2.16
set macro_grid_x 0.432
set macro_grid_y 2.16
set input_strip 16.0
set channel 6.0
set macro_halo 1.08
set memory_counts {3 2 4}
set tile_buffer_edge west
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set shortest_row 14

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_width 0.024
set pin_depth 0.084
set pin_places {}
if {[info exists ::env(PIN_PLACES)]} {
  set pin_places $::env(PIN_PLACES)
}
set west_regions {
  luma_in_ 0.04 0.30
  tile_in_ 0.38 0.50
  acc_in_  0.56 0.96
}
set east_regions {
  wb_out_  0.42 0.64
  pix_out_ 0.68 0.96
}

# power grid
set rail_width 0.018
set strap_width 1.2
set strap_spacing 1.5
set strap_pitch 5.4
set strap_offset 2.16
set top_cut_pitch 0.114
set stack_columns 3
set spread_width 0.36
set spread_pitch 10.8
set spread_offset 5.4
set spread_spacing 4.77

# placement
set placement_density 0.62
set placement_seed 1
if {[info exists ::env(PLACEMENT_SEED)]} {
  set placement_seed $::env(PLACEMENT_SEED)
}
set port_path_inputs {tile_in_data* tile_in_valid luma_in_data* luma_in_valid acc_in_data* acc_in_valid pix_out_ready wb_out_ready rst_n}
set port_path_outputs {tile_in_ready luma_in_ready acc_in_ready pix_out_data* pix_out_valid wb_out_data* wb_out_valid}
set port_register_inset 1.0
set gate_group_size 24
set clone_fanout_limit 32
set clone_headroom 6
set clone_excluded {(^|\.)reset_n(_q)?\$}
set clone_inverter INVx2_ASAP7_75t_R
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set signal_layers {M2 M7}

# spare cells
# islands of one scan flip-flop and fifteen gates with their ties on a regular grid, with more
# where the configuration, blend and output units sit
# The input strip holds the configuration and gain logic beside the input registers, and the
# memories east of it hold no rows, so it gets a column of islands of its own, clear of the
# registers that are held at the pins.
set spare_cells 0
set spare_pitch 21.6
set spare_strip_column 10.0
set spare_run_width 4.0
set spare_island {
  SDFHx1_ASAP7_75t_R
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L BUFx4f_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 18
set spare_clock clk
set spare_dense_units {u_config u_blend u_stream_out}
set spare_dense_registers 150
set spare_dense_most 3
set clock_layers {M4 M7}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_lead 2
set clock_buffer_limit 0
set clock_wire_layer M5
set clock_skew_bound 30
set port_skew_limit 30
set port_balance_target 15
set port_balance_reach 40
set port_balance_leaf_loads 4
set port_balance_feed_reach 0
set port_balance_gate_clones 0
set setup_margin 10
set hold_margin 2
set hold_buffer BUFx2_ASAP7_75t_L
set slvt_hold_guard 0
set slvt_setup_guard 20
set eco_hold_margin 0
set test_input_hold_guard 0
set eco_hold_padding 1
set vt_recover_slack 0

# routing and finishing
set route_iterations 64
set fill_cells {}
foreach vt $threshold_flavours {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}

# speed grade of 1.60 GHz
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1600"} {
  set slvt_hold_guard 10
  # sign-off read one hold end of the first routed layout at 625 ps 5.9 ps worse than the flow's
  # extraction did, so the grade repairs hold to 8 ps, and the ECO stage to 8 ps on extracted wires
  set hold_margin 8
  set eco_hold_margin 8
}

# base of release 1.3: release 1.0.1 at 658 ps with spare cells, and the hold care of the grade
if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  set spare_cells 1
  set slvt_hold_guard 10
  set hold_margin 8
  set eco_hold_margin 8
  # the first routed base met hold at FF from scan_in[3] by 11.1 ps in sign-off and missed it by
  # 5.1 ps against the mean arrival at FF
  set test_input_hold_guard 25
}

# release 1.4: the base of release 1.3 with its power recovered
# The routed repair of the base ran only for the scan input guard and padded 3,378 hold ends that
# met their margin. Here the routed repair runs only for the ends that miss it.
if {[info exists ::env(LOW_POWER)] && $::env(LOW_POWER) eq "1"} {
  set spare_cells 1
  set slvt_hold_guard 10
  set hold_margin 8
  set eco_hold_margin 8
  set test_input_hold_guard 25
  set eco_hold_padding 0
  set vt_recover_slack 30
  # a memory's clock gate takes the level of lead that the gate's own delay costs
  set memory_clock_lead 3
  # Release 1.0.1 built 785 buffers and the base of release 1.3 1,650. With the output FIFOs of
  # 39 words the cheapest tree of the first placement has 28.7 ps of skew and 830 buffers, but
  # under a bound of 30 to 33 ps the builder splits the gated groups and builds 1,975, and 1,223
  # at 34 ps, so the bound is 36 ps here.
  set clock_skew_bound 36
  set clock_buffer_limit 900
  # The port balance moved u_luma_window.window_data[46] onto the net of its clock gate, 94 um
  # away, where its clock slew at typical was 74 ps after routing, and on its own leaf it was 40 ps
  # late at SS, and behind a buffer of its own there 34.2 ps late. The copies of its gate, which
  # share its clock and enable, count as its branch, and a register moved onto a feed beyond the
  # reach of a leaf gets a buffer beside it.
  set port_balance_feed_reach 40
  set port_balance_gate_clones 1
}

# release 1.5: release 1.4 with 48 SAD columns, five luma and five accumulator windows
# Five accumulator windows and the stacked tile buffers in one row would leave the blend and its
# neighbours a field of about 21 um, so the tile buffers stand at the east edge and the output pins
# lie below them.
if {[info exists ::env(WIDE)] && $::env(WIDE) eq "1"} {
  set memory_counts {5 2 5}
  set tile_buffer_edge east
  set east_regions {
    wb_out_  0.08 0.27
    pix_out_ 0.29 0.48
  }
  set spare_cells 1
  set slvt_hold_guard 10
  set hold_margin 8
  set eco_hold_margin 8
  set test_input_hold_guard 25
  set eco_hold_padding 0
  set vt_recover_slack 30
  set memory_clock_lead 3
  # The cheapest tree of the first placement has 30.3 ps of skew and 1,179 buffers. Under a bound
  # of 30 or 32 ps the builder splits the gated groups and builds 2,168, so the bound is 34 ps
  # here, and the flow stops beyond 1,300 buffers (29,152 sinks over 71,000 um2, against 24,375
  # over 52,000 um2 and 775 buffers in release 1.4).
  set clock_skew_bound 34
  set clock_buffer_limit 1300
}
