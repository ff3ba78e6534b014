#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

from design_files import def_sections, read_text, scan_chains_of_def

# memory_counts of the settings: accumulator windows, tile buffers, luma windows
MACRO_MASTERS = ["fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x128"]
PIN_EDGES = [
    (re.compile(r"^(tile_in_|luma_in_|acc_in_)"), "west"),
    (re.compile(r"^(pix_out_|wb_out_)"), "east"),
    (re.compile(r"^(clk|rst_n|scan_)"), "south"),
]
SETTINGS_NAMES = ["utilization", "aspect", "channel", "signal_layers", "clock_layers", "pin_layer_horizontal",
                  "pin_layer_vertical", "scan_chains", "memories", "memory_counts", "tile_buffer_edge"]
SETTINGS_SCRIPT = """
foreach {name value} {RESULTS_DIR . REPORTS_DIR . SDC_FILE none.sdc} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [lindex $argv 0]
foreach name [lrange $argv 1 end] {
  if {[info exists $name]} { puts "SETTING $name [list [set $name]]" } else { puts "SETTING $name" }
}
"""


def read_settings(path, platform):
    environment = dict(os.environ, PLATFORM_DIR=platform)
    result = subprocess.run(["tclsh", "/dev/stdin", path, *SETTINGS_NAMES], input=SETTINGS_SCRIPT,
                            capture_output=True, text=True, timeout=120, env=environment)
    if result.returncode != 0:
        raise ValueError(f"{path} could not be read: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        words = line.split(" ", 2)
        if words[0] == "SETTING" and len(words) == 3:
            value = words[2]
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[words[1]] = value
    return settings


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


def lef_macros(paths):
    """Size and signal pin boxes of every LEF macro, in um."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.MULTILINE | re.DOTALL):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.MULTILINE | re.DOTALL):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            macros[name] = (float(size.group(1)), float(size.group(2)), pins) if size else None
    return macros


def lef_via_layers(path):
    layers = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", read_text(path), flags=re.MULTILINE | re.DOTALL):
        layers[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(0)))
    return layers


def orient_box(box, width, height, orient):
    """A box of a master in the frame of its instance, whose lower left corner is the origin."""
    x1, y1, x2, y2 = box
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    corners = [transforms[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def placement(entry):
    for index, word in enumerate(entry):
        if word in ("PLACED", "FIXED", "COVER") and entry[index + 1] == "(":
            return int(entry[index + 2]), int(entry[index + 3]), entry[index + 5]
    return None


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--aspect", type=float, default=1.6, help="die height over width")
    parser.add_argument("--aspect-tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--utilization", type=float, default=66.0, help="starting utilization in percent")
    parser.add_argument("--channel", type=float, default=6.0, help="um between facing macro pin edges")
    parser.add_argument("--top-layer", default="M7", help="highest signal routing layer")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fields", help="cell density of each field from the placement (3_place_fields.txt)")
    parser.add_argument("--field-limit", type=float, default=70.0, help="highest cell density of a field, percent")
    args = parser.parse_args()

    problems = []

    def fail(message):
        problems.append(message)

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    try:
        settings = read_settings(args.settings, platform)
        header, sections, text = def_sections(args.def_file)
        tech_lef = os.path.join(platform, "lef/asap7_tech_1x_201209.lef")
        cell_lefs = [os.path.join(platform, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        macro_lefs = [os.path.join(platform, f"lef/{name}.lef") for name in MACRO_MASTERS]
        macro_counts = dict(zip(MACRO_MASTERS, (int(count) for count in settings["memory_counts"].split())))
        west_pins = {"fakeram7_256x256"} if settings.get("tile_buffer_edge") == "east" else set()
        masters = lef_macros(cell_lefs + macro_lefs)
        via_layers = lef_via_layers(tech_lef)
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"cannot read the inputs: {error}")
        print("FAIL")
        return 1
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            fail(f"{args.def_file} has no {name} section")
    if problems:
        for problem in problems:
            print(problem)
        print("FAIL")
        return 1

    scale = float(header["UNITS DISTANCE MICRONS"].split()[-1])
    numbers = [float(value) / scale for value in re.findall(r"-?\d+", header["DIEAREA"])]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # outline
    aspect = die_height / die_width
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f} (target {args.aspect:g}, "
          f"within {args.aspect_tolerance:g}%)")
    if abs(aspect / args.aspect - 1) * 100 > args.aspect_tolerance:
        fail(f"die aspect {aspect:.4f} is not {args.aspect:g} within {args.aspect_tolerance:g}%")
    if settings.get("aspect") is None or abs(float(settings["aspect"]) - args.aspect) > 1e-9:
        fail(f"settings give aspect {settings.get('aspect')}, not {args.aspect:g}")

    # utilization
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.MULTILINE)
    tap_cell = masters.get("TAPCELL_ASAP7_75t_R")
    if not rows or tap_cell is None:
        fail("no rows in the DEF, or no tap cell in the LEFs")
        core = die
    else:
        height = tap_cell[1] * scale
        core = (min(int(r[0]) for r in rows) / scale, min(int(r[1]) for r in rows) / scale,
                max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / scale,
                max(int(r[1]) + height for r in rows) / scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    instances = []
    macros = []
    unknown = set()
    for entry in sections["COMPONENTS"]:
        name, master = entry[0], entry[1]
        where = placement(entry)
        if master not in masters or masters[master] is None:
            unknown.add(master)
            continue
        width, height, pins = masters[master]
        if where is None:
            fail(f"{name} is not placed")
            continue
        x, y, orient = where[0] / scale, where[1] / scale, where[2]
        box = (x, y) + tuple(a + b for a, b in zip((x, y), orient_box((0, 0, width, height), width, height, orient)[2:]))
        if master in macro_counts:
            macro_area += width * height
            macros.append((name, master, orient, box, [orient_box(pin, width, height, orient) for pin in pins]))
        else:
            if not re.match(r"^(FILLER|DECAP)", master):
                cell_area += width * height
            instances.append((name, master, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if unknown:
        fail(f"masters missing from the LEFs: {', '.join(sorted(unknown)[:5])}")
    start = float(settings.get("utilization", "nan")) * 100
    placed = 100 * (cell_area + macro_area) / core_area
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2; "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"utilization at placement {placed:.1f}% against the floorplan start of {start:.1f}% "
          f"(settings), {placed - start:+.1f} points")
    if abs(start - args.utilization) > 1e-6:
        fail(f"settings start the floorplan at {start:.1f}%, not {args.utilization:g}%")

    # macros
    counts = collections.Counter(master for _, master, _, _, _ in macros)
    print(f"{'macro':<44} {'master':<18} {'orient':<6} {'x':>8} {'y':>8} {'pins':>5}")
    pin_sides = {}
    for name, master, orient, box, pins in sorted(macros, key=lambda item: item[0]):
        width = box[2] - box[0]
        wanted = "west" if master in west_pins else "east"
        if pins and all(pin[2] >= width - 1.0 for pin in pins):
            side = "east"
        elif pins and all(pin[0] <= 1.0 for pin in pins):
            side = "west"
        else:
            side = "WRONG"
        pin_sides[name] = side
        print(f"{name:<44} {master:<18} {orient:<6} {box[0]:>8.3f} {box[1]:>8.3f} {side:>5}")
        if side != wanted:
            fail(f"{name} ({orient}) does not have its pins on its {wanted} edge")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"{name} is not inside the die")
    for master, count in macro_counts.items():
        if counts[master] != count:
            fail(f"{counts[master]} instances of {master}, expected {count}")

    # channels
    blockages = []
    for entry in sections.get("BLOCKAGES", []):
        if entry[0] == "PLACEMENT":
            values = [int(value) / scale for value in re.findall(r"-?\d+", " ".join(entry[entry.index("RECT"):]))]
            blockages.append(tuple(values[:4]))
    # A pin edge that faces another memory across less than two channels faces it over a channel,
    # which must be blocked and empty. Across a wider gap the field between gives the pins room.
    channels = 0
    for name, _, _, box, _ in macros:
        if pin_sides.get(name) == "west":
            facing = [(box[0] - other[3][2], other) for other in macros
                      if other[3][2] <= box[0] + 1e-6 and min(box[3], other[3][3]) - max(box[1], other[3][1]) > 0]
        else:
            facing = [(other[3][0] - box[2], other) for other in macros
                      if other[3][0] >= box[2] - 1e-6 and min(box[3], other[3][3]) - max(box[1], other[3][1]) > 0]
        if not facing:
            continue
        nearest = min(gap for gap, _ in facing)
        for gap, other in facing:
            if gap > nearest + 0.01:
                continue
            low, high = max(box[1], other[3][1]), min(box[3], other[3][3])
            if gap >= 2 * args.channel:
                print(f"pins of {name} face {other[0]} across {gap:.3f} um, a field")
                continue
            if pin_sides.get(name) == "west":
                region = (max(other[3][2], box[0] - args.channel), low, box[0], high)
            else:
                region = (box[2], low, min(other[3][0], box[2] + args.channel), high)
            inside = [cell for cell in instances
                      if region[0] < cell[2] < region[2] and region[1] < cell[3] < region[3]]
            covered = any(b[0] <= region[0] + 1e-6 and b[2] >= region[2] - 1e-6 and b[1] <= region[1] + 1e-6
                          and b[3] >= region[3] - 1e-6 for b in blockages)
            channels += 1
            print(f"channel {name} to {other[0]}: {gap:.3f} um over {high - low:.1f} um, "
                  f"{len(inside)} cell centres inside, {'under a placement blockage' if covered else 'no blockage'}")
            if gap < args.channel - 1e-6:
                fail(f"channel from {name} to {other[0]} is {gap:.3f} um, under {args.channel:g} um")
            if inside:
                fail(f"{len(inside)} cells in the channel east of {name}, such as {inside[0][0]}")
    if not channels:
        fail("no macro faces another, so no channel was found")

    # cell density of each field at placement
    if args.fields:
        try:
            lines = read_text(args.fields).splitlines()
        except OSError as error:
            lines = []
            fail(f"no field report: {error}")
        fields = 0
        for line in lines[1:]:
            match = re.match(r"^(.+?)\s+(-?[\d.]+\s+){5}\d+\s+([\d.]+)%$", line.strip())
            if not match:
                fail(f"field report line not understood: {line.strip()}")
                continue
            fields += 1
            density = float(match.group(3))
            print(f"field {match.group(1)}: {density:.1f}% of its area in cells (limit {args.field_limit:g}%)")
            if density > args.field_limit:
                fail(f"field {match.group(1)} is {density:.1f}% full, over {args.field_limit:g}%")
        if lines and not fields:
            fail(f"no field in {args.fields}")
    if settings.get("channel") is None or float(settings["channel"]) < args.channel:
        fail(f"settings give a channel of {settings.get('channel')} um")

    # pins
    pin_edges = collections.defaultdict(collections.Counter)
    pin_layers = set()
    for entry in sections["PINS"]:
        name = entry[0]
        if "POWER" in entry or "GROUND" in entry:
            continue
        where = placement(entry)
        rects = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(entry))
        if where is None or not rects:
            fail(f"pin {name} is not placed")
            continue
        layer, *corners = rects[0]
        pin_layers.add(layer)
        x1, y1, x2, y2 = (int(value) for value in corners)
        box = orient_box((x1, y1, x2, y2), 0, 0, where[2])
        box = ((where[0] + box[0]) / scale, (where[1] + box[1]) / scale,
               (where[0] + box[2]) / scale, (where[1] + box[3]) / scale)
        edge = ("west" if box[0] <= die[0] + 1e-3 else "east" if box[2] >= die[2] - 1e-3
                else "south" if box[1] <= die[1] + 1e-3 else "north" if box[3] >= die[3] - 1e-3 else "inside")
        wanted = next((side for pattern, side in PIN_EDGES if pattern.match(name)), None)
        group = re.sub(r"\[\d+\]$", "", name)
        pin_edges[group][edge] += 1
        if wanted is None:
            fail(f"pin {name} has no edge in the specification")
        elif edge != wanted:
            fail(f"pin {name} is on the {edge} edge, not the {wanted}")
    for group in sorted(pin_edges):
        print(f"pins {group}: " + ", ".join(f"{count} {edge}" for edge, count in sorted(pin_edges[group].items())))

    # routing layers
    top = layer_number(args.top_layer)
    for name in ("signal_layers", "clock_layers"):
        layers = settings.get(name, "").split()
        if len(layers) != 2 or layer_number(layers[1]) > top:
            fail(f"settings give {name} {settings.get(name)}, above {args.top_layer} or unreadable")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if layer_number(settings.get(name, "")) > top:
            fail(f"settings put pins on {settings.get(name)}")
    for layer in pin_layers:
        if layer_number(layer) > top:
            fail(f"pins on {layer}")
    def_vias = {entry[0]: set(re.findall(r"\b(M\d+|Pad)\b", " ".join(entry))) for entry in sections.get("VIAS", [])}
    used = collections.Counter()
    routed = 0
    for entry in sections["NETS"]:
        if "ROUTED" not in entry:
            continue
        routed += 1
        for word in entry[entry.index("ROUTED"):]:
            if re.match(r"^(M\d+|Pad)$", word):
                used[word] += 1
            elif word in def_vias or word in via_layers:
                for layer in def_vias.get(word, via_layers.get(word, set())):
                    if re.match(r"^(M\d+|Pad)$", layer):
                        used[layer] += 1
    if routed:
        print(f"signal routing of {routed} nets on " + ", ".join(sorted(used, key=layer_number)))
        for layer in used:
            if layer_number(layer) > top:
                fail(f"signal nets routed on {layer}")
    else:
        print("no signal routing in the DEF, so only the settings' layers are checked")

    # scan chains
    try:
        chains, source = scan_chains_of_def(sections, args.chains)
    except ValueError as error:
        chains, source = [], None
        fail(str(error))
    if chains:
        lengths = [len(chain["flops"]) for chain in chains]
        print(f"{len(chains)} scan chains from {source}, {min(lengths)} to {max(lengths)} flip-flops, "
              f"{sum(lengths)} in all")
        if len(chains) != args.chains:
            fail(f"{len(chains)} scan chains, expected {args.chains}")
        if max(lengths) - min(lengths) > 1:
            fail(f"scan chains differ by {max(lengths) - min(lengths)} flip-flops")
    if str(settings.get("scan_chains")) != str(args.chains):
        fail(f"settings give {settings.get('scan_chains')} scan chains")

    for problem in problems[:30]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
