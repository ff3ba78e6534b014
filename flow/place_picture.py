import re

import pya

# klayout -zz -r flow/place_picture.py -rd def_file=DEF -rd fields_report=REPORT -rd platform=DIR -rd out=PNG [-rd width=360]
width_px = int(globals().get("width", "360"))

# cell sizes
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

text = open(def_file).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# memories and standard cells
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
memories = []
cells = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components, re.M):
    name, master, x, y, orient = match.groups()
    x, y = int(x) / unit, int(y) / unit
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        index = re.search(r"\\\[(\d+)\\\]", name)
        kind = {"u_acc": "A", "u_lum": "L", "u_til": "T"}.get(name[:5], "M")
        label = f"{kind}{index.group(1) if index else ''}"
        memories.append((label, (x, y, x + width, y + height)))
    elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append((x, y, x + width, y + height))

# signal pins, by stream
pin_groups = {"tile_in": 0xffd040, "luma_in": 0x40d0ff, "acc_in": 0x40ff80, "pix_out": 0xff60c0, "wb_out": 0xff8040}
pins = {group: [] for group in list(pin_groups) + ["other"]}
section = text[text.index("\nPINS"):text.index("END PINS")]
for block in section.split("\n    - ")[1:]:
    name = block.split()[0]
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if not placed:
        continue
    group = next((group for group in pin_groups if name.startswith(group)), "other")
    pins[group].append((int(placed.group(1)) / unit, int(placed.group(2)) / unit))

# fields of the placement report
field_boxes = []
for line in open(fields_report):
    words = line.split()
    if len(words) >= 9 and words[0] in ("north", "south"):
        field_boxes.append((f"{words[0]} {words[1]} {words[8]}", [float(value) for value in words[2:6]]))
    elif len(words) >= 8 and words[0] == "middle":
        field_boxes.append((f"middle {words[7]}", [float(value) for value in words[1:5]]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ("outline", "cells", "memories", "fields", "labels", "other") + tuple(pin_groups), start=1)}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layers["outline"]).insert(box(*die))
for cell in cells:
    top.shapes(layers["cells"]).insert(box(*cell))
for label, outline in memories:
    top.shapes(layers["memories"]).insert(box(*outline))
    middle = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
    top.shapes(layers["labels"]).insert(pya.DText(label, pya.DTrans(pya.DVector(*middle))))
for label, outline in field_boxes:
    top.shapes(layers["fields"]).insert(box(*outline))
    top.shapes(layers["labels"]).insert(pya.DText(label, pya.DTrans(pya.DVector(outline[0] + 2, outline[3] - 8))))

# pins are drawn 3 um across so that they show at this scale
for group, points in pins.items():
    for x, y in points:
        top.shapes(layers[group]).insert(box(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-color", "#ffffff")
view.clear_layers()
styles = [("outline", 0x808080, 1, False), ("cells", 0x406040, 0, False), ("memories", 0x3060c0, 0, False),
          ("fields", 0xffff00, 1, False), ("labels", 0xffffff, 1, True), ("other", 0xc0c0c0, 0, False)]
styles += [(group, color, 0, False) for group, color in pin_groups.items()]
for name, color, pattern, text_only in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 2 if name == "fields" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
height_px = int(width_px * (die[3] - die[1] + 8) / (die[2] - die[0] + 8))
view.save_image(out, width_px, height_px)
print(f"{len(cells)} cells, {len(memories)} memories, {len(field_boxes)} fields, "
      f"{sum(len(points) for points in pins.values())} pins drawn to {out}")
