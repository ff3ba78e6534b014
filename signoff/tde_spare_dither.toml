include = "signoff/tde.limits.toml"
design = "build/spare_eco/design.json"

[files]
synth = "build/spare_eco/synth/synth.v"
def = "build/spare_eco/layout/6_final.def"
gds = "build/spare_eco/layout/6_final.gds"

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
reason = "the layout swaps every flip-flop for its scan twin after the floorplan and stitches 16 chains after the first placement, spare flip-flops included; the ECO uses spare flip-flops where they stand in their chains"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# the routed base of release 1.3 is the start; the change may alter only wires and vias on M2 to
# M7, and adds, removes, resizes and moves no cell, fill included
[frozen]
start = "build/tde_spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a metal-only change on the spare cells of the base: the masks of the cells, M1, M8, M9 and their vias stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views of the metal-only change, committed by make eco-views-update SPARES=1
[[rebuilt]]
committed = "views/spare_dither/tde.lef"
built = "build/spare_eco/layout/views/tde.lef"

[[rebuilt]]
committed = "views/spare_dither/tde_slow.lib"
built = "build/spare_eco/layout/views/tde_slow.lib"

[[rebuilt]]
committed = "views/spare_dither/tde_fast.lib"
built = "build/spare_eco/layout/views/tde_fast.lib"

[[rebuilt]]
committed = "views/spare_dither/tde_func.sdc"
built = "build/spare_eco/layout/views/tde_func.sdc"

[[rebuilt]]
committed = "views/spare_dither/tde_shift.sdc"
built = "build/spare_eco/layout/views/tde_shift.sdc"

[[rebuilt]]
committed = "views/spare_dither/tde_pins.txt"
built = "build/spare_eco/layout/views/tde_pins.txt"

# Supply enters the M9 straps where the chip grid above lands on them, once on every strap in
# each bump row of 43.2 um, at the middle of the row. make power-sources writes the points from
# the straps of the final DEF.
[power]
sources.VDD = [
]
sources.VSS = [
]
