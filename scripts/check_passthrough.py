#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=\#~])
""", re.S | re.X)

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF)")
RISING_FLOP = re.compile(r"^(DFFH|SDFH)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# PARSER
def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(32))]
    width, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"unknown bits in constant {literal}")
    value = int(digits, base)
    width = int(width) if width else 32
    return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.index < len(self.items):
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            direction = None
            span = None
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    direction = word
                    span = None
                elif word == "[":
                    self.index -= 1
                    span = self.range()
                elif word not in (",", "wire"):
                    module.ports.append(word)
                    if direction:
                        module.directions[word] = direction
                        if span is not None:
                            module.ranges[word] = span
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is not None and self.items[self.index][0] in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: cannot read statement at {word!r}")

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["1'b0" if kind == "supply0" else "1'b1"]))
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"module {module.name}: cannot read declaration near {word!r}")

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.expression())
                word = self.take()
                if word == "}":
                    break
                if word != ",":
                    raise NetlistError(f"cannot read concatenation near {word!r}")
            return ("concat", parts)
        kind = self.items[self.index][0]
        word = self.take()
        if kind == "number":
            return ("const", word)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"cannot read expression at {word!r}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return ("slice", word, high, low)
            self.take("]")
            return ("bit", word, high)
        return ("net", word)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"module {module.name}: cannot read assign near {word!r}")

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise NetlistError(f"module {module.name}: parameters on instance of {master}")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"module {module.name}: instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


# FLATTENING
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.flatten(self.top, "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants and top-level names stay the roots, so that they are found by name.
        if second.startswith("1'b") or ("/" not in second and "/" in first):
            first, second = second, first
        self.parent[second] = first

    def expand(self, module, prefix, expression):
        if expression is None:
            return []
        kind = expression[0]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.expand(module, prefix, part)]
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "net":
            return [prefix + bit for bit in module.bits(expression[1])]
        if kind == "bit":
            return [f"{prefix}{expression[1]}[{expression[2]}]"]
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [f"{prefix}{expression[1]}[{i}]" for i in range(high, low + step, step)]

    def connect(self, left, right, where):
        if len(left) != len(right):
            if len(right) > len(left) and all(bit.startswith("1'b") for bit in right[:len(right) - len(left)]):
                right = right[len(right) - len(left):]
            else:
                raise NetlistError(f"{where}: {len(left)} bits connected to {len(right)}")
        for a, b in zip(left, right):
            self.join(a, b)

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            left_bits = self.expand(module, prefix, left) if isinstance(left, tuple) else [prefix + left[0]]
            right_bits = self.expand(module, prefix, right) if isinstance(right, tuple) else right
            self.connect(left_bits, right_bits, f"assign in {module.name}")
        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {master} has no port {pin}")
                    inner = [f"{path}/{bit}" for bit in child.bits(pin)]
                    outer = self.expand(module, prefix, expression)
                    if outer:
                        self.connect(inner, outer, f"{path}.{pin}")
                self.flatten(child, path + "/")
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = self.expand(module, prefix, expression)
                    if len(bits) > 1:
                        pins[pin] = bits
                    elif bits:
                        pins[pin] = bits[0]
                self.cells.append((master, path, pins))

    def index(self):
        self.inputs = {self.find(bit) for port, direction in self.top.directions.items()
                       if direction == "input" for bit in self.top.bits(port)}
        self.drivers = {}
        self.loads = {}
        self.unknown = {}
        for cell in self.cells:
            master, path, pins = cell
            leaf = re.search(r"_ASAP7_75t_", master)
            for pin, bits in pins.items():
                for bit in bits if isinstance(bits, list) else [bits]:
                    net = self.find(bit)
                    if leaf and pin in CELL_OUTPUTS:
                        self.drivers.setdefault(net, []).append((cell, pin))
                    elif leaf:
                        self.loads.setdefault(net, []).append((cell, pin))
                    else:
                        self.unknown.setdefault(net, []).append((cell, pin))


def load(path, top):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist {path}")
    text = path.read_text()
    modules = Parser(text).modules()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    design = Design(modules, top)
    design.index()
    return design


# PATH TRACING
def cell_kind(master):
    base = master.split("_ASAP7")[0]
    if FLOP.match(base):
        return "flop"
    if INVERTER.match(base):
        return "inverter"
    if BUFFER.match(base):
        return "buffer"
    return "other"


def driver_of(design, net):
    drivers = design.drivers.get(net, [])
    if len(drivers) > 1:
        raise NetlistError(f"net {net} has {len(drivers)} drivers")
    if drivers:
        return drivers[0]
    if net in design.inputs or net.startswith("1'b"):
        return None
    if net in design.unknown:
        cell, pin = design.unknown[net][0]
        raise NetlistError(f"net {net} reaches pin {pin} of {cell[1]} ({cell[0]}), whose direction is unknown")
    return None


# Walks back from a net through buffers and inverters to what drives the path.
def trace(design, net):
    inversions = 0
    seen = set()
    while True:
        net = design.find(net)
        if net in seen:
            raise NetlistError(f"loop of buffers at {net}")
        seen.add(net)
        found = driver_of(design, net)
        if found is None:
            return ("net", net), inversions
        (master, path, pins), pin = found
        kind = cell_kind(master)
        if kind in ("buffer", "inverter"):
            if "A" not in pins:
                raise NetlistError(f"{path} ({master}) has no input A")
            inversions += kind == "inverter"
            net = pins["A"]
            continue
        if kind == "flop":
            return ("flop", (master, path, pins, pin)), inversions + (pin == "QN")
        return ("cell", (master, path)), inversions


def check_clock(design, flop, clock):
    master, path, pins, _ = flop
    if not RISING_FLOP.match(master):
        return f"{path} is {master}, not a rising-edge flop"
    if "CLK" not in pins:
        return f"{path} has no clock"
    source, inversions = trace(design, pins["CLK"])
    if source != ("net", clock) or inversions % 2:
        return f"{path} is not clocked by {clock}"
    return None


def check_scan_enable(design, flop, scan_enable):
    master, path, pins, _ = flop
    if not master.startswith("SDF"):
        return None
    if "SE" not in pins:
        return f"{path} has no SE"
    source, inversions = trace(design, pins["SE"])
    if source in (("net", design.find(scan_enable)), ("net", "1'b0")) and inversions % 2 == 0:
        return None
    return f"{path} has SE from {source[1]}, not from {scan_enable}"


def check_bit(design, bit, source_name, target_name, stages, clock, names, scan_enable):
    net = f"{target_name}[{bit}]"
    flops = []
    parity = 0
    for _ in range(stages + 1):
        source, inversions = trace(design, net)
        parity += inversions
        if source[0] == "flop":
            flop = source[1]
            flops.append(flop)
            if len(flops) > stages:
                return f"more than {stages} flops ({', '.join(f[1] for f in flops)})"
            problem = check_clock(design, flop, clock) or check_scan_enable(design, flop, scan_enable)
            if problem:
                return problem
            net = flop[2].get("D")
            if net is None:
                return f"{flop[1]} has no D"
            continue
        if source[0] == "cell":
            return f"passes through {source[1][1]} ({source[1][0]})"
        expected = design.find(f"{source_name}[{bit}]")
        if source[1] != expected:
            return f"comes from {source[1]}, expected {source_name}[{bit}]"
        if len(flops) != stages:
            return f"{len(flops)} flops, expected {stages}"
        if parity % 2:
            return f"inverted ({parity} inversions)"
        # Stages are met from the output back, so the last name belongs to the first flop.
        for flop, name in zip(reversed(flops), names):
            if name and name not in flop[1]:
                return f"stage {flop[1]} does not belong to {name}"
        return None
    return f"more than {stages} flops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="qai_top")
    parser.add_argument("--input", default="tex_in")
    parser.add_argument("--output", default="tex_out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--width", type=int, default=512)
    parser.add_argument("--stages", type=int, default=2)
    parser.add_argument("--stage-names", default="u_tex_north,u_tex_south",
                        help="comma list of instance names that the stages must contain, first stage first")
    arguments = parser.parse_args()

    try:
        design = load(arguments.netlist, arguments.top)
        top = design.top
        for port in (arguments.input, arguments.output, arguments.clock):
            if port not in top.directions:
                raise NetlistError(f"{arguments.top} has no port {port}")
        widths = {port: len(top.bits(port)) for port in (arguments.input, arguments.output)}
        if set(widths.values()) != {arguments.width}:
            raise NetlistError(f"port widths {widths}, expected {arguments.width}")
        names = [name for name in arguments.stage_names.split(",")] if arguments.stage_names else []
        failures = []
        for bit in range(arguments.width):
            problem = check_bit(design, bit, arguments.input, arguments.output, arguments.stages,
                                arguments.clock, names, arguments.scan_enable)
            if problem:
                failures.append(f"{arguments.output}[{bit}]: {problem}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL passthrough {arguments.netlist}: {error}")
        return 1

    for line in failures[:20]:
        print(line)
    if failures:
        print(f"FAIL passthrough {len(failures)} of {arguments.width} bits")
        return 1
    print(f"PASS passthrough {arguments.width} bits, {arguments.stages} flops each, even inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
