#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from design_files import Connectivity, def_sections

ISLAND = re.compile(r"^(spare_c\d+_r\d+(?:_\d+)?)_(\w+?)_(\d+)$")
OTHER = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def settings_mix(path):
    text = open(path).read()
    found = re.search(r"^set spare_island \{(.*?)\}", text, re.S | re.M)
    tie = re.search(r"^set spare_tie (\S+)", text, re.M)
    loads = re.search(r"^set spare_tie_loads (\d+)", text, re.M)
    if not found or not tie or not loads:
        raise ValueError(f"{path} gives no spare island, tie or tie loads")
    return collections.Counter(found.group(1).split()), tie.group(1), int(loads.group(1))


def main():
    parser = argparse.ArgumentParser(description="spare islands of a layout: mix, free pins and reach")
    parser.add_argument("design", help="DEF of the layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a cell to an island, um")
    parser.add_argument("--used", action="store_true", help="a change may use spares, so they need not be free")
    parser.add_argument("--list", help="writes each island's middle and cells, for the chip's ECO team")
    args = parser.parse_args()

    problems = []
    try:
        mix, tie_master, tie_loads = settings_mix(args.settings)
        header, sections, _ = def_sections(args.design)
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL")
        return 1
    unit = int(header["UNITS DISTANCE MICRONS"].split()[-1])
    connectivity = Connectivity.from_def(sections)

    places = {}
    status = {}
    for entry in sections["COMPONENTS"]:
        name = entry[0].replace("\\", "")
        if "(" in entry:
            at = entry.index("(")
            places[name] = (int(entry[at + 1]) / unit, int(entry[at + 2]) / unit)
            status[name] = entry[at - 1]

    # islands and their mix
    islands = collections.defaultdict(list)
    for name, master in connectivity.masters.items():
        match = ISLAND.match(name)
        if match:
            islands[match.group(1)].append(name)
    if not islands:
        problems.append("no spare island")
    for island, members in sorted(islands.items()):
        masters = collections.Counter(connectivity.masters[name] for name in members)
        masters.pop(tie_master, None)
        if masters != mix:
            problems.append(f"{island}: mix differs, lacks {dict(mix - masters)}, has more {dict(masters - mix)}")
        for name in members:
            if status.get(name) != "FIXED":
                problems.append(f"{name} is {status.get(name, 'unplaced')}, not fixed")

    # free spares: gate outputs open, inputs and flip-flop D on the island's ties
    if not args.used:
        by_pin = collections.defaultdict(dict)
        for (inst, pin), net in connectivity.net_of.items():
            if inst.startswith("spare_"):
                by_pin[inst][pin] = net
        for island, members in sorted(islands.items()):
            for name in members:
                master = connectivity.masters[name]
                pins = by_pin.get(name, {})
                if master == tie_master:
                    net = next(iter(pins.values()), None)
                    count = len(connectivity.members.get(net, [])) - 1 if net else 0
                    if count < 1 or count > tie_loads:
                        problems.append(f"{name} holds {count} inputs, not 1 to {tie_loads}")
                    continue
                if master.startswith("SDF"):
                    tied = ["D"]
                    outputs = []
                else:
                    tied = [pin for pin in pins if pin != "Y"]
                    outputs = ["Y"]
                for pin in tied:
                    net = pins.get(pin)
                    if net is None or not re.match(re.escape(island) + r"_low_\d+$", net):
                        problems.append(f"{name}/{pin} is on {net}, not on a tie of {island}")
                for pin in outputs:
                    if pin in pins:
                        problems.append(f"{name}/{pin} drives {pins[pin]}, so the spare is not free")

    # reach: every standard cell's distance to the nearest island
    centres = {}
    for island, members in islands.items():
        xs = [places[name][0] for name in members if name in places]
        ys = [places[name][1] for name in members if name in places]
        if xs:
            centres[island] = (sum(xs) / len(xs), sum(ys) / len(ys))
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# spare islands of {args.design}: island, middle x and y in um, cells (name master)\n")
            for island in sorted(centres):
                cells = " ".join(f"{name} {connectivity.masters[name]}" for name in sorted(islands[island]))
                out.write(f"{island} {centres[island][0]:.3f} {centres[island][1]:.3f} {cells}\n")
    distances = []
    by_unit = collections.defaultdict(float)
    for name, master in connectivity.masters.items():
        if name not in places or name.startswith("spare_") or OTHER.match(master) or master.startswith("fakeram"):
            continue
        if not centres:
            break
        x, y = places[name]
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        distances.append((nearest, name))
        unit_name = name.split(".")[0] if name.startswith("u_") else "other"
        by_unit[unit_name] = max(by_unit[unit_name], nearest)
    if distances:
        distances.sort()
        farthest, far_name = distances[-1]
        beyond = sum(1 for distance, _ in distances if distance > args.reach)
        middle = distances[len(distances) // 2][0]
        print(f"{len(islands)} islands, {sum(len(m) for m in islands.values())} cells; "
              f"{len(distances)} standard cells, median {middle:.1f} um from an island, farthest {farthest:.1f} um "
              f"({far_name}), {beyond} beyond {args.reach:.1f} um")
        for unit_name, distance in sorted(by_unit.items()):
            print(f"  {unit_name}: farthest {distance:.1f} um")
        if farthest > args.reach:
            problems.append(f"{far_name} lies {farthest:.1f} um from the nearest island, over {args.reach:.1f} um")

    for problem in problems[:20]:
        print(problem)
    if len(problems) > 20:
        print(f"... {len(problems) - 20} more")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
