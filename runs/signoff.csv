name,figure,value
tde,bench_cycles,47550
tde,bench_tile_interval_cycles,1296
tde,cell_area_um2,15507.8
tde,core_area_um2,50346.5
tde,die_area_um2,52359.7
tde,excepted_endpoints,0
tde,exceptions,2
tde,hold_slack_ns,0.003125
tde,period_ns,0.658
tde,power_mw,139.27
tde,setup_slack_ns,0.017735
tde,synth_cells,75359
tde,timed_endpoints,102019
tde,wire_length_um,670542
tde_1600,bench_cycles,47550
tde_1600,bench_tile_interval_cycles,1296
tde_1600,cell_area_um2,16343.2
tde_1600,core_area_um2,50346.5
tde_1600,die_area_um2,52359.7
tde_1600,excepted_endpoints,0
tde_1600,exceptions,2
tde_1600,hold_slack_ns,0.00994
tde_1600,period_ns,0.625
tde_1600,power_mw,152.764
tde_1600,setup_slack_ns,0.014621
tde_1600,synth_cells,75955
tde_1600,timed_endpoints,102007
tde_1600,wire_length_um,694092
tde_dither,bench_cycles,47550
tde_dither,bench_tile_interval_cycles,1296
tde_dither,cell_area_um2,15691.9
tde_dither,core_area_um2,50346.5
tde_dither,die_area_um2,52359.7
tde_dither,excepted_endpoints,0
tde_dither,exceptions,2
tde_dither,hold_slack_ns,0.002697
tde_dither,period_ns,0.658
tde_dither,power_mw,139.442
tde_dither,setup_slack_ns,0.017505
tde_dither,synth_cells,75587
tde_dither,timed_endpoints,103485
tde_dither,wire_length_um,687350
tde_low_power,bench_cycles,47550
tde_low_power,bench_tile_interval_cycles,1296
tde_low_power,cell_area_um2,16127.5
tde_low_power,core_area_um2,50346.5
tde_low_power,die_area_um2,52359.7
tde_low_power,excepted_endpoints,0
tde_low_power,exceptions,2
tde_low_power,hold_slack_ns,0.002205
tde_low_power,period_ns,0.658
tde_low_power,power_mw,121.476
tde_low_power,setup_slack_ns,0.029965
tde_low_power,synth_cells,75783
tde_low_power,timed_endpoints,103607
tde_low_power,wire_length_um,660684
tde_spare,bench_cycles,47550
tde_spare,bench_tile_interval_cycles,1296
tde_spare,cell_area_um2,16353.8
tde_spare,core_area_um2,50346.5
tde_spare,die_area_um2,52359.7
tde_spare,excepted_endpoints,0
tde_spare,exceptions,2
tde_spare,hold_slack_ns,0.010365
tde_spare,period_ns,0.658
tde_spare,power_mw,145.144
tde_spare,setup_slack_ns,0.022575
tde_spare,synth_cells,75359
tde_spare,timed_endpoints,102141
tde_spare,wire_length_um,676865
tde_spare_dither,bench_cycles,47550
tde_spare_dither,bench_tile_interval_cycles,1296
tde_spare_dither,cell_area_um2,16353.8
tde_spare_dither,core_area_um2,50346.5
tde_spare_dither,die_area_um2,52359.7
tde_spare_dither,excepted_endpoints,0
tde_spare_dither,exceptions,2
tde_spare_dither,hold_slack_ns,0.010365
tde_spare_dither,period_ns,0.658
tde_spare_dither,power_mw,145.159
tde_spare_dither,setup_slack_ns,0.021481
tde_spare_dither,synth_cells,75324
tde_spare_dither,timed_endpoints,102147
tde_spare_dither,wire_length_um,677934
tde_wide,bench_cycles,63104
tde_wide,bench_tile_interval_cycles,1296
tde_wide,cell_area_um2,20250.7
tde_wide,core_area_um2,68617
tde_wide,die_area_um2,70963.8
tde_wide,excepted_endpoints,0
tde_wide,exceptions,2
tde_wide,hold_slack_ns,0.005176
tde_wide,period_ns,0.658
tde_wide,power_mw,152.069
tde_wide,setup_slack_ns,0.001937
tde_wide,synth_cells,96780
tde_wide,timed_endpoints,123648
tde_wide,wire_length_um,941999
