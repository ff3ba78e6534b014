#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import re
import sys

UNITS = [
    ("spares", re.compile(r"spare_")),
    ("hold buffers", re.compile(r"(hold\d+|eco_hold|eco_scan_hold)")),
    ("clock tree", re.compile(r"(clkbuf_|clkload|memory_clock_buffer_)")),
    ("SAD columns", re.compile(r"u_search\.g_column\[")),
    ("compare", re.compile(r"u_search\.u_compare\.")),
    ("search", re.compile(r"u_search\.")),
    ("tile buffer", re.compile(r"u_tile_buffer\.")),
    ("luma window", re.compile(r"u_luma_window\.")),
    ("detect", re.compile(r"u_detect\.")),
    ("gain", re.compile(r"u_gain\.")),
    ("blend", re.compile(r"u_blend\.")),
    ("accumulator window", re.compile(r"u_acc_window\.")),
    ("configuration", re.compile(r"u_config\.")),
    ("stream out", re.compile(r"u_stream_out\.")),
]
ORDER = [name for name, _ in UNITS] + ["top and ports"]
# cells of these kinds keep their own row and pass no unit on
SERVICE = ("spares", "hold buffers", "clock tree")
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def output_pins(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    drivers = {}
    loads = collections.defaultdict(list)
    pins = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        nets = []
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            output = pin in outputs.get(cell, ()) or re.match(r"rd_out", pin)
            nets.append((net, bool(output)))
            if output:
                drivers[net] = name
            else:
                loads[net].append(name)
        pins[name] = nets
    return pins, drivers, loads


def assign_by_connection(names, pins, drivers, loads):
    """A cell without a unit name joins the unit of the nearest named cell that its outputs reach,
    else of the nearest named cell that drives it."""
    units = {name: unit_of(name) for name in names}
    pending = [name for name in names if units[name] is None]
    for step in ("fan-in", "fan-out"):
        frontier = [name for name in names if units[name] not in (None, *SERVICE)]
        level = {name: units[name] for name in frontier}
        while frontier:
            following = []
            for name in frontier:
                for net, output in pins.get(name, ()):
                    if step == "fan-in":
                        # walk against the signal: the driver of each input net takes this unit
                        if output:
                            continue
                        neighbours = [drivers[net]] if net in drivers else []
                    else:
                        if not output:
                            continue
                        neighbours = loads.get(net, [])
                    for other in neighbours:
                        if other in units and units[other] is None:
                            units[other] = level[name]
                            level[other] = level[name]
                            following.append(other)
            frontier = following
    for name in pending:
        if units[name] is None:
            units[name] = "top and ports"
    return units


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run summed by unit")
    parser.add_argument("run", help="folder of the sign-off run (report.json, power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files (globs)")
    parser.add_argument("--json", help="write the table here too")
    args = parser.parse_args()

    lefs = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lefs:
        print("no LEF files")
        return 1
    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    rows = []
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"unexpected columns in instances.tsv: {header}")
            return 1
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"instances.tsv line {number} is not read: {line!r}")
                return 1
            rows.append((fields[0], fields[1], *map(float, fields[2:])))

    pins, drivers, loads = read_netlist(args.netlist, output_pins(lefs))
    names = [row[0] for row in rows if not FILL.match(row[1])]
    missing = [name for name in names if name not in pins]
    if missing:
        print(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
        return 1
    units = assign_by_connection(names, pins, drivers, loads)

    sums = collections.OrderedDict((unit, [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for unit in ORDER)
    macro_mw = {}
    for name, cell, internal, switching, leakage, total in rows:
        if FILL.match(cell):
            continue
        entry = sums[units[name]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
        if cell.startswith("fakeram"):
            entry[5] += total * 1e3
            macro_mw[cell] = macro_mw.get(cell, 0) + 1
    table_mw = sum(entry[4] for entry in sums.values())
    given = figures["power_mw"] - table_mw
    sums["memories, given power"] = [sum(macro_mw.values()), 0.0, 0.0, 0.0, given, given]

    print(f"{'unit':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'memories':>9s}")
    for unit, (count, internal, switching, leakage, total, memory) in sums.items():
        print(f"{unit:24s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:9.3f} {memory:9.3f}")
    print(f"{'sum':24s} {sum(e[0] for e in sums.values()):7d} {'':9s} {'':9s} {'':8s} {sum(e[4] for e in sums.values()):9.3f}")
    print()
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            print(f"sign-off report has no {key}")
            return 1
        print(f"{key:24s} {figures[key]:9.3f}")
    if args.json:
        json.dump({"units": sums, "figures": {key: figures[key] for key in figures if key.endswith("_mw")},
                   "given_macro_mw": given}, open(args.json, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
