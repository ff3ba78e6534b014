#!/usr/bin/env python3
"""Writes the pin order of a placed block from its DEF: edge, layer and position of every pin."""
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        if not place or not layer:
            sys.exit(f"pin {name.group(1)} has no place or layer")
        pins.append((name.group(1), layer.group(1), int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py BLOCK.def OUT.txt")
    units, die, pins = read_pins(sys.argv[1])
    rows = []
    for name, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name, layer, x, y))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(sys.argv[2], "w") as out:
        out.write("# edge layer x_um y_um pin, along each edge from south to north or west to east\n")
        for edge, _, name, layer, x, y in rows:
            out.write(f"{edge} {layer} {x / units:.3f} {y / units:.3f} {name}\n")
    print(f"{len(rows)} pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
