import re
import sys

# the chip grid lands on every M9 strap once per bump row, at the middle of the row
BUMP_PITCH = 43.2
STRAP_LAYER = "M9"
MIN_STRAP_WIDTH = 1.0


def read_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    units = 1000.0
    net = None
    section = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not section:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(
                rf"\b{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                line,
            )
            if not wire or net not in straps:
                continue
            width, x0, y0, x1, y1 = wire.groups()
            if int(width) / units < MIN_STRAP_WIDTH or x1 not in ("*", x0):
                continue
            straps[net].append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps


def feed_points(straps):
    points = {}
    for net, wires in straps.items():
        if not wires:
            raise SystemExit(f"no {STRAP_LAYER} straps of {net}")
        bottom = min(min(y0, y1) for _, y0, y1 in wires)
        top = max(max(y0, y1) for _, y0, y1 in wires)
        rows = []
        y = bottom + BUMP_PITCH / 2
        while y < top:
            rows.append(round(y, 3))
            y += BUMP_PITCH
        points[net] = [
            [(round(x, 3), row) for x, y0, y1 in sorted(set(wires)) if min(y0, y1) <= row <= max(y0, y1)]
            for row in rows
        ]
    return points


def toml_block(points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for row in points[net]:
            lines.append("  " + ", ".join(f'["{STRAP_LAYER}", {x}, {y}]' for x, y in row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    def_path, config = sys.argv[1:3]
    points = feed_points(read_straps(def_path))
    block = toml_block(points)
    with open(config) as handle:
        text = handle.read()
    pattern = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)
    if not pattern.search(text):
        raise SystemExit(f"no sources.VDD and sources.VSS arrays in {config}")
    text = pattern.sub(lambda _: block, text, count=1)
    with open(config, "w") as handle:
        handle.write(text)
    count = sum(len(row) for rows in points.values() for row in rows)
    print(f"{config}: {count} feed points from {def_path}")


if __name__ == "__main__":
    main()
