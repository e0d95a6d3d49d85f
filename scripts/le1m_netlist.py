#!/usr/bin/env python3
"""Edited netlist of the LE 1M ECO: the kit-update ECO's netlist, the estimator and scripted edits."""

import argparse
import collections
import importlib.util
import random
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LEFS = [
    PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef/fakeram_256x128.lef",
]
TOP = "oahu_mlse"
SCAN_FLOP = "SDFHx2_ASAP7_75t_{vt}"
PLAIN_FLOP = re.compile(r"^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}
INVERTER = "INVx1_ASAP7_75t_R"
FUNCTION = re.compile(r"^(.*?)(?:x\d+(?:p\d+)?f?|xp\d+)(?:DC)?_ASAP7_75t_(?:L|R|SL)$")
SIMULATED_BITS = 1024
# A net whose value is 1 (or 0) in fewer than this share of the random
# patterns is too rare to be matched by its values.
SIMULATED_SHARE = 1 / 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class EditError(Exception):
    pass


# Cell views

def read_directions():
    directions = {}
    name = pin = None
    for path in LEFS:
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                directions[name] = {}
            elif words[0] == "PIN" and name:
                pin = words[1]
                directions[name][pin] = "INPUT"
            elif words[0] == "DIRECTION" and name and pin:
                directions[name][pin] = words[1]
            elif words[0] == "USE" and name and pin and words[1] in ("POWER", "GROUND"):
                directions[name].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, pin):
                if words[1] == name:
                    name = None
                pin = None
    return directions


# Cell functions from Liberty, as Python expressions over the input pins
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = text
    return functions


# Netlists
# A net is named as the netlist writes it: an escaped name keeps its
# backslash (\u_context.x[3]), a bit of a bus is name[3].

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.port_ranges = {}
        self.directions = {}
        self.instances = {}

    def port_bits(self):
        bits = {}
        for port in self.ports:
            if port in self.port_ranges:
                high, low = self.port_ranges[port]
                for index in range(min(high, low), max(high, low) + 1):
                    bits[f"{port}[{index}]"] = self.directions[port]
            else:
                bits[port] = self.directions[port]
        return bits


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path, module=None):
    tokens = tokens_of(Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise EditError(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            raise EditError(f"{path}: expected '{expected}', read '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def reference():
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.extend(reference())
                if take() == "}":
                    return parts
        if token == ")":
            position_back()
            return [None]
        if "'" in token:
            return [token]
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            if token.startswith("\\"):
                raise EditError(f"{path}: bit select of escaped name {token}")
            return [f"{token}[{index}]"]
        return [token]

    def position_back():
        nonlocal position
        position -= 1

    netlists = {}
    while position < len(tokens):
        take("module")
        netlist = Netlist(take())
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                netlist.ports.append(token)
        take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if word != "wire":
                        netlist.directions[name] = word.upper()
                        if width:
                            netlist.port_ranges[name] = width
                    if take() == ";":
                        break
            elif word == "assign":
                raise EditError(f"{path}: assign statements are not read")
            else:
                instance = Instance(word, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    nets = reference() if peek() != ")" else [None]
                    take(")")
                    if len(nets) == 1:
                        instance.pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            instance.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance.name in netlist.instances:
                    raise EditError(f"{path}: instance {instance.name} appears twice")
                netlist.instances[instance.name] = instance
        take("endmodule")
        netlists[netlist.name] = netlist
    if module:
        if module not in netlists:
            raise EditError(f"{path}: no module {module}")
        return netlists[module]
    if len(netlists) != 1:
        raise EditError(f"{path}: {len(netlists)} modules, one expected")
    return next(iter(netlists.values()))


def written(name):
    return f"{name} " if name.startswith("\\") else name


def write_netlist(netlist, path, header):
    lines = [header, f"module {netlist.name} ({(',' + chr(10) + '    ').join(netlist.ports)});"]
    for port in netlist.ports:
        width = netlist.port_ranges.get(port)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f" {netlist.directions[port].lower()}{bus} {port};")
    ports = set(netlist.port_bits())
    wires = sorted({net for instance in netlist.instances.values() for net in instance.pins.values()
                    if net and net not in ports and "'" not in net})
    lines.append("")
    lines.extend(f" wire {written(net)};" for net in wires)
    lines.append("")
    for instance in netlist.instances.values():
        groups = collections.OrderedDict()
        for pin, net in instance.pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [net.get(index) for index in range(max(net), -1, -1)]
                text = "{" + ",\n    ".join(written(bit) if bit else "" for bit in bits) + "}"
            else:
                text = written(net) if net else ""
            connections.append(f".{pin}({text})")
        lines.append(f" {instance.master} {written(instance.name)} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Edits

class Cone(set):
    """Cells of the input cones of some registers, with the registers as roots."""
    roots = frozenset()


class Editor:
    """The netlist under edit, with the queries and edits that a recipe calls."""

    def __init__(self, base, directions, functions, parts, synth, prefix="le1m"):
        self.netlist = base
        self.directions = directions
        self.functions = functions
        self.parts = parts
        self.synth_path = synth
        self.synth = None
        self.groups = {}
        self.prefix = prefix
        self.count = collections.Counter()
        self.memo = {}
        self.reused = 0
        self.index()

    # Index of drivers and readers

    def index(self):
        self.drivers = {}
        self.readers = collections.defaultdict(list)
        for bit, kind in self.netlist.port_bits().items():
            if kind == "INPUT":
                self.drivers[bit] = ("port", bit)
            else:
                self.readers[bit].append(("port", bit))
        for instance in self.netlist.instances.values():
            for pin, net in instance.pins.items():
                if net and "'" not in net:
                    self.attach(instance, pin, net)

    def direction(self, instance, pin):
        pins = self.directions.get(instance.master)
        if pins is None:
            raise EditError(f"no view of {instance.master} ({instance.name})")
        if pin not in pins:
            raise EditError(f"{instance.master} has no pin {pin} ({instance.name})")
        return pins[pin]

    def attach(self, instance, pin, net):
        if self.direction(instance, pin) == "OUTPUT":
            if net in self.drivers and self.drivers[net] != (instance.name, pin):
                raise EditError(f"net {net} has two drivers: {self.drivers[net]} and {instance.name}/{pin}")
            self.drivers[net] = (instance.name, pin)
        else:
            self.readers[net].append((instance.name, pin))

    def detach(self, instance, pin):
        net = instance.pins.get(pin)
        if not net:
            return
        if self.direction(instance, pin) == "OUTPUT":
            self.drivers.pop(net, None)
        else:
            self.readers[net].remove((instance.name, pin))

    # Queries

    def instance(self, name):
        key = name if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
        if key not in self.netlist.instances:
            raise EditError(f"no instance {name}")
        return self.netlist.instances[key]

    def register(self, source):
        """The flop of an RTL register bit, such as u_context.wb_code[3]."""
        found = [instance for instance in self.flops_by_source().get(source, [])
                 if instance.name in self.netlist.instances]
        if len(found) != 1:
            raise EditError(f"register {source}: {len(found)} flops match")
        return found[0]

    def flops_by_source(self):
        if "flops" not in self.memo:
            flops = collections.defaultdict(list)
            for name, instance in self.netlist.instances.items():
                match = re.match(r"^\\(.*)\$_[A-Z0-9_]+_$", name)
                if match:
                    flops[match.group(1)].append(instance)
            self.memo["flops"] = flops
        return self.memo["flops"]

    def pin(self, name, pin):
        instance = self.instance(name)
        if pin not in instance.pins:
            raise EditError(f"{name} has no connection on {pin}")
        net = instance.pins[pin]
        if not net:
            net = self.new_net(f"\\{instance.name.lstrip(chr(92))}_{pin}")
            self.connect(instance, pin, net)
        return net

    def port(self, name):
        if name not in self.netlist.port_bits():
            raise EditError(f"no port {name}")
        return name

    def reg_qn(self, source):
        return self.pin(self.register(source).name, "QN")

    def reg_q(self, source, group="edits"):
        """The true value of a register: an inverter's output on its QN, found or added."""
        return self.inverted(self.reg_qn(source), group)

    def inverted(self, net, group="edits"):
        if ("not", net) in self.memo:
            return self.memo[("not", net)]
        for name, pin in self.readers.get(net, []):
            if name == "port":
                continue
            instance = self.netlist.instances[name]
            if re.match(r"^INVx\d+_ASAP7", instance.master) and instance.pins.get("Y"):
                self.memo[("not", net)] = instance.pins["Y"]
                return instance.pins["Y"]
        output = self.cell(INVERTER, {"A": net}, "Y", group)
        self.memo[("not", net)] = output
        return output

    # Edits

    def group(self, group, prefix):
        """New cells of the group are named prefix + cell + number."""
        self.groups[group] = prefix

    def new_name(self, group, kind):
        self.count[group, kind] += 1
        prefix = self.groups.get(group, f"{self.prefix}_{group}_")
        return f"\\{prefix}{kind}{self.count[group, kind]}"

    def new_net(self, name):
        if name in self.drivers or name in self.readers:
            raise EditError(f"net {name} exists")
        self.readers[name] = []
        return name

    def add_instance(self, master, name, pins, group):
        if name in self.netlist.instances:
            raise EditError(f"instance {name} exists")
        if master not in self.directions:
            raise EditError(f"no view of {master}")
        instance = Instance(master, name)
        self.netlist.instances[name] = instance
        self.added[name] = group
        if ANY_FLOP.match(master):
            self.memo.pop("flops", None)
        for pin, net in pins.items():
            instance.pins[pin] = net
            if net:
                self.attach(instance, pin, net)
        return instance

    def cell(self, master, inputs, output, group="edits"):
        """A new cell on the given input nets, whose output drives a new net."""
        name = self.new_name(group, "cell")
        net = self.new_net(f"{name}_{output}")
        self.add_instance(master, name, {**inputs, output: net}, group)
        return net

    def tie(self, value, group="edits"):
        master, pin = TIE[value]
        return self.cell(master, {}, pin, group)

    def connect(self, instance, pin, net):
        if isinstance(instance, str):
            instance = self.instance(instance)
        self.detach(instance, pin)
        instance.pins[pin] = net
        if net:
            self.attach(instance, pin, net)

    def cone(self, pattern):
        """Cells in the input cones of the registers whose names match pattern (* allowed)."""
        expression = re.compile(r"^\\" + re.escape(pattern).replace(r"\*", ".*") + r"\$_[A-Z0-9_]+_$")
        flops = [instance for name, instance in self.netlist.instances.items() if expression.match(name)]
        if not flops:
            raise EditError(f"no register matches {pattern}")
        cells = Cone()
        cells.roots = {flop.name for flop in flops}
        stack = [flop.pins.get("D") for flop in flops]
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if not net or not driver or driver[0] == "port":
                continue
            instance = self.netlist.instances[driver[0]]
            if instance.name in cells or ANY_FLOP.match(instance.master) or instance.master.startswith("fakeram"):
                continue
            cells.add(instance.name)
            stack.extend(net for pin, net in instance.pins.items()
                         if net and self.direction(instance, pin) != "OUTPUT")
        return cells

    def move_readers(self, net, new_net, keep=(), within=None, group="edits"):
        """Readers of net read new_net instead: all but those in keep and the cell that drives
        new_net, or only the paths inside a cone. A cell of the cone that also feeds logic
        outside it is copied, and the copy takes the cone's side."""
        moved = 0
        source = self.drivers.get(new_net, (None, None))[0]
        if within is not None:
            exclusive = self.exclusive(within)
        for name, pin in list(self.readers.get(net, [])):
            if name in ("port", source) or (name, pin) in keep:
                continue
            # Scan links stay as stitched.
            if pin == "SI" and self.netlist.instances[name].master.startswith("SDFH"):
                continue
            if within is None:
                self.connect(self.netlist.instances[name], pin, new_net)
            elif name in within.roots or name in within:
                self.split(name, pin, new_net, within, exclusive, group)
            else:
                continue
            moved += 1
        return moved

    def exclusive(self, cone):
        """Cells of a cone whose outputs reach nothing but the cone and its registers."""
        result = set(cone.roots)
        changed = True
        while changed:
            changed = False
            for name in cone:
                if name in result:
                    continue
                instance = self.netlist.instances[name]
                outputs = [net for pin, net in instance.pins.items()
                           if net and self.direction(instance, pin) == "OUTPUT"]
                readers = [reader for net in outputs for reader, _ in self.readers.get(net, [])]
                if all(reader in result for reader in readers):
                    result.add(name)
                    changed = True
        return result

    def split(self, name, pin, new_net, cone, exclusive, group):
        instance = self.netlist.instances[name]
        if name in exclusive:
            self.connect(instance, pin, new_net)
            return
        pins = dict(instance.pins)
        pins[pin] = new_net
        outputs = {output: net for output, net in instance.pins.items()
                   if net and self.direction(instance, output) == "OUTPUT"}
        copy = self.new_name(group, "cell")
        for output in outputs:
            pins[output] = self.new_net(f"{copy}_{output}")
        self.add_instance(instance.master, copy, pins, group)
        for output, net in outputs.items():
            for reader, reader_pin in list(self.readers.get(net, [])):
                if reader in cone or reader in cone.roots:
                    self.split(reader, reader_pin, pins[output], cone, exclusive, group)

    def select(self, name, pin, when, then, group="edits"):
        """The pin reads `when ? then : (what it read)`, then a net or 0 or 1."""
        old = self.pin(name, pin)
        if then == 0:
            new = self.cell("AND2x2_ASAP7_75t_R", {"A": old, "B": self.inverted(when, group)}, "Y", group)
        elif then == 1:
            new = self.cell("OR2x2_ASAP7_75t_R", {"A": old, "B": when}, "Y", group)
        else:
            new = self.cell("AO22x1_ASAP7_75t_R", {"A1": when, "A2": then, "B1": self.inverted(when, group),
                                                    "B2": old}, "Y", group)
        self.connect(name, pin, new)
        return new

    def scan_flop(self, master, name, pins, group):
        match = PLAIN_FLOP.match(master)
        if not match:
            raise EditError(f"{name}: register cell {master} has no scan twin here")
        self.add_instance(SCAN_FLOP.format(vt=match.group(1)), name, {
            "CLK": pins.get("CLK"), "D": pins.get("D"), "QN": pins.get("QN"),
            "SE": self.port("scan_en"), "SI": None}, group)
        instance = self.netlist.instances[name]
        # The scan input is stitched in the layout; until then it reads the
        # flop's own output, which the shift enable at 0 leaves unread.
        self.connect(instance, "SI", instance.pins["QN"])
        return instance

    def splice(self, part, prefix, bindings, group=None):
        """A module synthesized alone, its cells and nets named under prefix."""
        group = group or part
        self.groups[group] = prefix
        if part not in self.parts:
            raise EditError(f"no netlist given for part {part}")
        module = read_netlist(self.parts[part])
        ports = module.port_bits()
        nets = {}
        for bit, kind in ports.items():
            base = bit.split("[")[0]
            index = int(bit[len(base) + 1:-1]) if "[" in bit else None
            bound = bindings.get(base)
            if isinstance(bound, (list, tuple)):
                low = min(module.port_ranges[base])
                bound = bound[index - low] if index is not None and index - low < len(bound) else None
            if kind == "INPUT":
                if bound is None:
                    raise EditError(f"part {part}: input {bit} is not bound")
                nets[bit] = bound
            else:
                nets[bit] = bound if bound is not None else self.new_net(f"\\{prefix}{bit}")
        for name in bindings:
            if name not in {bit.split("[")[0] for bit in ports}:
                raise EditError(f"part {part}: no port {name}")

        def mapped(net):
            if net is None:
                return None
            if net in nets:
                return nets[net]
            if "'" in net:
                raise EditError(f"part {part}: constant {net} on a pin")
            name = f"\\{prefix}{net.lstrip(chr(92))}"
            if name not in self.readers and name not in self.drivers:
                self.new_net(name)
            return name

        # A register takes the name that the synthesis of the whole RTL gives
        # it, whose cell suffix can differ ($_SDFFE_PP0P_ alone, $_DFFE_PP_
        # in the whole).
        whole_names = {}
        if self.synth_path:
            for name in self.load_synthesis().instances:
                match = re.match(r"^(\\.*)\$_[A-Z0-9_]+_$", name)
                if match and name.startswith(f"\\{prefix}"):
                    whole_names[match.group(1)] = name
        for instance in module.instances.values():
            name = f"\\{prefix}{instance.name.lstrip(chr(92))}"
            match = re.match(r"^(\\.*)\$_[A-Z0-9_]+_$", name)
            if match and ANY_FLOP.match(instance.master) and match.group(1) in whole_names:
                name = whole_names[match.group(1)]
            pins = {pin: mapped(net) for pin, net in instance.pins.items()}
            if ANY_FLOP.match(instance.master):
                if not PLAIN_FLOP.match(instance.master):
                    raise EditError(f"part {part}: {instance.name} is a {instance.master}, only plain flops are taken")
                self.scan_flop(instance.master, name, pins, group)
            else:
                self.add_instance(instance.master, name, pins, group)
        result = {}
        for port in module.ports:
            if port in module.port_ranges:
                high, low = module.port_ranges[port]
                result[port] = [nets[f"{port}[{index}]"] for index in range(min(high, low), max(high, low) + 1)]
            else:
                result[port] = nets[port]
        return result

    # Nets of the synthesis found in the edited netlist
    # A net's signature is its cell's function (drive and Vt aside) over the
    # signatures of its inputs, down to registers, ports, macros and ties.
    # Buffers and inverter pairs are passed through, since repair adds them.
    # The frozen flow's repair also swapped pins, cloned and remapped gates,
    # so equal signatures find only part of the logic. The rest is found
    # from the registers that both netlists hold: their input cones are
    # walked side by side from the D pins, cell by cell while the functions
    # agree, and commutative pins are paired only where the other pins of
    # their group are known to agree.

    def signature_of(self, net, drivers, memo):
        table = self.signatures
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or driver[0] == "port" or current in self.netlist_ports:
                kind = "port" if current in self.netlist_ports else "open"
                memo[current] = table.setdefault((kind, current), len(table))
                stack.pop()
                continue
            instance, pin = driver
            function = function_of(instance.master)
            if ANY_FLOP.match(instance.master) or instance.master.startswith("fakeram"):
                memo[current] = table.setdefault(("cell", instance.name, pin), len(table))
                stack.pop()
                continue
            if function.startswith("TIE"):
                memo[current] = table.setdefault(("tie", function), len(table))
                stack.pop()
                continue
            inputs = [(input_pin, input_net) for input_pin, input_net in sorted(instance.pins.items())
                      if input_net and self.direction(instance, input_pin) != "OUTPUT"]
            missing = [input_net for _, input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            if function == "BUF":
                memo[current] = memo[inputs[0][1]]
            elif function == "INV" and memo[inputs[0][1]] in self.inverses:
                memo[current] = self.inverses[memo[inputs[0][1]]]
            else:
                key = (function, pin, tuple((input_pin, memo[input_net]) for input_pin, input_net in inputs))
                if key not in table:
                    table[key] = len(table)
                    if function == "INV":
                        self.inverses[table[key]] = memo[inputs[0][1]]
                memo[current] = table[key]
            stack.pop()
        return memo[net]

    def strip(self, net, drivers):
        """The net behind buffers and inverters, and the number of inversions mod 2."""
        parity = 0
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return net, parity
            instance, _ = driver
            function = function_of(instance.master)
            if function not in ("BUF", "INV") or ANY_FLOP.match(instance.master):
                return net, parity
            parity ^= function == "INV"
            net = instance.pins["A"]

    def match_synthesis(self, changed):
        self.netlist_ports = set(self.netlist.port_bits())
        self.signatures = {}
        self.inverses = {}
        self.synth_memo = {}
        base_drivers = {net: (("port", net) if name == "port" else (self.netlist.instances[name], pin))
                        for net, (name, pin) in self.drivers.items()}
        self.base_drivers = base_drivers
        base_memo = {}
        known = {}
        for net, driver in base_drivers.items():
            if driver[0] != "port" and function_of(driver[0].master) in ("BUF", "INV"):
                continue
            signature = self.signature_of(net, base_drivers, base_memo)
            known.setdefault(signature, (net, 0))
        for port in self.netlist_ports:
            known.setdefault(self.signature_of(port, base_drivers, base_memo), (port, 0))
        by_signature = len(known)

        pairs = []
        for name, instance in self.synth.instances.items():
            if not ANY_FLOP.match(instance.master) or instance.master.startswith("ICG") or name in changed:
                continue
            base = self.netlist.instances.get(name)
            if base is None or not base.pins.get("D") or not instance.pins.get("D"):
                continue
            pairs.append((instance.pins["D"], base.pins["D"]))
        while pairs:
            synth_net, base_net = pairs.pop()
            synth_root, synth_parity = self.strip(synth_net, self.synth_drivers)
            base_root, base_parity = self.strip(base_net, base_drivers)
            parity = synth_parity ^ base_parity
            signature = self.signature_of(synth_root, self.synth_drivers, self.synth_memo)
            if signature in known:
                continue
            known[signature] = (base_root, parity)
            if parity:
                continue
            synth_driver = self.synth_drivers.get(synth_root)
            base_driver = base_drivers.get(base_root)
            if not synth_driver or not base_driver or base_driver[0] == "port":
                continue
            (synth_cell, synth_pin), (base_cell, base_pin) = synth_driver, base_driver
            if ANY_FLOP.match(synth_cell.master) or synth_cell.master.startswith(("fakeram", "TIE")):
                continue
            if function_of(synth_cell.master) != function_of(base_cell.master) or synth_pin != base_pin:
                continue
            pairs.extend(self.pin_pairs(synth_cell, base_cell, known, base_drivers))
        self.known = known
        return by_signature, len(known) - by_signature

    def pin_pairs(self, synth_cell, base_cell, known, base_drivers):
        groups = collections.defaultdict(list)
        for pin in synth_cell.pins:
            if self.direction(synth_cell, pin) != "OUTPUT":
                groups[commutative_group(function_of(synth_cell.master), pin)].append(pin)
        result = []
        for pins in groups.values():
            synth_nets = [synth_cell.pins.get(pin) for pin in pins]
            base_nets = [base_cell.pins.get(pin) for pin in pins]
            if None in synth_nets or None in base_nets:
                continue
            found = []
            for net in synth_nets:
                root, parity = self.strip(net, self.synth_drivers)
                entry = known.get(self.signature_of(root, self.synth_drivers, self.synth_memo))
                found.append(None if entry is None else (entry[0], entry[1] ^ parity))
            base_found = [self.strip(net, base_drivers) for net in base_nets]
            if len(pins) == 1:
                result.append((synth_nets[0], base_nets[0]))
                continue
            unknown = [index for index, entry in enumerate(found) if entry is None]
            rest = list(base_found)
            for entry in found:
                if entry is not None:
                    if entry not in rest:
                        rest = None
                        break
                    rest.remove(entry)
            if rest is None or len(unknown) != 1 or len(rest) != 1:
                continue
            result.append((synth_nets[unknown[0]], base_nets[base_found.index(rest[0])]))
        return result

    # Nets found by simulation
    # Logic that synthesis built anew, such as a subtractor whose inputs
    # swapped places, has no signature in common with the old netlist. Both
    # netlists are therefore simulated on the same random values of every
    # register, port and macro output (scan_en and scan_mode at 0), and a
    # net of the synthesis whose values equal those of a net of the edited
    # netlist, or their complement, is taken from it. The proof that follows
    # the edit catches a false match, and nets that are rarely 1 or rarely 0
    # are not matched by their values.

    def simulate(self, netlist, drivers):
        mask = (1 << SIMULATED_BITS) - 1
        values = {}
        compiled = {}

        def leaf(key):
            if key in ("scan_en", "scan_mode"):
                return 0
            return random.Random(key).getrandbits(SIMULATED_BITS)

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if driver is None or driver[0] == "port":
                    values[current] = leaf(current)
                    stack.pop()
                    continue
                instance, pin = driver
                function = self.functions.get(instance.master, {}).get(pin)
                if function is None or ANY_FLOP.match(instance.master):
                    values[current] = leaf(f"{instance.name}/{pin}")
                    stack.pop()
                    continue
                inputs = {name: instance.pins.get(name) for name in re.findall(r"[A-Za-z_]\w*", function)}
                missing = [input_net for input_net in inputs.values() if input_net and input_net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (instance.master, pin)
                if key not in compiled:
                    names = sorted(inputs)
                    compiled[key] = (names, eval(f"lambda {', '.join(names) or '_'}: {function}"))
                names, operation = compiled[key]
                arguments = [values[inputs[name]] if inputs[name] else 0 for name in names]
                values[current] = operation(*arguments) & mask if names else (mask if function == "1" else 0)
                stack.pop()
            return values[net]

        return evaluate

    def simulated_matches(self):
        mask = (1 << SIMULATED_BITS) - 1
        evaluate = self.simulate(self.netlist, self.base_drivers)
        found = {}
        for net, driver in self.base_drivers.items():
            if driver[0] != "port" and function_of(driver[0].master) == "BUF":
                continue
            value = evaluate(net)
            ones = bin(value).count("1")
            if not SIMULATED_SHARE <= ones / SIMULATED_BITS <= 1 - SIMULATED_SHARE:
                continue
            found.setdefault(value, (net, 0))
        for value, (net, parity) in list(found.items()):
            found.setdefault(value ^ mask, (net, 1))
        self.synth_values = self.simulate(self.synth, {net: driver for net, driver in self.synth_drivers.items()})
        return found

    # Cones copied from the whole synthesis

    def load_synthesis(self):
        if self.synth is None:
            if not self.synth_path:
                raise EditError("no synthesis of the patched RTL given")
            self.synth = read_netlist(self.synth_path, TOP)
        return self.synth

    def copy_registers(self, sources, prefix, group="edits", changed=()):
        """New or changed registers with their input cones, from the synthesis of the patched RTL.

        The copy stops at registers (taken by name, and added in turn when the
        edited netlist lacks them), ports, macro outputs and ties.
        """
        self.groups.setdefault(group, prefix)
        if not hasattr(self, "synth_drivers"):
            self.load_synthesis()
            self.synth_drivers = {}
            for instance in self.synth.instances.values():
                for pin, net in instance.pins.items():
                    if net and self.direction(instance, pin) == "OUTPUT":
                        self.synth_drivers[net] = (instance, pin)
            self.synth_ports = self.synth.port_bits()
            self.matched = self.match_synthesis({f"\\{source}" for source in changed})
            self.simulated = self.simulated_matches()
        reused = 0
        copied = {}
        pending = collections.deque()
        names = []

        def flop_of(instance, queue=True):
            if instance.name in self.netlist.instances:
                return self.netlist.instances[instance.name]
            flop = self.scan_flop(instance.master, instance.name, {"CLK": self.port("clk_core")}, group)
            self.connect(flop, "QN", self.new_net(f"{instance.name}_QN"))
            self.connect(flop, "SI", flop.pins["QN"])
            if queue:
                pending.append(instance)
            names.append(instance.name)
            return flop

        for source in sources:
            pattern = re.compile(r"^\\" + re.escape(source) + r"\$_[A-Z0-9_]+_$")
            found = [instance for name, instance in self.synth.instances.items() if pattern.match(name)]
            if len(found) != 1:
                raise EditError(f"register {source}: {len(found)} flops match in the synthesis")
            flop_of(found[0], queue=False)
            pending.append(found[0])

        def net_in_edit(net):
            if net in copied:
                return copied[net]
            if net in self.synth_ports:
                copied[net] = net
                return net
            if net not in self.synth_drivers:
                raise EditError(f"net {net} of the synthesis has no driver")
            instance, pin = self.synth_drivers[net]
            if ANY_FLOP.match(instance.master):
                if instance.master.startswith("ICG"):
                    raise EditError(f"cone passes the clock gate {instance.name}")
                result = self.pin(flop_of(instance).name, pin)
            elif instance.master.startswith("fakeram"):
                result = self.pin(instance.name, pin)
            elif instance.master.startswith("TIE"):
                result = self.tie(1 if instance.master.startswith("TIEHI") else 0, group)
            else:
                signature = self.signature_of(net, self.synth_drivers, self.synth_memo)
                found = self.known.get(signature) or self.simulated.get(self.synth_values(net))
                if found:
                    nonlocal reused
                    reused += 1
                    found_net, parity = found
                    copied[net] = self.inverted(found_net, group) if parity else found_net
                    return copied[net]
                outputs = {p: n for p, n in instance.pins.items() if self.direction(instance, p) == "OUTPUT"}
                inputs = {p: (net_in_edit(n) if n else None) for p, n in instance.pins.items() if p not in outputs}
                name = self.new_name(group, "cell")
                pins = dict(inputs)
                for output_pin, output_net in outputs.items():
                    pins[output_pin] = self.new_net(f"{name}_{output_pin}") if output_net else None
                    if output_net:
                        copied[output_net] = pins[output_pin]
                self.add_instance(instance.master, name, pins, group)
                return copied[net]
            copied[net] = result
            return result

        while pending:
            instance = pending.popleft()
            flop = self.netlist.instances[instance.name]
            self.connect(flop, "D", net_in_edit(instance.pins["D"]))
        self.reused += reused
        return names

    # Dead logic

    def sweep(self, before):
        """Cells that were read before the edits and are read no more go, with their nets."""
        removed = []
        changed = True
        while changed:
            changed = False
            for name, instance in list(self.netlist.instances.items()):
                if name not in before or ANY_FLOP.match(instance.master) or instance.master.startswith("fakeram"):
                    continue
                outputs = [net for pin, net in instance.pins.items()
                           if net and self.direction(instance, pin) == "OUTPUT"]
                if any(self.readers.get(net) for net in outputs):
                    continue
                for pin in list(instance.pins):
                    self.detach(instance, pin)
                del self.netlist.instances[name]
                removed.append(name)
                changed = True
        return removed


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


# Inputs that may trade places: all of a plain gate or adder, and within
# each lettered group of an and-or cell
def commutative_group(function, pin):
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA)", function) and not re.match(r"^(AO|OA|AOI|OAI)\d", function):
        return "all"
    return re.sub(r"\d+$", "", pin)


def live_instances(editor):
    live = set()
    for name, instance in editor.netlist.instances.items():
        for pin, net in instance.pins.items():
            if net and editor.direction(instance, pin) == "OUTPUT" and editor.readers.get(net):
                live.add(name)
    return live


# Difference of two netlists, as the layout script reads it
# Names are those of the database: no backslash, and brackets inside an
# escaped name escaped in turn.

def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def difference(base, edited, directions):
    lines = []
    base_nets = {net for instance in base.instances.values() for net in instance.pins.values() if net}
    edited_nets = {net for instance in edited.instances.values() for net in instance.pins.values() if net}
    ports = set(edited.port_bits())
    for net in sorted(edited_nets - base_nets - ports):
        lines.append(f"net {database_name(net)}")
    for name in base.instances:
        if name not in edited.instances:
            lines.append(f"remove {database_name(name)}")
    for name, instance in edited.instances.items():
        old = base.instances.get(name)
        if old is None:
            lines.append(f"cell {database_name(name)} {instance.master}")
        elif old.master != instance.master:
            raise EditError(f"{name} changed from {old.master} to {instance.master}")
        for pin, net in instance.pins.items():
            if old is not None and old.pins.get(pin) == net:
                continue
            if net:
                lines.append(f"connect {database_name(name)} {pin} {database_name(net)}")
            elif old is not None and old.pins.get(pin):
                lines.append(f"disconnect {database_name(name)} {pin}")
        if old is not None:
            for pin in old.pins:
                if pin not in instance.pins and old.pins[pin]:
                    lines.append(f"disconnect {database_name(name)} {pin}")
    for net in sorted(base_nets - edited_nets - ports):
        lines.append(f"remove_net {database_name(net)}")
    return lines


def load_recipe(path):
    spec = importlib.util.spec_from_file_location("le1m_recipe", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not hasattr(module, "edit"):
        raise EditError(f"{path}: no function edit(eco)")
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist of the kit-update ECO's final layout")
    parser.add_argument("--recipe", required=True, help="Python file with edit(eco)")
    parser.add_argument("--part", action="append", default=[], help="NAME=NETLIST of a module synthesized alone")
    parser.add_argument("--synth", help="synthesis of the whole patched RTL, for copied cones")
    parser.add_argument("--out", required=True, help="edited netlist")
    parser.add_argument("--difference", required=True, help="changes for the layout, one a line")
    parser.add_argument("--summary", required=True, help="counts of the edit")
    parser.add_argument("--part-budget", type=int, default=2500, help="cells allowed for the spliced parts")
    parser.add_argument("--edit-budget", type=int, default=400, help="cells allowed for the other edits")
    parser.add_argument("--banned", required=True, help="the updated kit's list of banned cells")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="le1m", help="name prefix of new cells in a group that names none")
    arguments = parser.parse_args()

    try:
        directions = read_directions()
        parts = dict(item.split("=", 1) for item in arguments.part)
        base = read_netlist(arguments.base, TOP)
        original = read_netlist(arguments.base, TOP)
        functions = read_functions(arguments.liberty)
        editor = Editor(base, directions, functions, parts, arguments.synth, arguments.prefix)
        editor.added = {}
        live_before = live_instances(editor)
        recipe = load_recipe(arguments.recipe)
        recipe.edit(editor)
        removed = editor.sweep(live_before)
        dangling = [net for net, readers in editor.readers.items()
                    if readers and net not in editor.drivers and "'" not in net]
        if dangling:
            raise EditError(f"{len(dangling)} nets read but not driven, such as {', '.join(dangling[:5])}")
        lines = difference(original, editor.netlist, directions)
        banned = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s*$", Path(arguments.banned).read_text(), re.M))
        if not banned:
            raise EditError(f"no banned cells read from {arguments.banned}")
        chosen = sorted({editor.netlist.instances[name].master for name in editor.added} & banned)
        if chosen:
            raise EditError(f"new cells of banned masters: {', '.join(chosen)}")
    except (EditError, OSError) as error:
        print(f"netlist edit: FAIL, {error}")
        return 1

    added = collections.Counter(editor.added.values())
    flops = collections.Counter(group for name, group in editor.added.items()
                                if editor.netlist.instances[name].master.startswith("SDFH"))
    parts_total = sum(count for group, count in added.items() if group in parts)
    edits_total = sum(count for group, count in added.items() if group not in parts)
    rows = [(f"added, {group}", count, flops[group]) for group, count in sorted(added.items())]
    report = [f"{'change':<28} {'cells':>6} {'flops':>6}"]
    report += [f"{label:<28} {count:>6} {flop:>6}" for label, count, flop in rows]
    report.append(f"{'removed (no longer read)':<28} {len(removed):>6}")
    new_cells = {database_name(name) for name in editor.added}
    reconnected = sum(line.startswith("connect") and line.split()[1] not in new_cells for line in lines)
    report.append(f"{'pins reconnected':<28} {reconnected:>6}")
    report.append(f"{'synthesis nets found':<28} {editor.reused:>6}")
    report.append("")
    report.append(f"estimator cells {parts_total} of a budget of {arguments.part_budget}")
    report.append(f"edit cells {edits_total} of a budget of {arguments.edit_budget}")
    failures = []
    if parts_total > arguments.part_budget:
        failures.append(f"estimator {parts_total} cells, over the budget of {arguments.part_budget}")
    if edits_total > arguments.edit_budget:
        failures.append(f"edits {edits_total} cells, over the budget of {arguments.edit_budget}")
    report.append("budget: FAIL, " + "; ".join(failures) if failures else "budget: pass")
    Path(arguments.summary).write_text("\n".join(report) + "\n")
    print("\n".join(report))

    header = f"// Edited by scripts/le1m_netlist.py from {arguments.base} with {arguments.recipe}"
    write_netlist(editor.netlist, arguments.out, header)
    new_flops = [name for name, group in editor.added.items() if editor.netlist.instances[name].master.startswith("SDFH")]
    lines += [f"flop {database_name(name)}" for name in new_flops]
    Path(arguments.difference).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
