import collections
import gzip
import pathlib
import re

KIT_CELL = re.compile(r"^(?P<kind>\w+?)_ASAP7_75t_(?P<vt>SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg", "tri"}


def read_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|'[bhd][0-9a-fA-FxzXZ_]+|\d+|[();,.{}:=\[\]]", text):
        statement.append(token)
        if token == ";" or token == "endmodule":
            yield statement
            statement = []
    if statement:
        yield statement


class Netlist:
    """Instances and connections of a flat structural Verilog netlist."""

    def __init__(self, path):
        self.modules = []
        self.instances = {}
        self.connections = {}
        self.assigns = []
        self.ports = {}
        for statement in verilog_statements(read_text(path)):
            word = statement[0]
            if word == "module":
                self.modules.append(statement[1])
                continue
            if word in ("input", "output", "inout"):
                self._ports(word, statement)
                continue
            if word == "assign":
                self.assigns.append(statement)
                continue
            if word in VERILOG_WORDS:
                continue
            if len(statement) < 4 or statement[2] != "(":
                raise ValueError(f"unparsed statement in {path}: {' '.join(statement[:12])}")
            master, name = statement[0], statement[1].lstrip("\\")
            self.instances[name] = master
            self.connections[name] = self._pins(statement[2:], path)
        if len(self.modules) != 1:
            raise ValueError(f"{path} holds {len(self.modules)} modules, expected one flat module")

    def _ports(self, direction, statement):
        tokens = [token for token in statement[1:-1] if token != ","]
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for name in tokens:
            name = name.lstrip("\\")
            if width:
                high, low = width
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def _pins(tokens, path):
        pins = {}
        position = 1
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] == ")" and position == len(tokens) - 2:
                break
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"unparsed connection in {path}: {' '.join(tokens[position:position + 8])}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            net = " ".join(tokens[position + 3:end])
            pins[pin] = net.lstrip("\\") if net else None
            position = end + 1
        return pins


def def_sections(path):
    """Named sections of a DEF file, each as its list of statements."""
    text = read_text(path)
    sections = {}
    header = {}
    for match in re.finditer(r"^\s*(\w+)\s+(-?\d+)\s*;(.*?)^\s*END\s+\1\b", text, flags=re.MULTILINE | re.DOTALL):
        name, count, body = match.group(1), int(match.group(2)), match.group(3)
        entries = [entry.split() for entry in re.split(r"(?m)^\s*-\s+", body)[1:]]
        entries = [entry[:-1] if entry and entry[-1] == ";" else entry for entry in entries]
        if len(entries) != count:
            raise ValueError(f"{path}: {name} announces {count} entries and holds {len(entries)}")
        sections[name] = entries
    for match in re.finditer(r"^\s*(DIEAREA|UNITS DISTANCE MICRONS|DESIGN)\s+(.*?)\s*;", text, flags=re.MULTILINE):
        header[match.group(1)] = match.group(2)
    return header, sections, text


def cell_masters(path):
    """Instance name and master of every instance in a netlist or DEF."""
    name = str(path)
    if name.endswith((".def", ".def.gz")):
        header, sections, _ = def_sections(path)
        if "COMPONENTS" not in sections:
            raise ValueError(f"{path} has no COMPONENTS section")
        return {entry[0]: entry[1] for entry in sections["COMPONENTS"]}
    return Netlist(path).instances


REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Connectivity:
    """Nets of a design by member pin, with ports as members named ('PIN', port)."""

    def __init__(self, masters, members):
        self.masters = masters
        self.members = members
        self.net_of = {}
        for net, pins in members.items():
            for member in pins:
                self.net_of[member] = net

    @classmethod
    def from_def(cls, sections):
        masters = {entry[0].replace("\\", ""): entry[1] for entry in sections["COMPONENTS"]}
        members = {}
        for entry in sections["NETS"]:
            name = entry[0].replace("\\", "")
            pins = []
            position = 1
            while position + 3 < len(entry) and entry[position] == "(":
                pins.append((entry[position + 1].replace("\\", ""), entry[position + 2]))
                position += 4
            members[name] = pins
        return cls(masters, members)

    @classmethod
    def from_netlist(cls, netlist):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for statement in netlist.assigns:
            if len(statement) != 5 or statement[2] != "=":
                raise ValueError(f"unparsed assign: {' '.join(statement)}")
            left, right = find(statement[1].lstrip("\\")), find(statement[3].lstrip("\\"))
            if left != right:
                parent[left] = right
        members = collections.defaultdict(list)
        for instance, pins in netlist.connections.items():
            for pin, net in pins.items():
                if net and " " not in net:
                    members[find(net)].append((instance, pin))
        for port in netlist.ports:
            members[find(port)].append(("PIN", port))
        return cls(dict(netlist.instances), dict(members))

    def scan_chains(self, count):
        """Each chain from scan_in[i]: its flops in shift order, inversions and the scan output reached."""
        flops = {name for name, master in self.masters.items() if SCAN_FLOP.match(master)}
        chains = []
        on_chain = set()
        for index in range(count):
            start = ("PIN", f"scan_in[{index}]")
            if start not in self.net_of:
                raise ValueError(f"scan_in[{index}] is not connected")
            chain = {"input": index, "flops": [], "inversions": 0, "output": None}
            net = self.net_of[start]
            while True:
                found = self._next_stops(net)
                if len(found) != 1:
                    names = ", ".join(f"{stop[0]}/{stop[1]}" for stop, _ in found[:4]) or "nothing"
                    where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
                    raise ValueError(f"chain {index} after {where} reaches {names}")
                (instance, pin), inversions = found[0]
                chain["inversions"] += inversions
                if instance == "PIN":
                    chain["output"] = int(re.search(r"\[(\d+)\]", pin).group(1))
                    break
                if instance in on_chain:
                    raise ValueError(f"chain {index} reaches {instance} a second time")
                on_chain.add(instance)
                chain["flops"].append(instance)
                chain["inversions"] += 1
                net = self.net_of.get((instance, "QN"))
                if net is None:
                    raise ValueError(f"{instance}/QN is not connected")
            chains.append(chain)
        left = flops - on_chain
        if left:
            raise ValueError(f"{len(left)} scan flip-flops on no chain, such as {sorted(left)[0]}")
        return chains

    def _next_stops(self, net, depth=0):
        stops = []
        for instance, pin in self.members.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(((instance, pin), 0))
                continue
            master = self.masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(((instance, pin), 0))
            elif REPEATER.match(master) and pin == "A" and depth < 32:
                output = self.net_of.get((instance, "Y"))
                if output is not None:
                    flip = 1 if INVERTER.match(master) else 0
                    stops.extend((stop, inversions + flip) for stop, inversions in self._next_stops(output, depth + 1))
        return stops


def scan_chains_of_def(sections, count):
    return Connectivity.from_def(sections).scan_chains(count), "the scan connections of the DEF"
