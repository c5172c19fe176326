"""A reader for flat structural Verilog netlists, bit by bit, and the cones between registers."""

import os
import re
from dataclasses import dataclass, field

import layout_files

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
CLOCK_PINS = ("CLK", "clk")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEFAULT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x256.lef",
]


def default_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in DEFAULT_LEFS]


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    module: str = ""
    ports: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)


def constant_bits(text):
    match = CONSTANT.fullmatch(text)
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["X"] * width
    value = int(digits, base)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Reader:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("/*", "//"))]
        self.index = 0
        self.ranges = {}

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.index - 6):self.index + 6])
            raise ValueError(f"expected '{expected}' but found '{token}' near: {context}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def bits(self):
        """The bits of one expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.index + 1] == "{":
                count = int(self.take())
                inner = self.bits()
                self.take("}")
                return inner * count
            found = self.bits()
            while self.peek() == ",":
                self.take(",")
                found += self.bits()
            self.take("}")
            return found
        if CONSTANT.fullmatch(token):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def declaration(self, netlist, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = (kind, span)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, netlist, master):
        name = self.name()
        instance = Instance(name, master)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = instance


def read_netlist(path, top=None):
    with open(path) as text:
        reader = Reader(text.read())
    netlist = None
    while reader.peek() is not None:
        token = reader.take()
        if token != "module":
            continue
        name = reader.name()
        if reader.peek() == "(":
            depth = 0
            while True:
                token = reader.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        reader.take(";")
        current = Netlist(module=name)
        reader.ranges = {}
        while reader.peek() != "endmodule":
            token = reader.take()
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                reader.declaration(current, token)
            elif token == "assign":
                target = reader.bits()
                reader.take("=")
                source = reader.bits()
                reader.take(";")
                if len(target) != len(source):
                    raise ValueError(f"{path}: assign of {len(source)} bits to {len(target)}")
                current.assigns.extend(zip(target, source))
            else:
                reader.instance(current, token[1:] if token.startswith("\\") else token)
        reader.take("endmodule")
        if top is None or name == top:
            netlist = current
    if netlist is None:
        raise ValueError(f"{path}: no module {top or ''}")
    return netlist


def port_bits(netlist, direction):
    found = []
    for name, (kind, span) in netlist.ports.items():
        if kind != direction:
            continue
        if span is None:
            found.append(name)
        else:
            high, low = span
            step = -1 if high >= low else 1
            found.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return found


class Graph:
    """Drivers and loads of every net bit, with each cell marked as a register or as logic."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.sequential = set()
        unknown = set()
        for bit in port_bits(netlist, "input"):
            self.driver[bit] = ("PORT", bit)
        for bit in port_bits(netlist, "output"):
            self.loads.setdefault(bit, []).append(("PORT", bit))
        for instance in netlist.instances.values():
            master = masters.get(instance.master)
            if master is None:
                unknown.add(instance.master)
                continue
            if any(pin in master.pins for pin in CLOCK_PINS):
                self.sequential.add(instance.name)
            for pin, bit in instance.pins.items():
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    self.driver[bit] = (instance.name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(bit, []).append((instance.name, pin))
        if unknown:
            raise ValueError(f"no LEF for {len(unknown)} masters: {', '.join(sorted(unknown)[:5])}")
        for target, source in netlist.assigns:
            self.driver[target] = ("ASSIGN", source)
            self.loads.setdefault(source, []).append(("ASSIGN", target))

    @staticmethod
    def direction(master, pin):
        if pin in master.pins:
            return master.pins[pin]
        return master.pins.get(pin.split("[", 1)[0], "")

    def inputs(self, name):
        instance = self.netlist.instances[name]
        master = self.masters[instance.master]
        return [bit for pin, bit in instance.pins.items() if self.direction(master, pin) == "INPUT"]

    def outputs(self, name):
        instance = self.netlist.instances[name]
        master = self.masters[instance.master]
        return [bit for pin, bit in instance.pins.items() if self.direction(master, pin) == "OUTPUT"]

    def fan_in(self, bit):
        """Start points of the logic cone ahead of a net bit, with the deepest cell count to each."""
        starts = {}
        depth = {bit: 0}
        frontier = [bit]
        while frontier:
            following = []
            for net in frontier:
                level = depth[net]
                if net in ("1'b0", "1'b1", "X"):
                    starts[("CONSTANT", net)] = max(starts.get(("CONSTANT", net), 0), level)
                    continue
                source = self.driver.get(net)
                if source is None:
                    starts[("UNDRIVEN", net)] = level
                elif source[0] == "PORT":
                    starts[source] = max(starts.get(source, 0), level)
                elif source[0] == "ASSIGN":
                    if depth.get(source[1], -1) < level:
                        depth[source[1]] = level
                        following.append(source[1])
                elif source[0] in self.sequential:
                    starts[("CELL", source[0])] = max(starts.get(("CELL", source[0]), 0), level)
                else:
                    for net_in in self.inputs(source[0]):
                        if depth.get(net_in, -1) < level + 1:
                            depth[net_in] = level + 1
                            following.append(net_in)
            frontier = following
        return starts

    def fan_out(self, bit, skip_pins=()):
        """End points of the logic cone behind a net bit: register and macro pins and output ports."""
        ends = set()
        seen = {bit}
        frontier = [bit]
        while frontier:
            following = []
            for net in frontier:
                for name, pin in self.loads.get(net, []):
                    if name == "PORT":
                        ends.add(("PORT", pin))
                    elif name == "ASSIGN":
                        if pin not in seen:
                            seen.add(pin)
                            following.append(pin)
                    elif name in self.sequential:
                        if pin not in skip_pins:
                            ends.add(("CELL", name, pin))
                    else:
                        for net_out in self.outputs(name):
                            if net_out not in seen:
                                seen.add(net_out)
                                following.append(net_out)
            frontier = following
        return ends


def load(path, lefs=None, top=None):
    masters, _ = layout_files.read_lef(lefs or default_lefs())
    netlist = read_netlist(path, top)
    return netlist, masters
