# temporal debanding expander of 48 SAD columns, flat block: the specification's limits
kind = "block"
kit = "asap7"

# ceiling on the planned size: twice the estimate of 106,000 cells
cells = 212000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop and power at the slow corner, macros at their given power
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram_256x128 = 5.0
fakeram7_2048x39 = 4.0

# core clock, one domain
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.658
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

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

# outline fixed at RTL freeze: die 210.600 x 336.960 um, never grows
[[goal]]
figure = "die_area_um2"
max = 70964
