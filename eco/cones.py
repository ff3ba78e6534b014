#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from design_files import Netlist  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.]+", text):
        return text
    if "{" in text or "}" in text:
        raise ValueError(f"name {text} holds a brace")
    return "{" + text + "}"


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
    return directions


class Design:
    """Drivers and registers of a flat netlist."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.alias = {}
        for statement in netlist.assigns:
            tokens = [token.lstrip("\\") for token in statement if token not in ("assign", "=", ";")]
            if len(tokens) == 2:
                self.alias[tokens[0]] = tokens[1]
        self.driver = {}
        for name, master in netlist.instances.items():
            if master not in directions:
                raise ValueError(f"no LEF for master {master} of {name}")
            for pin, net in self.bits(name):
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
        self.directions = directions

    def bits(self, name):
        # a bus pin of a macro is joined to a concatenation, most significant bit first
        for pin, net in self.netlist.connections[name].items():
            if net is None:
                continue
            if net.startswith("{"):
                members = [member for member in net.strip("{} ").split() if member != ","]
                for index, member in enumerate(reversed(members)):
                    yield f"{pin}[{index}]", member
            else:
                yield pin, net

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def inputs(self, name):
        master = self.netlist.instances[name]
        for pin, net in sorted(self.bits(name)):
            if self.directions[master].get(pin) == "input":
                yield pin, self.resolve(net)


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of added and changed registers, from the new synthesis")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="RTL name of a register or clock gate whose logic changed, * for any text")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", help="the same cones as JSON, for the mapping onto spare cells")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    new = Design(Netlist(args.netlist), directions)
    start = Netlist(args.start)
    start_names = set(start.instances)

    registers = sorted(name for name, master in new.netlist.instances.items() if REGISTER.match(master))
    gates = sorted(name for name, master in new.netlist.instances.items() if CLOCK_GATE.match(master))
    # A register whose type suffix changed, such as one that now resets to 1, keeps its place and
    # name in the start database and only takes its new next state.
    start_registers = {name.split("$")[0]: name for name, master in start.instances.items() if REGISTER.match(master)}
    renamed = {name: start_registers[name.split("$")[0]] for name in registers
               if name not in start_names and name.split("$")[0] in start_registers
               and start_registers[name.split("$")[0]] not in new.netlist.instances}
    added = [name for name in registers if name not in start_names and name not in renamed]
    added_gates = [name for name in gates if name not in start_names]
    changed = []
    for pattern in args.changed:
        # a bus names each of its bits, of which those in the start database change and the
        # others are added
        wildcard = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"(\$.*|\[.*)?")
        matches = [name for name in registers + gates if wildcard.fullmatch(name)]
        if not matches:
            print(f"no register or clock gate {pattern} in {args.netlist}")
            return 1
        kept = [name for name in matches if name in start_names or name in renamed]
        if not kept:
            print(f"changed register {pattern} is not in the start database")
            return 1
        changed += kept
    if not added and not changed:
        print("nothing added or changed")
        return 1

    cells = {}
    nets = {}

    def net_name(net):
        if net not in nets:
            nets[net] = f"{args.prefix}_net_{len(nets)}"
        return nets[net]

    def reference(net):
        net = new.resolve(net)
        if net in ("1'b0", "1'b1"):
            return {"const": int(net[-1])}
        if net in new.netlist.ports and new.netlist.ports[net] == "input":
            return {"port": net}
        if net not in new.driver:
            raise ValueError(f"net {net} has no driver")
        name, pin = new.driver[net]
        master = new.netlist.instances[name]
        if name in added or name in added_gates:
            return {"net": net_name(net)}
        if name in renamed:
            return {"inst": renamed[name], "pin": pin}
        if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
            if name not in start_names:
                raise ValueError(f"cone input {name} is not in the start database")
            return {"inst": name, "pin": pin}
        if name not in cells:
            cells[name] = None
            cells[name] = {"name": f"{args.prefix}_cell_{len(cells)}", "source": name, "master": master,
                           "pins": {}}
            for input_pin, input_net in new.inputs(name):
                cells[name]["pins"][input_pin] = reference(input_net)
        # a cell with two outputs, such as a full adder, may be reached through either
        cells[name]["pins"][pin] = {"net": net_name(net)}
        return {"net": net_name(net)}

    try:
        result_added = []
        for name in added:
            master = new.netlist.instances[name]
            pins = {}
            for pin, net in new.inputs(name):
                if pin in CLOCK_PINS:
                    driver = new.driver.get(net)
                    if driver is None and new.netlist.ports.get(net) == "input":
                        pins[pin] = {"root": net}
                    elif driver is None or not CLOCK_GATE.match(new.netlist.instances[driver[0]]):
                        print(f"clock of {name} does not come from a clock gate or a clock port")
                        return 1
                    else:
                        pins[pin] = {"gate": driver[0]}
                else:
                    pins[pin] = reference(net)
            for pin, net in new.netlist.connections[name].items():
                if net is not None and directions[master].get(pin) == "output":
                    pins[pin] = {"net": net_name(new.resolve(net))}
            result_added.append({"name": name, "master": master, "pins": pins})
        # a new clock gate takes its clock where a gate of the start database with the same clock
        # and the same name up to its first index takes it
        result_gates = []
        for name in added_gates:
            master = new.netlist.instances[name]
            pins = {}
            for pin, net in new.inputs(name):
                if pin in CLOCK_PINS:
                    stem = name.split("[")[0]
                    like = [gate for gate in gates if gate in start_names and gate.split("[")[0] == stem
                            and dict(new.inputs(gate)).get(pin) == net]
                    if not like:
                        print(f"no clock gate of the start database is like {name}")
                        return 1
                    pins[pin] = {"like": like}
                else:
                    pins[pin] = reference(net)
            for pin, net in new.netlist.connections[name].items():
                if net is not None and directions[master].get(pin) == "output":
                    pins[pin] = {"net": net_name(new.resolve(net))}
            result_gates.append({"name": name, "master": master, "pins": pins})
        # A changed clock gate keeps its clock and scan enable, and takes a new enable.
        result_changed = []
        for name in changed:
            for pin, net in new.inputs(name):
                if pin in CLOCK_PINS:
                    continue
                if CLOCK_GATE.match(new.netlist.instances[name]) and pin != "ENA":
                    continue
                result_changed.append({"name": renamed.get(name, name), "pin": pin, "ref": reference(net)})
    except ValueError as error:
        print(error)
        return 1

    # every new net has a driver among the new cells
    outputs = set()
    inputs = set()
    for entry in result_added + result_gates + list(cells.values()):
        master_pins = directions[entry["master"]]
        for pin, ref in entry["pins"].items():
            if "net" in ref:
                (outputs if master_pins.get(pin) == "output" else inputs).add(ref["net"])
    for change in result_changed:
        if "net" in change["ref"]:
            inputs.add(change["ref"]["net"])
    undriven = sorted(inputs - outputs)
    if undriven:
        print(f"{len(undriven)} new nets have no driver, such as {undriven[0]}")
        return 1

    lines = [f"# generated by eco/cones.py from {args.netlist} against {args.start}, not edited by hand"]
    outputs = [("eco_added", result_added), ("eco_changed", result_changed), ("eco_cells", list(cells.values()))]
    if result_gates:
        outputs.append(("eco_gates", result_gates))
    for variable, entries in outputs:
        lines.append(f"set {variable} {{")
        lines += [f"  {tcl(entry)}" for entry in entries]
        lines.append("}")
    lines.append(f"set eco_nets {tcl(sorted(nets.values()))}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    if args.json:
        cones = {"added": result_added, "changed": result_changed, "cells": list(cells.values()),
                 "nets": sorted(nets.values()), "netlist": args.netlist, "start": args.start}
        if result_gates:
            cones["gates"] = result_gates
        pathlib.Path(args.json).write_text(json.dumps(cones, indent=1) + "\n")
    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"{len(result_added)} registers and {len(result_gates)} clock gates added, {len(changed)} changed, "
          f"{len(cells)} cone cells, {len(nets)} nets")
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
