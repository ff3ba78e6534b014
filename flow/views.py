#!/usr/bin/env python3
import argparse
import re
import sys

COVERED_LAYERS = [f"M{number}" for number in range(1, 8)]
STRAP_LAYERS = ["M8", "M9"]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def read_rects(lines):
    shapes = {}
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            shapes[layer].append(tuple(float(word) for word in words[1:5]))
    return shapes


def read_abstract(text):
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not size or not obstruction:
        raise ValueError("the abstract has no SIZE or no OBS section")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", read_rects(match.group(2).splitlines()))
    width, height = float(size.group(1)), float(size.group(2))
    return width, height, pins, read_rects(obstruction.group(1).splitlines()), obstruction.span()


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def write_lef(args):
    text = open(args.raw).read()
    width, height, pins, raw_obstruction, span = read_abstract(text)

    supply = {}
    for name, (use, shapes) in pins.items():
        for layer, rects in shapes.items():
            if use in ("POWER", "GROUND"):
                supply.setdefault(layer, []).extend(rects)
            elif layer not in COVERED_LAYERS:
                raise ValueError(f"pin {name} lies on {layer}, outside the signal layers")

    # whole die on the signal layers
    lines = ["  OBS"]
    for layer in COVERED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT 0 0 {number(width)} {number(height)} ;")

    # The abstract merges the M9 straps and the gaps between them into one block. The straps are the
    # supply pins, so only strap metal that no supply pin overlaps stays an obstruction.
    for layer in STRAP_LAYERS:
        rects = [rect for rect in raw_obstruction.get(layer, [])
                 if not any(overlap(rect, pin) for pin in supply.get(layer, []))]
        if rects:
            lines.append(f"    LAYER {layer} ;")
            lines.extend("      RECT " + " ".join(number(value) for value in rect) + " ;" for rect in rects)
    lines.append("  END")

    body = text[:span[0]] + "\n" + "\n".join(lines) + "\n" + text[span[1]:]
    body = re.sub(r"\A#[^\n]*\n", "", body)
    with open(args.out, "w") as out:
        out.write(f"# {args.header}\n{body}")
    kept = sum(1 for line in lines if line.strip().startswith("RECT"))
    print(f"{args.out}: {len(pins)} pins, {kept} obstruction rectangles on "
          + " ".join(line.split()[1] for line in lines if line.strip().startswith("LAYER")))


def write_liberty(args):
    text = open(args.raw).read()
    text = re.sub(r"\A/\*[^\n]*\*/\n", "", text)
    text = re.sub(r"\n  /\*[^\n]*\*/", "", text)
    if "sdf_cond" in text:
        note = "  /* Timing groups with sdf_cond \"1'b1\" hold the early times, the others the late ones. */\n"
        text = re.sub(r"\A(library \([^)]*\) \{\n)", lambda match: match.group(1) + note, text, count=1)
    arrival = float(open(args.arrival).read().split()[-1])
    comment = f"clk reaches the registers {arrival:.1f} ps after the clk pin, on average"
    text, count = re.subn(r'\n  comment : "[^"]*";', f'\n  comment : "{comment}";', text, count=1)
    if count != 1:
        raise ValueError(f"{args.raw} has no library comment")
    with open(args.out, "w") as out:
        out.write(f"/* {args.header} */\n{text}")
    print(f"{args.out}: {comment}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("raw")
    lef.add_argument("out")
    lef.add_argument("--header", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("raw")
    liberty.add_argument("out")
    liberty.add_argument("--arrival", required=True)
    liberty.add_argument("--header", required=True)
    args = parser.parse_args()
    try:
        {"lef": write_lef, "liberty": write_liberty}[args.command](args)
    except (OSError, ValueError) as error:
        sys.exit(f"views: {error}")


if __name__ == "__main__":
    main()
