include = "signoff/tde.limits.toml"
design = "design.json"

[files]
synth = "build/tde/synth.v"
def = "build/tde/6_final.def"
gds = "build/tde/6_final.gds"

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

# Supply enters the M9 straps where the chip grid above lands on them, taken as one landing on
# every strap at a pitch of 43.2 um. The points follow the strap places of the floorplan.
[power]
sources.VDD = [
  ["M9", 9.72, 23.76], ["M9", 20.52, 23.76], ["M9", 31.32, 23.76], ["M9", 42.12, 23.76], ["M9", 52.92, 23.76], ["M9", 63.72, 23.76], ["M9", 74.52, 23.76], ["M9", 85.32, 23.76], ["M9", 96.12, 23.76], ["M9", 106.92, 23.76], ["M9", 117.72, 23.76], ["M9", 128.52, 23.76], ["M9", 139.32, 23.76], ["M9", 150.12, 23.76], ["M9", 160.92, 23.76], ["M9", 171.72, 23.76],
  ["M9", 9.72, 66.96], ["M9", 20.52, 66.96], ["M9", 31.32, 66.96], ["M9", 42.12, 66.96], ["M9", 52.92, 66.96], ["M9", 63.72, 66.96], ["M9", 74.52, 66.96], ["M9", 85.32, 66.96], ["M9", 96.12, 66.96], ["M9", 106.92, 66.96], ["M9", 117.72, 66.96], ["M9", 128.52, 66.96], ["M9", 139.32, 66.96], ["M9", 150.12, 66.96], ["M9", 160.92, 66.96], ["M9", 171.72, 66.96],
  ["M9", 9.72, 110.16], ["M9", 20.52, 110.16], ["M9", 31.32, 110.16], ["M9", 42.12, 110.16], ["M9", 52.92, 110.16], ["M9", 63.72, 110.16], ["M9", 74.52, 110.16], ["M9", 85.32, 110.16], ["M9", 96.12, 110.16], ["M9", 106.92, 110.16], ["M9", 117.72, 110.16], ["M9", 128.52, 110.16], ["M9", 139.32, 110.16], ["M9", 150.12, 110.16], ["M9", 160.92, 110.16], ["M9", 171.72, 110.16],
  ["M9", 9.72, 153.36], ["M9", 20.52, 153.36], ["M9", 31.32, 153.36], ["M9", 42.12, 153.36], ["M9", 52.92, 153.36], ["M9", 63.72, 153.36], ["M9", 74.52, 153.36], ["M9", 85.32, 153.36], ["M9", 96.12, 153.36], ["M9", 106.92, 153.36], ["M9", 117.72, 153.36], ["M9", 128.52, 153.36], ["M9", 139.32, 153.36], ["M9", 150.12, 153.36], ["M9", 160.92, 153.36], ["M9", 171.72, 153.36],
  ["M9", 9.72, 196.56], ["M9", 20.52, 196.56], ["M9", 31.32, 196.56], ["M9", 42.12, 196.56], ["M9", 52.92, 196.56], ["M9", 63.72, 196.56], ["M9", 74.52, 196.56], ["M9", 85.32, 196.56], ["M9", 96.12, 196.56], ["M9", 106.92, 196.56], ["M9", 117.72, 196.56], ["M9", 128.52, 196.56], ["M9", 139.32, 196.56], ["M9", 150.12, 196.56], ["M9", 160.92, 196.56], ["M9", 171.72, 196.56],
  ["M9", 9.72, 239.76], ["M9", 20.52, 239.76], ["M9", 31.32, 239.76], ["M9", 42.12, 239.76], ["M9", 52.92, 239.76], ["M9", 63.72, 239.76], ["M9", 74.52, 239.76], ["M9", 85.32, 239.76], ["M9", 96.12, 239.76], ["M9", 106.92, 239.76], ["M9", 117.72, 239.76], ["M9", 128.52, 239.76], ["M9", 139.32, 239.76], ["M9", 150.12, 239.76], ["M9", 160.92, 239.76], ["M9", 171.72, 239.76],
  ["M9", 9.72, 282.96], ["M9", 20.52, 282.96], ["M9", 31.32, 282.96], ["M9", 42.12, 282.96], ["M9", 52.92, 282.96], ["M9", 63.72, 282.96], ["M9", 74.52, 282.96], ["M9", 85.32, 282.96], ["M9", 96.12, 282.96], ["M9", 106.92, 282.96], ["M9", 117.72, 282.96], ["M9", 128.52, 282.96], ["M9", 139.32, 282.96], ["M9", 150.12, 282.96], ["M9", 160.92, 282.96], ["M9", 171.72, 282.96],
]
sources.VSS = [
  ["M9", 4.32, 23.76], ["M9", 15.12, 23.76], ["M9", 25.92, 23.76], ["M9", 36.72, 23.76], ["M9", 47.52, 23.76], ["M9", 58.32, 23.76], ["M9", 69.12, 23.76], ["M9", 79.92, 23.76], ["M9", 90.72, 23.76], ["M9", 101.52, 23.76], ["M9", 112.32, 23.76], ["M9", 123.12, 23.76], ["M9", 133.92, 23.76], ["M9", 144.72, 23.76], ["M9", 155.52, 23.76], ["M9", 166.32, 23.76], ["M9", 177.12, 23.76],
  ["M9", 4.32, 66.96], ["M9", 15.12, 66.96], ["M9", 25.92, 66.96], ["M9", 36.72, 66.96], ["M9", 47.52, 66.96], ["M9", 58.32, 66.96], ["M9", 69.12, 66.96], ["M9", 79.92, 66.96], ["M9", 90.72, 66.96], ["M9", 101.52, 66.96], ["M9", 112.32, 66.96], ["M9", 123.12, 66.96], ["M9", 133.92, 66.96], ["M9", 144.72, 66.96], ["M9", 155.52, 66.96], ["M9", 166.32, 66.96], ["M9", 177.12, 66.96],
  ["M9", 4.32, 110.16], ["M9", 15.12, 110.16], ["M9", 25.92, 110.16], ["M9", 36.72, 110.16], ["M9", 47.52, 110.16], ["M9", 58.32, 110.16], ["M9", 69.12, 110.16], ["M9", 79.92, 110.16], ["M9", 90.72, 110.16], ["M9", 101.52, 110.16], ["M9", 112.32, 110.16], ["M9", 123.12, 110.16], ["M9", 133.92, 110.16], ["M9", 144.72, 110.16], ["M9", 155.52, 110.16], ["M9", 166.32, 110.16], ["M9", 177.12, 110.16],
  ["M9", 4.32, 153.36], ["M9", 15.12, 153.36], ["M9", 25.92, 153.36], ["M9", 36.72, 153.36], ["M9", 47.52, 153.36], ["M9", 58.32, 153.36], ["M9", 69.12, 153.36], ["M9", 79.92, 153.36], ["M9", 90.72, 153.36], ["M9", 101.52, 153.36], ["M9", 112.32, 153.36], ["M9", 123.12, 153.36], ["M9", 133.92, 153.36], ["M9", 144.72, 153.36], ["M9", 155.52, 153.36], ["M9", 166.32, 153.36], ["M9", 177.12, 153.36],
  ["M9", 4.32, 196.56], ["M9", 15.12, 196.56], ["M9", 25.92, 196.56], ["M9", 36.72, 196.56], ["M9", 47.52, 196.56], ["M9", 58.32, 196.56], ["M9", 69.12, 196.56], ["M9", 79.92, 196.56], ["M9", 90.72, 196.56], ["M9", 101.52, 196.56], ["M9", 112.32, 196.56], ["M9", 123.12, 196.56], ["M9", 133.92, 196.56], ["M9", 144.72, 196.56], ["M9", 155.52, 196.56], ["M9", 166.32, 196.56], ["M9", 177.12, 196.56],
  ["M9", 4.32, 239.76], ["M9", 15.12, 239.76], ["M9", 25.92, 239.76], ["M9", 36.72, 239.76], ["M9", 47.52, 239.76], ["M9", 58.32, 239.76], ["M9", 69.12, 239.76], ["M9", 79.92, 239.76], ["M9", 90.72, 239.76], ["M9", 101.52, 239.76], ["M9", 112.32, 239.76], ["M9", 123.12, 239.76], ["M9", 133.92, 239.76], ["M9", 144.72, 239.76], ["M9", 155.52, 239.76], ["M9", 166.32, 239.76], ["M9", 177.12, 239.76],
  ["M9", 4.32, 282.96], ["M9", 15.12, 282.96], ["M9", 25.92, 282.96], ["M9", 36.72, 282.96], ["M9", 47.52, 282.96], ["M9", 58.32, 282.96], ["M9", 69.12, 282.96], ["M9", 79.92, 282.96], ["M9", 90.72, 282.96], ["M9", 101.52, 282.96], ["M9", 112.32, 282.96], ["M9", 123.12, 282.96], ["M9", 133.92, 282.96], ["M9", 144.72, 282.96], ["M9", 155.52, 282.96], ["M9", 166.32, 282.96], ["M9", 177.12, 282.96],
]
