import re

import pya

# klayout -zz -r eco/eco_picture.py -rd start_def=DEF -rd def_file=DEF -rd platform=DIR -rd out=PNG [-rd width=260]
width_px = int(globals().get("width", "260"))

sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram7_256x256", "fakeram_256x128", "fakeram7_2048x39"):
    master = None
    for line in open(f"{platform}/lef/{name}.lef"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)


def components(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    found = {}
    for match in component.finditer(text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]):
        name, master, x, y, orient = match.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / unit, int(y) / unit
        found[name] = (master, (x, y, x + width, y + height))
    return die, found


_, start = components(start_def)
die, final = components(def_file)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("outline", "memories", "kept", "added"), start=1)}
added = 0
for name, (master, outline) in final.items():
    if master.startswith("fakeram"):
        top.shapes(layers["memories"]).insert(pya.DBox(*outline))
    elif name in start:
        top.shapes(layers["kept"]).insert(pya.DBox(*outline))
    else:
        top.shapes(layers["added"]).insert(pya.DBox(*outline))
        added += 1
top.shapes(layers["outline"]).insert(pya.DBox(*die))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, color, pattern in (("outline", 0x808080, 1), ("memories", 0x3060c0, 0), ("kept", 0x305030, 0),
                             ("added", 0xff4040, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*die))
height_px = int(width_px * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, width_px, height_px)
print(f"{added} added cells of {len(final)} drawn to {out}")
