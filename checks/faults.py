#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from design_files import read_text


def def_instances(text, pattern):
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    names = re.findall(r"^\s*- (\S+) (\S+)", section, flags=re.MULTILINE)
    return [(name, master) for name, master in names if re.match(pattern, name.replace("\\", ""))]


def move_pin(text, instance, pin, member):
    """Takes a pin off its net and puts it on the net that holds another member."""
    own = f"( {instance} {pin} )"
    if text.count(own) != 1 or text.count(member) != 1:
        raise ValueError(f"{own} or {member} is not on exactly one net")
    text = re.sub(r" ?" + re.escape(own), "", text, count=1)
    return text.replace(member, f"{member} {own}", 1)


def flip_macro(text, _):
    name, master = def_instances(text, r"^u_.*u_ram$")[0]
    line = re.search(rf"^\s*- {re.escape(name)} {master} .*?\) (F?[NSEW]) ;", text, flags=re.MULTILINE)
    flipped = {"FN": "N", "N": "FN", "FS": "S", "S": "FS"}[line.group(1)]
    print(f"{name}: {line.group(1)} turned to {flipped}")
    return text[:line.start(1)] + flipped + text[line.end(1):]


def bare_stage(text, pattern):
    # the layout's split inverters carry their register's name, so only flip-flops are taken
    registers = [(name, master) for name, master in def_instances(text, pattern) if master.startswith(("DFF", "SDF"))]
    if not registers:
        raise ValueError(f"no register matches {pattern}")
    for name, _ in registers:
        text = move_pin(text, name, "D", f"( {name} QN )")
    print(f"{len(registers)} registers of {pattern} fed from their own outputs")
    return text


def clock_bypass(text, pattern):
    registers = def_instances(text, pattern)
    if not registers:
        raise ValueError(f"no register matches {pattern}")
    for name, _ in registers:
        text = move_pin(text, name, "CLK", "( PIN clk )")
    print(f"{len(registers)} registers of {pattern} clocked straight from the clk port")
    return text


def scan_enable(text, _):
    match = re.search(r"^\s*SDFH\w+ (\\\S+|\S+)\s*\(.*?\.SE\(([^)]*)\)", text, flags=re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError("no scan flip-flop with SE found")
    print(f"{match.group(1)}: SE taken from {match.group(2).strip()} to 1'b0")
    return text[:match.start(2)] + "1'b0" + text[match.end(2):]


def moved_pin(text, pattern):
    """Moves a pin of an abstract by ten tracks along its edge."""
    block = re.search(rf"^  PIN {re.escape(pattern)}$.*?^  END {re.escape(pattern)}$", text, flags=re.MULTILINE | re.DOTALL)
    if not block:
        raise ValueError(f"no pin {pattern} in the abstract")
    layer = re.search(r"LAYER (\S+) ;", block.group(0)).group(1)
    step = (0, 0.48) if layer == "M4" else (0.48, 0)

    def move(match):
        left, bottom, right, top = (float(value) for value in match.group(1).split())
        return f"RECT {left + step[0]:g} {bottom + step[1]:g} {right + step[0]:g} {top + step[1]:g} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, block.group(0))
    print(f"pin {pattern} moved by {step[0]:g}, {step[1]:g} um")
    return text[:block.start()] + moved + text[block.end():]


def slower_arc(text, pattern):
    """Adds 10 ps to the late clock-to-output delays of one pin of a timing model."""
    start = text.find(f'pin("{pattern}")')
    if start < 0:
        raise ValueError(f"no pin {pattern} in the timing model")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    groups = re.split(r"(?=\n      timing\(\) \{)", text[start:end])
    changed = 0
    for index, group in enumerate(groups):
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
            groups[index] = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                                   lambda match: match.group(1) + re.sub(r"-?\d+(?:\.\d+)?",
                                   lambda value: f"{float(value.group(0)) + 10:g}", match.group(2)) + match.group(3),
                                   group, flags=re.DOTALL)
            changed += 1
    if not changed:
        raise ValueError(f"pin {pattern} has no late clock-to-output arc")
    print(f"{changed} late arcs of {pattern} made 10 ps slower")
    return text[:start] + "".join(groups) + text[end:]


def swapped_pins(text, pattern):
    """Swaps the entries of two neighbouring pins in a pin order, the first named by the pattern."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines[:-1]):
        fields = line.split()
        if not line.startswith("#") and fields and fields[-1] == pattern:
            lines[index], lines[index + 1] = lines[index + 1], lines[index]
            print(f"{pattern} swapped with {lines[index].split()[-1]}")
            return "".join(lines)
    raise ValueError(f"no pin {pattern} in the pin order")


def drop_spare(text, pattern):
    """Removes the first spare cell that the pattern names, from the components and the nets."""
    name_pattern = re.escape(pattern).replace(r"\*", r"\S*")
    found = re.search(r"^\s*-\s+(" + name_pattern + r")\s+\S+[^;\n]*;[ \t]*$", text, re.M)
    if not found:
        raise ValueError(f"no component {pattern}")
    name = found.group(1)
    text = text[:found.start()] + text[found.end() + 1:]
    text = re.sub(r"^(COMPONENTS\s+)(\d+)", lambda match: match.group(1) + str(int(match.group(2)) - 1), text, count=1,
                  flags=re.M)
    text = re.sub(r"\(\s*" + re.escape(name) + r"\s+\w+\s*\)", "", text)
    print(f"{name} removed")
    return text


DAMAGES = {"flip-macro": flip_macro, "bare-stage": bare_stage, "clock-bypass": clock_bypass, "scan-enable": scan_enable,
           "moved-pin": moved_pin, "slower-arc": slower_arc, "swapped-pins": swapped_pins, "drop-spare": drop_spare}


def main():
    parser = argparse.ArgumentParser(description="damaged copies of layouts and netlists for the fault runs")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pattern", default="")
    args = parser.parse_args()
    try:
        text = DAMAGES[args.damage](read_text(args.source), args.pattern)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"{args.damage} on {args.source}: {error}")
        return 1
    pathlib.Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
