import gzip
import re
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


def plain_name(name):
    """Name without Verilog escape or DEF backslashes, as both netlists are compared by it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY FUNCTIONS

_EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Liberty function string to a tuple tree: ('var', n), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    for match in _EXPR_TOKEN.finditer(text):
        name, const, other = match.groups()
        if name:
            tokens.append(("var", name))
        elif const:
            tokens.append(("const", int(const)))
        elif other is not None and other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise ParseError(f"function ends early: {text!r}")
        if token == ("op", "!"):
            take()
            node = ("not", primary())
        elif token == ("op", "("):
            take()
            node = expr_or()
            if take() != ("op", ")"):
                raise ParseError(f"unbalanced function: {text!r}")
        elif token[0] in ("var", "const"):
            take()
            node = token
        else:
            raise ParseError(f"unexpected {token[1]!r} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def expr_and():
        node = primary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, primary())
            elif token is not None and (token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))):
                node = ("and", node, primary())
            else:
                return node

    def expr_xor():
        node = expr_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, expr_xor())
        return node

    tree = expr_or()
    if position != len(tokens):
        raise ParseError(f"trailing tokens in function {text!r}")
    return tree


def function_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_inputs(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return values["__one__"] if tree[1] else values["__zero__"]
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


@dataclass
class CellType:
    name: str
    kind: str                       # comb, flop, gate, tie, macro, physical
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)   # pin -> function tree (comb) or None
    data_pin: str = ""               # flop: functional data input
    clock_pin: str = ""
    scan_pins: tuple = ()
    output_polarity: dict = field(default_factory=dict)  # flop: pin -> True if it gives the stored value
    enable_pin: str = ""             # clock gate
    area: float = 0.0
    reason: str = ""


_CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
_GROUP_START = re.compile(r"^\s*(pin|ff|latch|statetable|bus|bundle|test_cell)\s*\(([^)]*)\)\s*\{")
_ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*(\"[^\"]*\"|[^;]+?)\s*;")


def _truth(tree, assignment):
    ones = {name: (-1 if value else 0) for name, value in assignment.items()}
    ones["__one__"] = -1
    ones["__zero__"] = 0
    return evaluate(tree, ones) & 1


def read_liberty(paths, cells=None):
    """Cell types from Liberty files; the first definition of a cell wins."""
    cells = {} if cells is None else cells
    for path in paths:
        with open_text(path) as stream:
            _read_liberty_stream(stream, path, cells)
    return cells


def _read_liberty_stream(stream, path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_depth = 0
    for line_number, line in enumerate(stream, 1):
        if cell is None:
            match = _CELL_START.match(line)
            if match:
                cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": False, "statetable": False,
                        "gating": False, "area": 0.0}
                cell_depth = depth + 1
                depth += line.count("{") - line.count("}")
                continue
        else:
            if group is None:
                match = _GROUP_START.match(line)
                if match and depth == cell_depth:
                    kind, args = match.group(1), match.group(2)
                    if kind == "pin":
                        group = {"kind": "pin", "name": args.strip().strip('"'), "attributes": {}}
                        cell["pins"][group["name"]] = group["attributes"]
                    elif kind == "ff":
                        group = {"kind": "ff", "names": [a.strip().strip('"') for a in args.split(",")],
                                 "attributes": {}}
                        cell["ff"] = group
                    elif kind == "latch":
                        cell["latch"] = True
                        group = {"kind": "latch", "attributes": {}}
                    elif kind == "statetable":
                        cell["statetable"] = True
                        group = {"kind": "statetable", "attributes": {}}
                    else:
                        raise ParseError(f"{path}:{line_number}: {kind} group in cell {cell['name']} is not handled")
                    group_depth = depth + 1
                elif depth == cell_depth:
                    attribute = _ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        if key == "area":
                            cell["area"] = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell["gating"] = True
            elif depth == group_depth:
                attribute = _ATTRIBUTE.match(line)
                if attribute:
                    group["attributes"].setdefault(attribute.group(1), attribute.group(2).strip('"'))
        depth += line.count("{") - line.count("}")
        if group is not None and depth < group_depth:
            group = None
        if cell is not None and depth < cell_depth:
            if cell["name"] not in cells:
                try:
                    cells[cell["name"]] = _cell_type(cell, path)
                except ParseError as error:
                    cells[cell["name"]] = CellType(cell["name"], "unsupported", reason=str(error))
            cell = None
    if depth != 0:
        raise ParseError(f"{path}: unbalanced braces at end of file")


def _cell_type(cell, path):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if cell["latch"]:
        raise ParseError(f"{path}: {name} is a latch")
    if cell["gating"]:
        enable = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_enable_pin") == "true"]
        clock = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        if len(enable) != 1 or len(clock) != 1:
            raise ParseError(f"{path}: clock gate {name} has no single enable and clock pin")
        return CellType(name, "gate", inputs, {pin: None for pin in outputs}, enable_pin=enable[0],
                        clock_pin=clock[0], area=cell["area"])
    if cell["statetable"]:
        raise ParseError(f"{path}: cell {name} has a state table and is no clock gate")
    if cell["ff"] is not None:
        return _flop_type(cell, path, inputs, outputs)
    functions = {}
    for pin in outputs:
        text = pins[pin].get("function")
        if text is None:
            raise ParseError(f"{path}: output {name}/{pin} has no function")
        functions[pin] = parse_function(text)
        unknown = function_inputs(functions[pin]) - set(inputs)
        if unknown:
            raise ParseError(f"{path}: {name}/{pin} reads {sorted(unknown)}, which are no inputs")
    kind = "comb"
    if not inputs and outputs and all(tree[0] == "const" for tree in functions.values()):
        kind = "tie"
    if not outputs:
        kind = "physical"
    return CellType(name, kind, inputs, functions, area=cell["area"])


def _flop_type(cell, path, inputs, outputs):
    name = cell["name"]
    attributes = cell["ff"]["attributes"]
    state, state_inverse = cell["ff"]["names"][:2]
    clock_text = attributes.get("clocked_on", "")
    if not re.fullmatch(r"\s*[A-Za-z_]\w*\s*", clock_text):
        raise ParseError(f"{path}: flop {name} is clocked on {clock_text!r}, only a rising edge is handled")
    if "clear" in attributes or "preset" in attributes:
        raise ParseError(f"{path}: flop {name} has an asynchronous clear or preset")
    clock = clock_text.strip()
    next_state = parse_function(attributes["next_state"])
    scan = tuple(pin for pin in inputs if pin in ("SE", "SI"))
    data = [pin for pin in inputs if pin not in scan and pin != clock]
    if len(data) != 1:
        raise ParseError(f"{path}: flop {name} has no single data pin ({data})")
    data = data[0]
    held = {"SE": 0, "SI": 0}
    state_is_data = None
    for value in (0, 1):
        assignment = {pin: held.get(pin, 0) for pin in inputs}
        assignment[data] = value
        result = _truth(next_state, assignment)
        polarity = result == value
        if state_is_data is not None and state_is_data != polarity:
            raise ParseError(f"{path}: flop {name} does not store its data pin")
        state_is_data = polarity
    for extra in scan:
        for value in (0, 1):
            assignment = {pin: held.get(pin, 0) for pin in inputs}
            assignment["SI"] = value
            assignment[data] = 1
            if "SE" in assignment and _truth(next_state, assignment) != (1 if state_is_data else 0):
                raise ParseError(f"{path}: flop {name} is not transparent to its data pin with SE low")
    polarity = {}
    for pin in outputs:
        text = cell["pins"][pin].get("function", "").strip()
        if text == state:
            polarity[pin] = state_is_data
        elif text == state_inverse or text in (f"!{state}", f"({state})'"):
            polarity[pin] = not state_is_data
        else:
            raise ParseError(f"{path}: flop output {name}/{pin} has function {text!r}")
    return CellType(name, "flop", inputs, {pin: None for pin in outputs}, data_pin=data, clock_pin=clock,
                    scan_pins=scan, output_polarity=polarity, area=cell["area"])


# LEF

@dataclass
class Macro:
    name: str
    width: float
    height: float
    cls: str
    pins: dict = field(default_factory=dict)        # pin -> (x, y) centre in um
    directions: dict = field(default_factory=dict)


def read_lef(paths, macros=None):
    macros = {} if macros is None else macros
    for path in paths:
        macro = None
        pin = None
        rects = []
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro = Macro(words[1], 0.0, 0.0, "")
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name and pin is None:
                    macros.setdefault(macro.name, macro)
                    macro = None
                elif words[0] == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro.cls = words[1]
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    rects = []
                elif pin is not None and words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif pin is not None and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:5] if word != ";"]
                    rects.append(numbers)
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if rects:
                        box = max(rects, key=lambda r: abs(r[2] - r[0]) * abs(r[3] - r[1]))
                        macro.pins[pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    pin = None
    return macros


# DEF

@dataclass
class Placement:
    components: dict = field(default_factory=dict)    # name -> (master, x, y, orient) in um
    pins: dict = field(default_factory=dict)          # port bit -> (x, y)
    raw_names: dict = field(default_factory=dict)     # plain name -> name as written
    die: tuple = (0.0, 0.0, 0.0, 0.0)


_DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
_DEF_PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    placement = Placement()
    units = 1000.0
    with open_text(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        placement.die = tuple(float(v) / units for v in match.groups())
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    count = 0
    for item in _DEF_COMPONENT.finditer(section.group(2)):
        name, master, rest = item.groups()
        count += 1
        placed = _DEF_PLACED.search(rest)
        if not placed:
            raise ParseError(f"{path}: component {name} is not placed")
        plain = plain_name(name)
        placement.components[plain] = (master, int(placed.group(1)) / units, int(placed.group(2)) / units,
                                       placed.group(3))
        placement.raw_names[plain] = name
    if count != int(section.group(1)):
        raise ParseError(f"{path}: {count} components read, {section.group(1)} declared")
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for item in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section.group(2), re.S):
            placed = _DEF_PLACED.search(item.group(3))
            if placed:
                placement.pins[plain_name(item.group(1))] = (int(placed.group(1)) / units,
                                                             int(placed.group(2)) / units)
    return placement


def pin_position(placement, macros, instance, pin):
    """Pin centre in um from the DEF origin, orientation and the LEF pin shape."""
    master, x, y, orient = placement.components[instance]
    macro = macros.get(master)
    if macro is None:
        return (x, y)
    px, py = macro.pins.get(pin, (macro.width / 2, macro.height / 2))
    w, h = macro.width, macro.height
    transforms = {
        "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
        "E": (py, w - px), "W": (h - py, px), "FE": (py, px), "FW": (h - py, w - px),
    }
    if orient not in transforms:
        raise ParseError(f"orientation {orient} of {instance} is not handled")
    dx, dy = transforms[orient]
    return (x + dx, y + dy)


# VERILOG NETLISTS

_VERILOG_TOKEN = re.compile(
    r"""\s*(?:
        (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{}.,;:=\#])
      | (?P<other>\S)
    )""", re.S | re.X)


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)       # pin bit name -> net name or constant '0'/'1'


@dataclass
class Netlist:
    name: str
    inputs: list = field(default_factory=list)      # port bits
    outputs: list = field(default_factory=list)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)     # (target net, source net or constant)
    vectors: dict = field(default_factory=dict)     # vector name -> list of bit names, MSB first


def _tokens(text):
    for match in _VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "other":
            raise ParseError(f"unexpected character {value!r} in netlist")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def _constant_bits(text):
    """Sized or plain constant as bit list, MSB first; x and z read as 0."""
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = [d if d in "01" else "0" for d in digits]
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(format(int(digit, 16), "04b")) if digit not in "xz?" else ["0"] * 4)
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(list(format(int(digit, 8), "03b")) if digit not in "xz?" else ["0"] * 3)
    else:
        value = int(digits)
        bits = list(format(value, "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


def read_verilog(path, top=None):
    with open_text(path) as stream:
        text = stream.read()
    tokens = list(_tokens(text))
    position = 0
    modules = {}

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: netlist ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ParseError(f"{path}: expected {expected!r}, found {token[1]!r} near token {position}")
        return token

    while position < len(tokens):
        kind, value = take()
        if value != "module":
            raise ParseError(f"{path}: expected 'module', found {value!r}")
        netlist = Netlist(take()[1])
        _read_module(netlist, take, peek, path)
        modules[netlist.name] = netlist
    if not modules:
        raise ParseError(f"{path}: no module")
    if top is None:
        if len(modules) != 1:
            raise ParseError(f"{path}: several modules, give the top")
        return next(iter(modules.values()))
    return modules[top]


def _read_module(netlist, take, peek, path):
    if peek()[1] == "#":
        raise ParseError(f"{path}: module parameters are not handled")
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    declared_width = {}

    def bits_of(name):
        return netlist.vectors.get(name, [name])

    def read_range():
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take()
                    continue
                take("}")
                return bits
        if kind == "number":
            take()
            return _constant_bits(value)
        if kind == "name":
            take()
            if peek()[1] == "[":
                take()
                first = int(take()[1])
                if peek()[1] == ":":
                    take()
                    second = int(take()[1])
                    take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{index}]" for index in range(first, second + step, step)]
                take("]")
                return [f"{value}[{first}]"]
            return list(bits_of(value))
        raise ParseError(f"{path}: unexpected {value!r} in an expression")

    while True:
        kind, value = take()
        if value == "endmodule":
            return
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if peek()[1] in ("wire", "reg", "logic", "signed"):
                take()
            bit_range = read_range() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if bit_range:
                    msb, lsb = bit_range
                    step = -1 if msb >= lsb else 1
                    netlist.vectors[name] = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                    declared_width[name] = len(netlist.vectors[name])
                bits = bits_of(name)
                if value == "input":
                    netlist.inputs.extend(bits)
                elif value == "output":
                    netlist.outputs.extend(bits)
                elif value == "inout":
                    raise ParseError(f"{path}: inout port {name} is not handled")
                elif value in ("supply0", "supply1"):
                    netlist.assigns.extend((bit, "0" if value == "supply0" else "1") for bit in bits)
                separator = take()[1]
                if separator == ";":
                    break
                if separator != ",":
                    raise ParseError(f"{path}: unexpected {separator!r} in a declaration of {name}")
            continue
        if value == "assign":
            while True:
                target = expression()
                take("=")
                source = expression()
                if len(source) < len(target):
                    source = ["0"] * (len(target) - len(source)) + source
                source = source[len(source) - len(target):]
                netlist.assigns.extend(zip(target, source))
                separator = take()[1]
                if separator == ";":
                    break
                if separator != ",":
                    raise ParseError(f"{path}: unexpected {separator!r} in an assign")
            continue
        if kind == "name":
            cell = value
            if peek()[1] == "#":
                raise ParseError(f"{path}: parameters on instance of {cell} are not handled")
            name = take()[1]
            instance = Instance(name, cell)
            take("(")
            if peek()[1] != ")":
                while True:
                    if peek()[1] != ".":
                        raise ParseError(f"{path}: connection by order in {name} is not handled")
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek()[1] == ")" else expression()
                    take(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    elif bits:
                        instance.pins[pin] = list(bits)
                    if peek()[1] == ",":
                        take()
                        continue
                    break
            take(")")
            take(";")
            if name in netlist.instances:
                raise ParseError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = instance
            continue
        raise ParseError(f"{path}: unexpected {value!r} in module {netlist.name}")
