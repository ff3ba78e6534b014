include = "signoff/tde_wide.limits.toml"
design = "build/tde_wide/design.json"

[files]
synth = "build/tde_wide/synth.v"
def = "build/tde_wide/6_final.def"
gds = "build/tde_wide/6_final.gds"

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
reason = "the layout swaps every flip-flop for its scan twin after the floorplan and stitches 16 chains after the first placement"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# Supply enters the M9 straps where the chip grid above lands on them, once on every strap in
# each bump row of 43.2 um, at the middle of the row. make power-sources writes the points from
# the straps of the final DEF.
[power]
sources.VDD = []
sources.VSS = []
