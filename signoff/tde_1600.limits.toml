# temporal debanding expander, speed grade of 1,600 MHz: the specification's limits
kind = "block"
kit = "asap7"

# ceiling on the planned size: twice the estimate of 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop and power at the slow corner; the given macro power of 1.52 GHz scaled to 1.60 GHz
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 8.43
fakeram_256x128 = 5.27
fakeram7_2048x39 = 4.22

# core clock, one domain, 1.60 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# stream budgets outside the block stay those of 1.52 GHz: the DMAs and the wires to them are the same
# read DMA, adjacent
[[timing.port]]
name = "tile_in_*"
modes = ["func"]
input_ns = [0.0, 0.263]
output_ns = [0.0, 0.263]

[[timing.port]]
name = "luma_in_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "acc_in_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

# write DMA, across the post-processor
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]

[[timing.port]]
name = "wb_out_*"
modes = ["func"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]

# reset and scan ports, half the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained tile rate: one tile every 1,296 cycles
[[goal]]
figure = "bench_tile_interval_cycles"
max = 1296

# drop-in for the 1.52 GHz block: the same outline, which never grows
[[goal]]
figure = "die_area_um2"
max = 53017
