include = ["signoff/tde.limits.toml", "signoff/tde_dither_removed.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop for its scan twin after the floorplan and stitches 16 chains after the first placement; the ECO adds its flip-flops as scan flip-flops in the nearest chain"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# the routed block of release 1.0.1 is the start; the change may add cells and wires only, and
# remove the logic that it leaves without a load, which signoff/tde_dither_removed.toml lists
[frozen]
start = "build/tde/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the gates and buffers that fed only the old inputs of the changed registers and clock gates have no load after the change, so the stage removes them"

# targets of the change: the cones of the added and changed registers and clock gates in the
# synthesized copy (1,654 gates, 356 flip-flops and 7 clock gates) with 10% more for the repair
# of the new logic, a copy of each new gate for every 24 of its 50 flip-flops (14), a leaf buffer
# for the new gates beside each leaf whose gates they stand by (at most 7), the logic that the old
# inputs alone read, and no start cell moved
[[goal]]
figure = "cells_added"
max = 2240

[[goal]]
figure = "cells_removed"
max = 1460

[[goal]]
figure = "cells_moved"
max = 0

# the list of removed cells, committed by make eco-removed-update
[[rebuilt]]
committed = "signoff/tde_dither_removed.toml"
built = "build/eco/layout/frozen.toml"

# hand-off views of release 1.1, committed by make eco-views-update
[[rebuilt]]
committed = "views/dither/tde.lef"
built = "build/eco/layout/views/tde.lef"

[[rebuilt]]
committed = "views/dither/tde_slow.lib"
built = "build/eco/layout/views/tde_slow.lib"

[[rebuilt]]
committed = "views/dither/tde_fast.lib"
built = "build/eco/layout/views/tde_fast.lib"

[[rebuilt]]
committed = "views/dither/tde_func.sdc"
built = "build/eco/layout/views/tde_func.sdc"

[[rebuilt]]
committed = "views/dither/tde_shift.sdc"
built = "build/eco/layout/views/tde_shift.sdc"

[[rebuilt]]
committed = "views/dither/tde_pins.txt"
built = "build/eco/layout/views/tde_pins.txt"

# Supply enters the M9 straps where the chip grid above lands on them, once on every strap in
# each bump row of 43.2 um, at the middle of the row. make power-sources writes the points from
# the straps of the final DEF.
[power]
sources.VDD = [
  ["M9", 7.02, 23.751], ["M9", 12.42, 23.751], ["M9", 17.82, 23.751], ["M9", 23.22, 23.751], ["M9", 28.62, 23.751], ["M9", 34.02, 23.751], ["M9", 39.42, 23.751], ["M9", 44.82, 23.751], ["M9", 50.22, 23.751], ["M9", 55.62, 23.751], ["M9", 61.02, 23.751], ["M9", 66.42, 23.751], ["M9", 71.82, 23.751], ["M9", 77.22, 23.751], ["M9", 82.62, 23.751], ["M9", 88.02, 23.751], ["M9", 93.42, 23.751], ["M9", 98.82, 23.751], ["M9", 104.22, 23.751], ["M9", 109.62, 23.751], ["M9", 115.02, 23.751], ["M9", 120.42, 23.751], ["M9", 125.82, 23.751], ["M9", 131.22, 23.751], ["M9", 136.62, 23.751], ["M9", 142.02, 23.751], ["M9", 147.42, 23.751], ["M9", 152.82, 23.751], ["M9", 158.22, 23.751], ["M9", 163.62, 23.751], ["M9", 169.02, 23.751], ["M9", 174.42, 23.751],
  ["M9", 7.02, 66.951], ["M9", 12.42, 66.951], ["M9", 17.82, 66.951], ["M9", 23.22, 66.951], ["M9", 28.62, 66.951], ["M9", 34.02, 66.951], ["M9", 39.42, 66.951], ["M9", 44.82, 66.951], ["M9", 50.22, 66.951], ["M9", 55.62, 66.951], ["M9", 61.02, 66.951], ["M9", 66.42, 66.951], ["M9", 71.82, 66.951], ["M9", 77.22, 66.951], ["M9", 82.62, 66.951], ["M9", 88.02, 66.951], ["M9", 93.42, 66.951], ["M9", 98.82, 66.951], ["M9", 104.22, 66.951], ["M9", 109.62, 66.951], ["M9", 115.02, 66.951], ["M9", 120.42, 66.951], ["M9", 125.82, 66.951], ["M9", 131.22, 66.951], ["M9", 136.62, 66.951], ["M9", 142.02, 66.951], ["M9", 147.42, 66.951], ["M9", 152.82, 66.951], ["M9", 158.22, 66.951], ["M9", 163.62, 66.951], ["M9", 169.02, 66.951], ["M9", 174.42, 66.951],
  ["M9", 7.02, 110.151], ["M9", 12.42, 110.151], ["M9", 17.82, 110.151], ["M9", 23.22, 110.151], ["M9", 28.62, 110.151], ["M9", 34.02, 110.151], ["M9", 39.42, 110.151], ["M9", 44.82, 110.151], ["M9", 50.22, 110.151], ["M9", 55.62, 110.151], ["M9", 61.02, 110.151], ["M9", 66.42, 110.151], ["M9", 71.82, 110.151], ["M9", 77.22, 110.151], ["M9", 82.62, 110.151], ["M9", 88.02, 110.151], ["M9", 93.42, 110.151], ["M9", 98.82, 110.151], ["M9", 104.22, 110.151], ["M9", 109.62, 110.151], ["M9", 115.02, 110.151], ["M9", 120.42, 110.151], ["M9", 125.82, 110.151], ["M9", 131.22, 110.151], ["M9", 136.62, 110.151], ["M9", 142.02, 110.151], ["M9", 147.42, 110.151], ["M9", 152.82, 110.151], ["M9", 158.22, 110.151], ["M9", 163.62, 110.151], ["M9", 169.02, 110.151], ["M9", 174.42, 110.151],
  ["M9", 7.02, 153.351], ["M9", 12.42, 153.351], ["M9", 17.82, 153.351], ["M9", 23.22, 153.351], ["M9", 28.62, 153.351], ["M9", 34.02, 153.351], ["M9", 39.42, 153.351], ["M9", 44.82, 153.351], ["M9", 50.22, 153.351], ["M9", 55.62, 153.351], ["M9", 61.02, 153.351], ["M9", 66.42, 153.351], ["M9", 71.82, 153.351], ["M9", 77.22, 153.351], ["M9", 82.62, 153.351], ["M9", 88.02, 153.351], ["M9", 93.42, 153.351], ["M9", 98.82, 153.351], ["M9", 104.22, 153.351], ["M9", 109.62, 153.351], ["M9", 115.02, 153.351], ["M9", 120.42, 153.351], ["M9", 125.82, 153.351], ["M9", 131.22, 153.351], ["M9", 136.62, 153.351], ["M9", 142.02, 153.351], ["M9", 147.42, 153.351], ["M9", 152.82, 153.351], ["M9", 158.22, 153.351], ["M9", 163.62, 153.351], ["M9", 169.02, 153.351], ["M9", 174.42, 153.351],
  ["M9", 7.02, 196.551], ["M9", 12.42, 196.551], ["M9", 17.82, 196.551], ["M9", 23.22, 196.551], ["M9", 28.62, 196.551], ["M9", 34.02, 196.551], ["M9", 39.42, 196.551], ["M9", 44.82, 196.551], ["M9", 50.22, 196.551], ["M9", 55.62, 196.551], ["M9", 61.02, 196.551], ["M9", 66.42, 196.551], ["M9", 71.82, 196.551], ["M9", 77.22, 196.551], ["M9", 82.62, 196.551], ["M9", 88.02, 196.551], ["M9", 93.42, 196.551], ["M9", 98.82, 196.551], ["M9", 104.22, 196.551], ["M9", 109.62, 196.551], ["M9", 115.02, 196.551], ["M9", 120.42, 196.551], ["M9", 125.82, 196.551], ["M9", 131.22, 196.551], ["M9", 136.62, 196.551], ["M9", 142.02, 196.551], ["M9", 147.42, 196.551], ["M9", 152.82, 196.551], ["M9", 158.22, 196.551], ["M9", 163.62, 196.551], ["M9", 169.02, 196.551], ["M9", 174.42, 196.551],
  ["M9", 7.02, 239.751], ["M9", 12.42, 239.751], ["M9", 17.82, 239.751], ["M9", 23.22, 239.751], ["M9", 28.62, 239.751], ["M9", 34.02, 239.751], ["M9", 39.42, 239.751], ["M9", 44.82, 239.751], ["M9", 50.22, 239.751], ["M9", 55.62, 239.751], ["M9", 61.02, 239.751], ["M9", 66.42, 239.751], ["M9", 71.82, 239.751], ["M9", 77.22, 239.751], ["M9", 82.62, 239.751], ["M9", 88.02, 239.751], ["M9", 93.42, 239.751], ["M9", 98.82, 239.751], ["M9", 104.22, 239.751], ["M9", 109.62, 239.751], ["M9", 115.02, 239.751], ["M9", 120.42, 239.751], ["M9", 125.82, 239.751], ["M9", 131.22, 239.751], ["M9", 136.62, 239.751], ["M9", 142.02, 239.751], ["M9", 147.42, 239.751], ["M9", 152.82, 239.751], ["M9", 158.22, 239.751], ["M9", 163.62, 239.751], ["M9", 169.02, 239.751], ["M9", 174.42, 239.751],
  ["M9", 7.02, 282.951], ["M9", 12.42, 282.951], ["M9", 17.82, 282.951], ["M9", 23.22, 282.951], ["M9", 28.62, 282.951], ["M9", 34.02, 282.951], ["M9", 39.42, 282.951], ["M9", 44.82, 282.951], ["M9", 50.22, 282.951], ["M9", 55.62, 282.951], ["M9", 61.02, 282.951], ["M9", 66.42, 282.951], ["M9", 71.82, 282.951], ["M9", 77.22, 282.951], ["M9", 82.62, 282.951], ["M9", 88.02, 282.951], ["M9", 93.42, 282.951], ["M9", 98.82, 282.951], ["M9", 104.22, 282.951], ["M9", 109.62, 282.951], ["M9", 115.02, 282.951], ["M9", 120.42, 282.951], ["M9", 125.82, 282.951], ["M9", 131.22, 282.951], ["M9", 136.62, 282.951], ["M9", 142.02, 282.951], ["M9", 147.42, 282.951], ["M9", 152.82, 282.951], ["M9", 158.22, 282.951], ["M9", 163.62, 282.951], ["M9", 169.02, 282.951], ["M9", 174.42, 282.951],
]
sources.VSS = [
  ["M9", 4.32, 23.72], ["M9", 9.72, 23.72], ["M9", 15.12, 23.72], ["M9", 20.52, 23.72], ["M9", 25.92, 23.72], ["M9", 31.32, 23.72], ["M9", 36.72, 23.72], ["M9", 42.12, 23.72], ["M9", 47.52, 23.72], ["M9", 52.92, 23.72], ["M9", 58.32, 23.72], ["M9", 63.72, 23.72], ["M9", 69.12, 23.72], ["M9", 74.52, 23.72], ["M9", 79.92, 23.72], ["M9", 85.32, 23.72], ["M9", 90.72, 23.72], ["M9", 96.12, 23.72], ["M9", 101.52, 23.72], ["M9", 106.92, 23.72], ["M9", 112.32, 23.72], ["M9", 117.72, 23.72], ["M9", 123.12, 23.72], ["M9", 128.52, 23.72], ["M9", 133.92, 23.72], ["M9", 139.32, 23.72], ["M9", 144.72, 23.72], ["M9", 150.12, 23.72], ["M9", 155.52, 23.72], ["M9", 160.92, 23.72], ["M9", 166.32, 23.72], ["M9", 171.72, 23.72], ["M9", 177.12, 23.72],
  ["M9", 4.32, 66.92], ["M9", 9.72, 66.92], ["M9", 15.12, 66.92], ["M9", 20.52, 66.92], ["M9", 25.92, 66.92], ["M9", 31.32, 66.92], ["M9", 36.72, 66.92], ["M9", 42.12, 66.92], ["M9", 47.52, 66.92], ["M9", 52.92, 66.92], ["M9", 58.32, 66.92], ["M9", 63.72, 66.92], ["M9", 69.12, 66.92], ["M9", 74.52, 66.92], ["M9", 79.92, 66.92], ["M9", 85.32, 66.92], ["M9", 90.72, 66.92], ["M9", 96.12, 66.92], ["M9", 101.52, 66.92], ["M9", 106.92, 66.92], ["M9", 112.32, 66.92], ["M9", 117.72, 66.92], ["M9", 123.12, 66.92], ["M9", 128.52, 66.92], ["M9", 133.92, 66.92], ["M9", 139.32, 66.92], ["M9", 144.72, 66.92], ["M9", 150.12, 66.92], ["M9", 155.52, 66.92], ["M9", 160.92, 66.92], ["M9", 166.32, 66.92], ["M9", 171.72, 66.92], ["M9", 177.12, 66.92],
  ["M9", 4.32, 110.12], ["M9", 9.72, 110.12], ["M9", 15.12, 110.12], ["M9", 20.52, 110.12], ["M9", 25.92, 110.12], ["M9", 31.32, 110.12], ["M9", 36.72, 110.12], ["M9", 42.12, 110.12], ["M9", 47.52, 110.12], ["M9", 52.92, 110.12], ["M9", 58.32, 110.12], ["M9", 63.72, 110.12], ["M9", 69.12, 110.12], ["M9", 74.52, 110.12], ["M9", 79.92, 110.12], ["M9", 85.32, 110.12], ["M9", 90.72, 110.12], ["M9", 96.12, 110.12], ["M9", 101.52, 110.12], ["M9", 106.92, 110.12], ["M9", 112.32, 110.12], ["M9", 117.72, 110.12], ["M9", 123.12, 110.12], ["M9", 128.52, 110.12], ["M9", 133.92, 110.12], ["M9", 139.32, 110.12], ["M9", 144.72, 110.12], ["M9", 150.12, 110.12], ["M9", 155.52, 110.12], ["M9", 160.92, 110.12], ["M9", 166.32, 110.12], ["M9", 171.72, 110.12], ["M9", 177.12, 110.12],
  ["M9", 4.32, 153.32], ["M9", 9.72, 153.32], ["M9", 15.12, 153.32], ["M9", 20.52, 153.32], ["M9", 25.92, 153.32], ["M9", 31.32, 153.32], ["M9", 36.72, 153.32], ["M9", 42.12, 153.32], ["M9", 47.52, 153.32], ["M9", 52.92, 153.32], ["M9", 58.32, 153.32], ["M9", 63.72, 153.32], ["M9", 69.12, 153.32], ["M9", 74.52, 153.32], ["M9", 79.92, 153.32], ["M9", 85.32, 153.32], ["M9", 90.72, 153.32], ["M9", 96.12, 153.32], ["M9", 101.52, 153.32], ["M9", 106.92, 153.32], ["M9", 112.32, 153.32], ["M9", 117.72, 153.32], ["M9", 123.12, 153.32], ["M9", 128.52, 153.32], ["M9", 133.92, 153.32], ["M9", 139.32, 153.32], ["M9", 144.72, 153.32], ["M9", 150.12, 153.32], ["M9", 155.52, 153.32], ["M9", 160.92, 153.32], ["M9", 166.32, 153.32], ["M9", 171.72, 153.32], ["M9", 177.12, 153.32],
  ["M9", 4.32, 196.52], ["M9", 9.72, 196.52], ["M9", 15.12, 196.52], ["M9", 20.52, 196.52], ["M9", 25.92, 196.52], ["M9", 31.32, 196.52], ["M9", 36.72, 196.52], ["M9", 42.12, 196.52], ["M9", 47.52, 196.52], ["M9", 52.92, 196.52], ["M9", 58.32, 196.52], ["M9", 63.72, 196.52], ["M9", 69.12, 196.52], ["M9", 74.52, 196.52], ["M9", 79.92, 196.52], ["M9", 85.32, 196.52], ["M9", 90.72, 196.52], ["M9", 96.12, 196.52], ["M9", 101.52, 196.52], ["M9", 106.92, 196.52], ["M9", 112.32, 196.52], ["M9", 117.72, 196.52], ["M9", 123.12, 196.52], ["M9", 128.52, 196.52], ["M9", 133.92, 196.52], ["M9", 139.32, 196.52], ["M9", 144.72, 196.52], ["M9", 150.12, 196.52], ["M9", 155.52, 196.52], ["M9", 160.92, 196.52], ["M9", 166.32, 196.52], ["M9", 171.72, 196.52], ["M9", 177.12, 196.52],
  ["M9", 4.32, 239.72], ["M9", 9.72, 239.72], ["M9", 15.12, 239.72], ["M9", 20.52, 239.72], ["M9", 25.92, 239.72], ["M9", 31.32, 239.72], ["M9", 36.72, 239.72], ["M9", 42.12, 239.72], ["M9", 47.52, 239.72], ["M9", 52.92, 239.72], ["M9", 58.32, 239.72], ["M9", 63.72, 239.72], ["M9", 69.12, 239.72], ["M9", 74.52, 239.72], ["M9", 79.92, 239.72], ["M9", 85.32, 239.72], ["M9", 90.72, 239.72], ["M9", 96.12, 239.72], ["M9", 101.52, 239.72], ["M9", 106.92, 239.72], ["M9", 112.32, 239.72], ["M9", 117.72, 239.72], ["M9", 123.12, 239.72], ["M9", 128.52, 239.72], ["M9", 133.92, 239.72], ["M9", 139.32, 239.72], ["M9", 144.72, 239.72], ["M9", 150.12, 239.72], ["M9", 155.52, 239.72], ["M9", 160.92, 239.72], ["M9", 166.32, 239.72], ["M9", 171.72, 239.72], ["M9", 177.12, 239.72],
  ["M9", 4.32, 282.92], ["M9", 9.72, 282.92], ["M9", 15.12, 282.92], ["M9", 20.52, 282.92], ["M9", 25.92, 282.92], ["M9", 31.32, 282.92], ["M9", 36.72, 282.92], ["M9", 42.12, 282.92], ["M9", 47.52, 282.92], ["M9", 52.92, 282.92], ["M9", 58.32, 282.92], ["M9", 63.72, 282.92], ["M9", 69.12, 282.92], ["M9", 74.52, 282.92], ["M9", 79.92, 282.92], ["M9", 85.32, 282.92], ["M9", 90.72, 282.92], ["M9", 96.12, 282.92], ["M9", 101.52, 282.92], ["M9", 106.92, 282.92], ["M9", 112.32, 282.92], ["M9", 117.72, 282.92], ["M9", 123.12, 282.92], ["M9", 128.52, 282.92], ["M9", 133.92, 282.92], ["M9", 139.32, 282.92], ["M9", 144.72, 282.92], ["M9", 150.12, 282.92], ["M9", 155.52, 282.92], ["M9", 160.92, 282.92], ["M9", 166.32, 282.92], ["M9", 171.72, 282.92], ["M9", 177.12, 282.92],
]
