name,figure,value
tde,bench_cycles,47550
tde,bench_tile_interval_cycles,1296
tde,cell_area_um2,16755.2
tde,core_area_um2,50993.1
tde,die_area_um2,53016.1
tde,excepted_endpoints,0
tde,exceptions,2
tde,hold_slack_ns,0.00686
tde,period_ns,0.658
tde,power_mw,144.168
tde,setup_slack_ns,0.027374
tde,synth_cells,75359
tde,timed_endpoints,101903
tde,wire_length_um,713010
