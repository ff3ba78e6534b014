import re

import pya

# klayout -zz -r flow/spare_picture.py -rd def_file=DEF -rd platform=DIR -rd out=PNG [-rd width=260]
width_px = int(globals().get("width", "260"))

sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a", "fakeram7_256x256", "fakeram_256x128",
             "fakeram7_2048x39"):
    master = None
    for line in open(f"{platform}/lef/{name}.lef"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(def_file).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
islands = {}
memories = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components, re.M):
    name, master, x, y, orient = match.groups()
    x, y = int(x) / unit, int(y) / unit
    if master.startswith("fakeram"):
        width, height = sizes[master]
        memories.append((x, y, x + width, y + height))
    island = re.match(r"(spare_c\d+_r\d+(?:_\d+)?)_", name)
    if island:
        width, height = sizes.get(master, (0.2, 0.27))
        box = islands.setdefault(island.group(1), [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
outline = layout.layer(1, 0)
memory_layer = layout.layer(2, 0)
island_layer = layout.layer(3, 0)


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(outline).insert(box(*die))
for memory in memories:
    top.shapes(memory_layer).insert(box(*memory))
# islands are drawn 3 um across at least, so that they show at this scale
for x0, y0, x1, y1 in islands.values():
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max(1.5, (x1 - x0) / 2), max(1.5, (y1 - y0) / 2)
    top.shapes(island_layer).insert(box(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for layer, color, pattern in ((outline, 0x808080, 1), (memory_layer, 0x3060c0, 0), (island_layer, 0xff4040, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box(*die))
height_px = int(width_px * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, width_px, height_px)
print(f"{len(islands)} islands, {len(memories)} memories drawn to {out}")
