name,figure,value
tde,bench_cycles,47550
tde,bench_tile_interval_cycles,1296
tde,cell_area_um2,16961.2
tde,core_area_um2,50993.1
tde,die_area_um2,53016.1
tde,excepted_endpoints,0
tde,exceptions,2
tde,hold_slack_ns,0.005124
tde,period_ns,0.658
tde,power_mw,145.386
tde,setup_slack_ns,0.041945
tde,synth_cells,75359
tde,timed_endpoints,101903
tde,wire_length_um,704451
