import glob

import pya

lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef"))
lefs = [lef for lef in lefs if "SRAM" not in lef]
lefs += [f"{platform}/lef/{memory}.lef" for memory in ("fakeram7_256x256", "fakeram_256x128", "fakeram7_2048x39")]

technology = pya.Technology.technology_from_xml(open(f"{platform}/KLayout/asap7.lyt").read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells drawn from LEF are replaced by their drawn layout. The memories have no drawn layout,
# so they keep their LEF pins and outline as an abstract.
cells = pya.Layout()
for gds in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    if "SRAM" not in gds:
        cells.read(gds)
placed_masters = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
missing = []
for cell in list(layout.each_cell()):
    if not cell.name.endswith(placed_masters) and not cell.name.startswith("fakeram"):
        continue
    drawn = cells.cell(cell.name)
    if drawn is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)
unexpected = [name for name in missing if not name.startswith("fakeram")]
if unexpected:
    raise RuntimeError(f"no drawn layout for {', '.join(sorted(unexpected))}")

layout.write(out)
print(f"wrote {out}: {layout.cells()} cells, abstracts for {', '.join(sorted(missing))}")
