#!/usr/bin/env python3
import argparse
import re
import sys


def lef_abstract(path):
    """Outline and pins of a block's LEF: size, origin, class and each pin's direction, use and shapes."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin.splitlines() if line.strip()]
        pins[name] = lines
    if not pins:
        raise ValueError(f"no pins in {path}")
    return outline, pins


def pin_order(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines:
        raise ValueError(f"no pins in {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="a grade's abstract and pin order against those of the release")
    parser.add_argument("--lef", required=True, help="the grade's LEF")
    parser.add_argument("--pins", required=True, help="the grade's pin order")
    parser.add_argument("--release-lef", required=True)
    parser.add_argument("--release-pins", required=True)
    args = parser.parse_args()

    problems = []
    try:
        outline, pins = lef_abstract(args.lef)
        release_outline, release_pins = lef_abstract(args.release_lef)
        order = pin_order(args.pins)
        release_order = pin_order(args.release_pins)
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL")
        return 1

    for key, value in release_outline.items():
        if outline[key] != value:
            problems.append(f"{key} differs: {outline[key]} against {value}")
    for name in sorted(set(pins) | set(release_pins)):
        if name not in pins:
            problems.append(f"pin {name} is missing")
        elif name not in release_pins:
            problems.append(f"pin {name} is not in the release")
        elif pins[name] != release_pins[name]:
            problems.append(f"pin {name} differs: {' / '.join(pins[name])} against {' / '.join(release_pins[name])}")
    if len(order) != len(release_order):
        problems.append(f"{len(order)} pins in the order against {len(release_order)}")
    for index, (line, release_line) in enumerate(zip(order, release_order)):
        if line != release_line:
            problems.append(f"pin order differs at entry {index + 1}: {' '.join(line)} against {' '.join(release_line)}")
            break

    print(f"{args.lef}: {len(pins)} pins, size {outline['SIZE']}; {args.pins}: {len(order)} pins")
    print(f"against {args.release_lef} and {args.release_pins}")
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
