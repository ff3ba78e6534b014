#!/usr/bin/env python3
import argparse
import gzip
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from design_files import Netlist  # noqa: E402


def liberty_functions(paths):
    """Output pin functions of every cell, as Liberty writes them."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def verilog_expression(function, nets):
    def replace(match):
        name = match.group(0)
        if name not in nets:
            raise ValueError(f"function {function} names pin {name}, which has no net")
        return nets[name]
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", replace, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def main():
    parser = argparse.ArgumentParser(description="cone of a change as a module, to be mapped onto spare cells")
    parser.add_argument("--cones", required=True, help="cones of the change, from eco/cones.py --json")
    parser.add_argument("--start", required=True, help="netlist of the base layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files with the cones' cells")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--ports", required=True, help="what each port of the module joins in the layout")
    args = parser.parse_args()

    cones = json.loads(pathlib.Path(args.cones).read_text())
    functions = liberty_functions(args.lib)
    start = Netlist(args.start)

    inputs = {}
    outputs = {}
    wires = set()
    assigns = []

    def source(reference):
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "net" in reference:
            wires.add(reference["net"])
            return reference["net"]
        key = json.dumps(reference, sort_keys=True)
        if key not in inputs:
            inputs[key] = {"name": f"in_{len(inputs)}", "ref": reference}
        return inputs[key]["name"]

    # a clock gate's enable
    # The gate's test enable is left out: it is the scan enable, under which the spare flip-flop
    # shifts from its scan input whatever its data input sees.
    def enable_of(gate):
        if gate not in start.instances or "ENA" not in start.connections[gate]:
            raise ValueError(f"no clock gate {gate} with an enable in {args.start}")
        return source({"inst": gate, "pin": "ENA"})

    try:
        # new registers on spare flip-flops of the free-running clock
        # The flip-flop loads the new value where the gate would pass the clock, and its own
        # value otherwise. It has only QN, which is the register's QN of the synthesized copy.
        for index, register in enumerate(cones["added"]):
            pins = register["pins"]
            if "QN" not in pins or "Q" in pins:
                raise ValueError(f"register {register['name']} has no QN alone")
            value = pins["QN"]["net"]
            wires.add(value)
            inputs[f"flop {index}"] = {"name": value, "ref": {"flop": index, "pin": "QN"}}
            data = source(pins["D"])
            enable = enable_of(pins["CLK"]["gate"])
            name = f"flop_{index}_d"
            outputs[name] = {"flop": index, "pin": "D", "register": register["name"]}
            assigns.append(f"assign {name} = {enable} ? {data} : ~{value};")

        for cell in cones["cells"]:
            master = cell["master"]
            if master not in functions:
                raise ValueError(f"no Liberty function for {master}")
            nets = {pin: source(reference) for pin, reference in cell["pins"].items()}
            for pin, function in functions[master].items():
                if pin in cell["pins"]:
                    assigns.append(f"assign {nets[pin]} = {verilog_expression(function, nets)};")

        for index, change in enumerate(cones["changed"]):
            name = f"changed_{index}_{change['pin'].lower()}"
            outputs[name] = {"inst": change["name"], "pin": change["pin"]}
            assigns.append(f"assign {name} = {source(change['ref'])};")
    except ValueError as error:
        print(error)
        return 1

    names = [entry["name"] for key, entry in inputs.items() if not key.startswith("flop")]
    flop_values = [entry["name"] for key, entry in inputs.items() if key.startswith("flop")]
    driven = {line.split()[1] for line in assigns}
    lines = ["// generated by eco/spare_cone.py from " + args.cones + ", not edited by hand",
             "module eco_cone (" + ", ".join(names + flop_values + list(outputs)) + ");"]
    lines += [f"  input {name};" for name in names + flop_values]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in sorted(wires - set(flop_values))]
    undriven = sorted(wires - driven - set(flop_values))
    if undriven:
        print(f"nets without a driver in the cone: {' '.join(undriven)}")
        return 1
    lines += ["  " + line for line in assigns]
    lines.append("endmodule")
    pathlib.Path(args.verilog).write_text("\n".join(lines) + "\n")

    ports = {entry["name"]: entry["ref"] for entry in inputs.values()}
    ports.update(outputs)
    pathlib.Path(args.ports).write_text(json.dumps(ports, indent=1) + "\n")
    print(f"cone: {len(names)} inputs, {len(flop_values)} flip-flops, {len(outputs)} outputs, "
          f"{len(cones['cells'])} cells of the synthesized copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
