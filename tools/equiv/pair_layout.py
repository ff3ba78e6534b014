import argparse
import fnmatch
import re
import sys

instance = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+ |\w\S*)(\s*\()(.*?)(\);)", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
net_name = re.compile(r"(\\\S+ |[\w$]+(?:\[\d+\])?)")
header = re.compile(r"\bmodule\s+\w+\s*\((.*?)\);", re.S)
copy_name = re.compile(r"(.+)_clone\d+_\d+")
register_cells = ("SDFH", "DFFHQN")


def plain(name):
    return name.strip().lstrip("\\")


def registers(text):
    found = {}
    for match in instance.finditer(text):
        cell, name, pins = match.group(2), plain(match.group(4)), match.group(6)
        if cell.startswith(register_cells):
            found[name] = (cell, {pin: net.strip() for pin, net in connection.findall(pins)})
    return found


def remove_port(text, port, path):
    found = header.search(text)
    names = [name.strip() for name in found.group(1).split(",")]
    if port not in names:
        sys.exit(f"{path}: no port {port}")
    names.remove(port)
    text = text[:found.start(1)] + ",\n    ".join(names) + text[found.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"{path}: {count} declarations of {port}")
    return text


def add_outputs(text, ports):
    found = header.search(text)
    text = text[:found.end(1)] + "".join(f",\n    {port}" for port in ports) + text[found.end(1):]
    found = header.search(text)
    return text[:found.end()] + "".join(f"\n output {port};" for port in ports) + text[found.end():]


parser = argparse.ArgumentParser()
parser.add_argument("synthesis")
parser.add_argument("layout")
parser.add_argument("synthesis_out")
parser.add_argument("layout_out")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--spares", help="name pattern of spare registers, which have no source")
parser.add_argument("--pairs", help="file of spare registers that a change uses, each with the register it holds")
arguments = parser.parse_args()

synthesis = open(arguments.synthesis).read()
layout = open(arguments.layout).read()
for port in arguments.remove_port:
    synthesis = remove_port(synthesis, port, arguments.synthesis)
    layout = remove_port(layout, port, arguments.layout)

# a used spare takes the name of the register it holds
if arguments.pairs:
    for line in open(arguments.pairs):
        if not line.strip():
            continue
        spare, register = line.split()
        found = re.compile(r"(^\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        layout, count = found.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), layout)
        if count != 1:
            sys.exit(f"{arguments.layout}: {count} instances named {spare}")

kept = registers(synthesis)
placed = registers(layout)

# A register whose cell type a functional change altered, such as one that now resets to 1, keeps
# its start name in the layout and takes that of the synthesis here.
bases = {}
for name in placed:
    bases.setdefault(name.split("$")[0], []).append(name)
for name in sorted(set(kept) - set(placed)):
    start = [other for other in bases.get(name.split("$")[0], []) if other not in kept]
    if len(start) != 1:
        continue
    found = re.compile(r"(^\s*\w+\s+)" + re.escape("\\" + start[0] + " ") + r"(\s*\()", re.M)
    layout, count = found.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2), layout)
    if count != 1:
        sys.exit(f"{arguments.layout}: {count} instances named {start[0]}")
    print(f"{start[0]} of the layout is paired with {name}")
placed = registers(layout)

# free spares: each gets a twin in the synthesized netlist that loads 0, as the spare does with
# its D tied low and the scan enable held at 0
spares = []
if arguments.spares:
    pattern = re.compile(fnmatch.translate(arguments.spares))
    spares = sorted(name for name in placed if name not in kept and pattern.fullmatch(name))
    twins = [f"  {placed[name][0]} \\{name}  (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());" for name in spares]
    end = synthesis.rindex("endmodule")
    synthesis = synthesis[:end] + "\n".join(twins) + "\n" + synthesis[end:]
    for name in spares:
        kept[name] = placed[name]
missing = sorted(set(kept) - set(placed))
if missing:
    sys.exit(f"{arguments.layout}: lacks {len(missing)} registers of the synthesis, such as {missing[0]}")

copies = {}
for name in placed:
    if name in kept:
        continue
    source = name
    while source not in kept and copy_name.fullmatch(source):
        source = copy_name.fullmatch(source).group(1)
    if source not in kept:
        sys.exit(f"{arguments.layout}: register {name} has no source in {arguments.synthesis}")
    copies[name] = source

# readers of a copy move to its source, and the copy drives a port of its own
ports = {}
moved = {}
for index, (name, source) in enumerate(sorted(copies.items())):
    if "QN" not in placed[name][1] or "QN" not in placed[source][1]:
        sys.exit(f"{arguments.layout}: {name} or its source {source} has no output net")
    ports[name] = f"copy_check_{index}"
    moved[placed[name][1]["QN"]] = placed[source][1]["QN"]


def rename(net):
    word = net.group(1)
    return moved.get(word.strip(), word.strip()) + (" " if word.endswith(" ") else "")


def move_readers(match):
    pins = net_name.sub(rename, match.group(6))
    name = plain(match.group(4))
    if name in copies:
        pins = re.sub(r"\.QN\(\s*(\\\S+ |[^()\s]+)\s*\)", f".QN({ports[name]})", pins)
    return "".join(match.group(1, 2, 3, 4, 5)) + pins + match.group(7)


layout = instance.sub(move_readers, layout)
for net in moved:
    if re.search(r"\bassign\b[^;]*" + re.escape(net) + r"(?![\w$])", layout):
        sys.exit(f"{arguments.layout}: {net} is read by an assignment")
layout = add_outputs(layout, list(ports.values()))

# each copy gets a twin in the synthesized netlist, loaded like its source
twins = []
for name, source in sorted(copies.items()):
    cell, pins = kept[source]
    twins.append(f"  {cell} \\{name}  (.CLK({pins['CLK']}), .D({pins['D']}), .QN({ports[name]}));")
synthesis = add_outputs(synthesis, list(ports.values()))
end = synthesis.rindex("endmodule")
synthesis = synthesis[:end] + "\n".join(twins) + "\n" + synthesis[end:]

open(arguments.synthesis_out, "w").write(synthesis)
open(arguments.layout_out, "w").write(layout)
print(f"{len(placed)} registers, {len(copies)} of them copies of {len(set(copies.values()))} sources, "
      f"{len(spares)} free spares")
