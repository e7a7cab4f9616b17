#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
RAW_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS", "SCANCHAINS", "FILLS", "STYLES",
                "PINPROPERTIES"}
STATEMENT_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class DefError(Exception):
    pass


# DEF FILE
# Lines are kept as read, so that a copy can leave any statement byte for byte as it was.
# Sections are split into statements by line range and tokenized only when needed.
class Statement:
    __slots__ = ("first", "last", "name", "_tokens", "_def")

    def __init__(self, def_file, first, last, name):
        self._def = def_file
        self.first = first
        self.last = last
        self.name = name
        self._tokens = None

    def text(self):
        return "".join(self._def.lines[self.first:self.last + 1])

    def tokens(self):
        if self._tokens is None:
            self._tokens = self.text().split()
        return self._tokens


class Section:
    def __init__(self, name, header, end):
        self.name = name
        self.header = header
        self.end = end
        self.statements = []
        self.by_name = {}


class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.readlines()
        self.sections = {}
        self.units = None
        self.at = 0
        try:
            self._scan()
        except (ValueError, IndexError):
            self.fail(self.at, "cannot read")

    def fail(self, index, message):
        raise DefError(f"{self.path}:{index + 1}: {message}: {self.lines[index].strip()[:120]}")

    def _scan(self):
        index = 0
        ended = False
        while index < len(self.lines):
            self.at = index
            words = self.lines[index].split()
            if not words or words[0].startswith("#"):
                index += 1
                continue
            if ended:
                self.fail(index, "text after END DESIGN")
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword in HEADER_STATEMENTS:
                if words[-1] != ";":
                    self.fail(index, "header statement does not end on its line")
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        self.fail(index, "unknown UNITS statement")
                    self.units = int(words[3])
            elif keyword == "PROPERTYDEFINITIONS":
                while self.lines[index].split()[:2] != ["END", keyword]:
                    index += 1
                    if index == len(self.lines):
                        raise DefError(f"{self.path}: section {keyword} has no END")
            elif keyword in RAW_SECTIONS or keyword in STATEMENT_SECTIONS:
                if keyword in self.sections:
                    self.fail(index, "second section of this kind")
                index = self._section(index, keyword)
            else:
                self.fail(index, "unknown statement")
            index += 1
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN")
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS statement")

    def _section(self, header, keyword):
        index = header + 1
        section = Section(keyword, header, None)
        first = None
        while index < len(self.lines):
            self.at = index
            words = self.lines[index].split()
            if words[:2] == ["END", keyword] and first is None:
                section.end = index
                break
            if first is None and words:
                if words[0] != "-":
                    self.fail(index, f"line outside a statement in {keyword}")
                if len(words) < 2:
                    self.fail(index, "statement without a name")
                first = index
            for position, word in enumerate(words):
                if word == ";" and position != len(words) - 1:
                    self.fail(index, "statement ends inside a line")
                if word != ";" and word.endswith(";"):
                    self.fail(index, "semicolon joined to a word")
            if words and words[-1] == ";":
                name = self.lines[first].split()[1]
                statement = Statement(self, first, index, name)
                section.statements.append(statement)
                if name in section.by_name and keyword in STATEMENT_SECTIONS:
                    self.fail(first, f"{keyword} names {name} twice")
                section.by_name[name] = statement
                first = None
            index += 1
        if section.end is None:
            raise DefError(f"{self.path}: section {keyword} has no END")
        if keyword in STATEMENT_SECTIONS:
            self.at = header
            declared = self.lines[header].split()
            if len(declared) != 3 or declared[2] != ";" or int(declared[1]) != len(section.statements):
                self.fail(header, f"count differs from the {len(section.statements)} statements")
        self.sections[keyword] = section
        return section.end

    def section(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        return self.sections[name]


# NET STATEMENTS
def parse_connections(tokens, path):
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens):
            raise DefError(f"{path}: net {tokens[1]}: connection cut short")
        owner, pin = tokens[index + 1], tokens[index + 2]
        index += 3
        if tokens[index:index + 2] == ["+", "SYNTHESIZED"]:
            index += 2
        if tokens[index] != ")":
            raise DefError(f"{path}: net {tokens[1]}: cannot read connection near '{tokens[index]}'")
        pins.append((owner, pin))
        index += 1
    return pins, index


def parse_point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise DefError(f"{where}: expected a point at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: cannot read point ( {' '.join(values)} )")
    coordinates = []
    for axis in range(2):
        if values[axis] == "*":
            if previous is None:
                raise DefError(f"{where}: '*' in the first point of a path")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(values[axis]))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), close + 1


def parse_wiring(tokens, index, where):
    # Regular wiring from a ROUTED, FIXED or COVER keyword up to the next '+' or ';'.
    paths = []
    status = tokens[index]
    index += 1
    while True:
        if index >= len(tokens):
            raise DefError(f"{where}: wiring cut short")
        layer = tokens[index]
        index += 1
        path = {"status": status, "layer": layer, "taper": False, "items": []}
        if tokens[index] == "TAPER":
            path["taper"] = True
            index += 1
        if tokens[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise DefError(f"{where}: wiring option {tokens[index]} is not handled")
        previous = None
        while tokens[index] not in ("NEW", "+", ";"):
            word = tokens[index]
            if word == "(":
                point, index = parse_point(tokens, index, previous, where)
                path["items"].append(("point",) + point)
                previous = point
            elif word == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{where}: cannot read RECT")
                offsets = tuple(int(value) for value in tokens[index + 2:index + 6])
                path["items"].append(("rect",) + offsets)
                index += 7
            elif word in ("MASK", "VIRTUAL", "DO", "TAPERRULE", "STYLE"):
                raise DefError(f"{where}: wiring element {word} is not handled")
            else:
                if previous is None:
                    raise DefError(f"{where}: via {word} before any point")
                orient = None
                if tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                path["items"].append(("via", word, orient))
                index += 1
        paths.append(path)
        if tokens[index] != "NEW":
            return paths, index
        index += 1


def parse_net(statement, path):
    where = f"{path}:{statement.first + 1}: net {statement.name}"
    try:
        return read_net(statement, path, where)
    except (ValueError, IndexError):
        raise DefError(f"{where}: cannot read the statement")


def read_net(statement, path, where):
    tokens = statement.tokens()
    pins, index = parse_connections(tokens, path)
    net = {"name": statement.name, "pins": pins, "use": "SIGNAL", "rule": None, "paths": [],
           "properties": [], "connections_end": index}
    while index < len(tokens):
        word = tokens[index]
        if word == ";":
            if index != len(tokens) - 1:
                raise DefError(f"{where}: text after ';'")
            return net
        if word != "+":
            raise DefError(f"{where}: cannot read '{word}'")
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER"):
            paths, index = parse_wiring(tokens, index + 1, where)
            net["paths"].extend(paths)
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            value = tokens[index + 2]
            if keyword == "USE":
                net["use"] = value
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = value
            net["properties"].append((keyword, value))
            index += 3
        else:
            raise DefError(f"{where}: net option {keyword} is not handled")
    raise DefError(f"{where}: no closing ';'")


def normalized(section):
    return Counter(" ".join(statement.tokens()) for statement in section.statements)


# TECHNOLOGY LEF
def lef_words(path):
    # Quoted strings and comments are dropped, so that LEF58 properties read as nothing.
    text = open(path).read()
    kept = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == '"':
            close = text.find('"', index + 1)
            if close < 0:
                raise DefError(f"{path}: unterminated string")
            index = close + 1
            kept.append(" ")
        elif char == "#":
            close = text.find("\n", index)
            index = len(text) if close < 0 else close
        else:
            kept.append(char)
            index += 1
    return "".join(kept).replace(";", " ; ").split()


def read_technology(path):
    words = lef_words(path)
    blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    layers = {}
    order = []
    vias = {}
    index = 0
    while index < len(words):
        keyword = words[index]
        if keyword in blocks:
            name = words[index + 1]
            end = index + 2
            while end < len(words) - 1 and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if end >= len(words) - 1:
                raise DefError(f"{path}: {keyword} {name} has no END")
            statements = [statement.split() for statement in " ".join(words[index + 2:end]).split(";")]
            if keyword == "LAYER":
                layer_type = next((s[1] for s in statements if s[:1] == ["TYPE"]), None)
                width = next((float(s[1]) for s in statements if len(s) == 2 and s[0] == "WIDTH"), None)
                layers[name] = {"type": layer_type, "width": width}
                order.append(name)
            elif keyword == "VIA":
                vias[name] = [s[s.index("LAYER") + 1] for s in statements if "LAYER" in s]
            index = end + 2
        elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            end = index + 1
            while end < len(words) - 1 and not (words[end] == "END" and words[end + 1] == keyword):
                end += 1
            index = end + 2
        elif keyword == "END" and words[index + 1:index + 2] == ["LIBRARY"]:
            break
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    if not routing:
        raise DefError(f"{path}: no routing layers")
    return layers, routing, vias


def clock_pins(paths):
    # (macro, pin) of every LEF pin with USE CLOCK.
    pins = set()
    for path in paths:
        words = lef_words(path)
        macro = pin = None
        for index, word in enumerate(words[:-1]):
            if word == "MACRO":
                macro, pin = words[index + 1], None
            elif word == "PIN" and macro is not None:
                pin = words[index + 1]
            elif word == "USE" and words[index + 1] == "CLOCK" and pin is not None:
                pins.add((macro, pin))
    return pins


def nondefault_rules(def_file):
    rules = {}
    section = def_file.sections.get("NONDEFAULTRULES")
    if section is None:
        return rules
    for statement in section.statements:
        tokens = statement.tokens()
        widths = {}
        for index, word in enumerate(tokens):
            if word == "LAYER" and tokens[index - 1] == "+":
                if tokens[index + 2] != "WIDTH":
                    raise DefError(f"{def_file.path}:{statement.first + 1}: rule layer without WIDTH")
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[statement.name] = widths
    return rules


def def_via_layers(def_file):
    vias = {}
    section = def_file.sections.get("VIAS")
    if section is None:
        return vias
    for statement in section.statements:
        tokens = statement.tokens()
        layers = []
        for index, word in enumerate(tokens):
            if word == "LAYERS":
                layers = tokens[index + 1:index + 4]
            elif word == "RECT" and tokens[index - 1] == "+" and tokens[index + 1] not in layers:
                layers.append(tokens[index + 1])
        vias[statement.name] = layers
    return vias


def wiring_layers(net, via_layers, routing):
    # Metal layers that a net's wiring draws on, vias counted on both of their metals.
    layers = Counter()
    for path in net["paths"]:
        points = sum(1 for item in path["items"] if item[0] == "point")
        if points > 1 or any(item[0] == "rect" for item in path["items"]):
            layers[path["layer"]] += 1
        for item in path["items"]:
            if item[0] != "via":
                continue
            if item[1] not in via_layers:
                raise DefError(f"net {net['name']}: via {item[1]} is defined neither in the LEF nor the DEF")
            for layer in via_layers[item[1]]:
                if layer in routing:
                    layers[layer] += 1
    return layers


def layers_above(layers, routing, max_layer):
    for layer in list(layers) + [max_layer]:
        if layer not in routing:
            raise DefError(f"{layer} is no routing layer of the technology LEF")
    return [layer for layer in layers if routing.index(layer) > routing.index(max_layer)]


# CHANGED NETS
def nets_by_name(def_file):
    nets = {}
    for statement in def_file.section("NETS").statements:
        net = parse_net(statement, def_file.path)
        net["statement"] = statement
        nets[statement.name] = net
    return nets


def find_changes(base, patched, clocks):
    problems = []

    for name in ("COMPONENTS", "PINS"):
        if normalized(base.section(name)) != normalized(patched.section(name)):
            problems.append(f"the {name} sections differ, which a metal-only change must leave alone")

    base_special = base.section("SPECIALNETS")
    patched_special = patched.section("SPECIALNETS")
    if [s.name for s in base_special.statements] != [s.name for s in patched_special.statements]:
        problems.append("the special (supply) nets differ in name or order")
    else:
        for old, new in zip(base_special.statements, patched_special.statements):
            if old.text() != new.text():
                problems.append(f"supply net {old.name} changed")

    base_nets = nets_by_name(base)
    patched_nets = nets_by_name(patched)
    changed, added, removed, rewired = [], [], [], []
    for name, net in patched_nets.items():
        old = base_nets.get(name)
        if old is None:
            added.append(name)
        elif Counter(old["pins"]) != Counter(net["pins"]):
            changed.append(name)
        elif old["statement"].text() != net["statement"].text():
            rewired.append(name)
    for name in base_nets:
        if name not in patched_nets:
            removed.append(name)

    for name in rewired:
        problems.append(f"net {name} keeps its pins but its statement differs from the base")
    masters = {statement.name: statement.tokens()[2] for statement in patched.section("COMPONENTS").statements}
    for name in changed + added + removed:
        nets = [net for net in (base_nets.get(name), patched_nets.get(name)) if net is not None]
        uses = sorted({net["use"] for net in nets} & {"CLOCK", "POWER", "GROUND"})
        rules = sorted({net["rule"] for net in nets if net["rule"] is not None})
        if uses:
            problems.append(f"{'/'.join(uses).lower()} net {name} changed")
        elif rules:
            problems.append(f"net {name} with non-default rule {rules[0]} changed")
        if name in patched_nets:
            gained = Counter(patched_nets[name]["pins"]) - Counter(base_nets[name]["pins"] if name in base_nets else [])
            for owner, pin in gained:
                if (masters.get(owner), pin) in clocks:
                    problems.append(f"net {name} gains clock pin {owner}/{pin}, which makes it a clock net")
    return changed, added, removed, problems, base_nets, patched_nets


def command_changes(args):
    base = DefFile(args.base)
    patched = DefFile(args.patched)
    clocks = clock_pins(args.cell_lef or [])
    changed, added, removed, problems, base_nets, patched_nets = find_changes(base, patched, clocks)
    lines = []
    for name in changed:
        old = Counter(base_nets[name]["pins"])
        new = Counter(patched_nets[name]["pins"])
        gained = " ".join(f"{owner}/{pin}" for owner, pin in sorted(new - old))
        lost = " ".join(f"{owner}/{pin}" for owner, pin in sorted(old - new))
        lines.append(f"changed {name} gains [{gained}] loses [{lost}]")
    for name in added:
        pins = " ".join(f"{owner}/{pin}" for owner, pin in patched_nets[name]["pins"])
        lines.append(f"new {name} [{pins}]")
    for name in removed:
        lines.append(f"removed {name}")

    # The old wiring of a changed or removed net goes, so it must lie within the layers of the change.
    if bool(args.tech_lef) != bool(args.max_layer):
        raise DefError("--tech-lef and --max-layer go together")
    if args.tech_lef:
        _, routing, lef_vias = read_technology(args.tech_lef)
        via_layers = dict(lef_vias)
        via_layers.update(def_via_layers(base))
        for name in changed + removed:
            layers = wiring_layers(base_nets[name], via_layers, routing)
            above = layers_above(layers, routing, args.max_layer)
            if above:
                problems.append(f"net {name} has base wiring on {' '.join(sorted(above))}, above {args.max_layer}, "
                                f"which rerouting it would remove")
    for line in lines:
        print(line)
    if problems:
        for problem in problems:
            print(f"eco_splice: {problem}")
        return 1
    if not changed and not added:
        print("eco_splice: no net changed")
        return 1
    with open(args.output, "w") as stream:
        for name in changed + added:
            stream.write(name + "\n")
    print(f"eco_splice: {len(changed)} changed and {len(added)} new nets of {len(patched_nets)}, "
          f"{len(removed)} removed")
    return 0


# SCRATCH DEF
def segment(layer, width, start, end, where):
    x1, y1, ext1 = start
    x2, y2, ext2 = end
    ext1 = width // 2 if ext1 is None else ext1
    ext2 = width // 2 if ext2 is None else ext2
    if width % 2:
        raise DefError(f"{where}: odd width {width} on {layer} has no centre line on the grid")
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, ext1), (x2, ext2)])
        return f"{layer} {width} ( {low - low_ext} {y1} ) ( {high + high_ext} {y1} )"
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, ext1), (y2, ext2)])
        return f"{layer} {width} ( {x1} {low - low_ext} ) ( {x1} {high + high_ext} )"
    raise DefError(f"{where}: diagonal segment on {layer}")


def special_wiring(net, widths, rules, via_layers, where):
    wires = []
    rects = []
    for path in net["paths"]:
        layer = path["layer"]
        width = widths.get(layer)
        if net["rule"] is not None and not path["taper"]:
            width = rules.get(net["rule"], {}).get(layer)
        if width is None:
            raise DefError(f"{where}: no width for {layer}")
        previous = None
        after_via = False
        drawn = False
        for item in path["items"]:
            if item[0] == "point":
                if after_via:
                    raise DefError(f"{where}: wire goes on after a via")
                if previous is not None:
                    wires.append(segment(layer, width, previous, item[1:], where))
                    drawn = True
                previous = item[1:]
            elif item[0] == "via":
                if item[1] not in via_layers:
                    raise DefError(f"{where}: via {item[1]} is defined neither in the LEF nor the DEF")
                orient = f" {item[2]}" if item[2] else ""
                wires.append(f"{layer} 0 ( {previous[0]} {previous[1]} ) {item[1]}{orient}")
                after_via = True
                drawn = True
            else:
                dx1, dy1, dx2, dy2 = item[1:]
                rects.append(f"+ RECT {layer} ( {previous[0] + dx1} {previous[1] + dy1} ) "
                             f"( {previous[0] + dx2} {previous[1] + dy2} )")
                drawn = True
        if not drawn:
            raise DefError(f"{where}: lone point on {layer}")
    return wires, rects


def net_header(net):
    tokens = net["statement"].tokens()
    connections = " ".join(tokens[2:net["connections_end"]])
    properties = "".join(f" + {keyword} {value}" for keyword, value in net["properties"]
                         if keyword != "NONDEFAULTRULE")
    return f"    - {net['name']}{' ' + connections if connections else ''}{properties}"


def command_scratch(args):
    patched = DefFile(args.patched)
    layers, routing, lef_vias = read_technology(args.tech_lef)
    widths = {name: round(layers[name]["width"] * patched.units) for name in routing
              if layers[name]["width"] is not None}
    via_layers = dict(lef_vias)
    via_layers.update(def_via_layers(patched))
    rules = nondefault_rules(patched)
    routed = set(open(args.nets).read().split())
    nets = nets_by_name(patched)
    missing = routed - set(nets)
    if missing:
        raise DefError(f"nets to route missing from {args.patched}: {' '.join(sorted(missing))}")

    special = patched.section("SPECIALNETS")
    regular = patched.section("NETS")
    held = [name for name in nets if name not in routed]
    lines = patched.lines
    with open(args.output, "w") as out:
        out.writelines(lines[:special.header])
        out.write(f"SPECIALNETS {len(special.statements) + len(held)} ;\n")
        out.writelines(lines[special.header + 1:special.end])
        for name in held:
            net = nets[name]
            where = f"{args.patched}:{net['statement'].first + 1}: net {name}"
            wires, rects = special_wiring(net, widths, rules, via_layers, where)
            out.write(net_header(net))
            for index, wire in enumerate(wires):
                out.write(f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {wire}")
            for rect in rects:
                out.write(f"\n      {rect}")
            out.write(" ;\n")
        out.write(lines[special.end])
        out.writelines(lines[special.end + 1:regular.header])
        out.write(f"NETS {len(routed)} ;\n")
        for name in nets:
            if name in routed:
                out.write(net_header(nets[name]) + " ;\n")
        out.writelines(lines[regular.end:])
    print(f"eco_splice: {args.output}: {len(held)} nets held as special wiring, {len(routed)} left to route")
    return 0


# SPLICE
def routed_wiring(statement, where):
    # The wiring lines of a routed net, from the line that opens it up to the closing ';'.
    lines = statement.text().splitlines()
    for position, line in enumerate(lines):
        words = line.split()
        if words[:2] in (["+", "ROUTED"], ["+", "FIXED"]):
            if any(w == "+" and n in ("ROUTED", "FIXED", "COVER") for w, n in zip(words[2:], words[3:])):
                raise DefError(f"{where}: more than one wiring keyword on a line")
            body = lines[position:]
            if body[-1].split()[-1] != ";":
                raise DefError(f"{where}: wiring does not end the statement")
            body[-1] = body[-1].rstrip()[:-1].rstrip()
            return body
        if any(word in ("ROUTED", "FIXED", "COVER") for word in words):
            raise DefError(f"{where}: wiring does not start its own line")
    return []


def command_splice(args):
    patched = DefFile(args.patched)
    routed_def = DefFile(args.routed)
    _, routing, lef_vias = read_technology(args.tech_lef)
    routed = [name for name in open(args.nets).read().split()]
    patched_nets = {statement.name: statement for statement in patched.section("NETS").statements}
    router_nets = {statement.name: statement for statement in routed_def.section("NETS").statements}

    if normalized(routed_def.section("COMPONENTS")) != normalized(patched.section("COMPONENTS")):
        raise DefError(f"{args.routed}: the router changed the components")
    extra = set(router_nets) - set(routed)
    if extra:
        raise DefError(f"{args.routed}: nets that were not to be routed: {' '.join(sorted(extra)[:10])}")

    if args.min_layer not in routing or args.max_layer not in routing:
        raise DefError(f"layers {args.min_layer} and {args.max_layer} must be routing layers of {args.tech_lef}")
    via_layers = dict(lef_vias)
    via_layers.update(def_via_layers(patched))
    replacement = {}
    layers_used = Counter()
    problems = []
    for name in routed:
        if name not in patched_nets:
            raise DefError(f"{args.patched}: no net {name}")
        if name not in router_nets:
            raise DefError(f"{args.routed}: no net {name}")
        old = parse_net(patched_nets[name], args.patched)
        old["statement"] = patched_nets[name]
        new = parse_net(router_nets[name], args.routed)
        if Counter(old["pins"]) != Counter(new["pins"]):
            raise DefError(f"{args.routed}: net {name} has other pins than in the patched DEF")
        if len(old["pins"]) > 1 and not new["paths"]:
            problems.append(f"net {name} has {len(old['pins'])} pins and no wiring")
        for layer in layers_above(wiring_layers(new, via_layers, routing), routing, args.max_layer):
            problems.append(f"net {name}: wiring on {layer}, above {args.max_layer}")
        for path in new["paths"]:
            if sum(1 for item in path["items"] if item[0] == "point") > 1:
                layers_used[path["layer"]] += 1
            layers_used.update(item[1] for item in path["items"] if item[0] == "via")
        where = f"{args.routed}:{router_nets[name].first + 1}: net {name}"
        body = routed_wiring(router_nets[name], where)
        text = net_header(old)
        if old["rule"] is not None:
            raise DefError(f"{args.patched}: net {name} has a non-default rule")
        if body:
            text += "\n" + "\n".join(body)
        replacement[patched_nets[name].first] = (patched_nets[name].last, text + " ;\n")
    if problems:
        for problem in problems:
            print(f"eco_splice: {problem}")
        return 1

    with open(args.output, "w") as out:
        index = 0
        lines = patched.lines
        while index < len(lines):
            if index in replacement:
                last, text = replacement[index]
                out.write(text)
                index = last + 1
            else:
                out.write(lines[index])
                index += 1
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers_used.items()))
    print(f"eco_splice: {args.output}: {len(routed)} nets spliced, wires and vias: {summary}")
    return 0


# CHECK OF THE FINAL DEF
def outside(def_file, names):
    # Every line but those of the named nets' statements.
    skipped = set()
    for statement in def_file.section("NETS").statements:
        if statement.name in names:
            skipped.update(range(statement.first, statement.last + 1))
    return [line for index, line in enumerate(def_file.lines) if index not in skipped]


def command_check(args):
    base = DefFile(args.base)
    patched = DefFile(args.patched)
    final = DefFile(args.final)
    routed = set(open(args.nets).read().split())
    problems = []

    if outside(patched, routed) != outside(final, routed):
        problems.append(f"{args.final} differs from {args.patched} outside the routed nets")
    # The writer's own comment lines (its name and version) are not part of the layout.
    def head(def_file):
        return [line for line in def_file.lines[:def_file.section("NETS").header] if not line.startswith("#")]

    if head(base) != head(final):
        problems.append(f"{args.final} differs from {args.base} ahead of the NETS section")
    if base.lines[base.section("NETS").end:] != final.lines[final.section("NETS").end:]:
        problems.append(f"{args.final} differs from {args.base} after the NETS section")

    base_nets = base.section("NETS").by_name
    held = 0
    for statement in final.section("NETS").statements:
        if statement.name in routed:
            continue
        old = base_nets.get(statement.name)
        if old is None:
            problems.append(f"net {statement.name} is neither in the base nor routed")
        elif old.text() != statement.text():
            problems.append(f"net {statement.name} differs from the base")
        else:
            held += 1
    final_names = set(final.section("NETS").by_name)
    removed = [name for name in base_nets if name not in final_names]
    for problem in problems[:20]:
        print(f"eco_splice: {problem}")
    if problems:
        return 1
    print(f"eco_splice: {args.final}: {held} held nets byte for byte as in the base, {len(routed)} routed, "
          f"{len(removed)} removed; every other line as in {args.patched}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only change: find, hold and splice routed nets in DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    changes = commands.add_parser("changes", help="list the nets whose pins differ from the base")
    changes.add_argument("--base", required=True)
    changes.add_argument("--patched", required=True)
    changes.add_argument("--cell-lef", action="append", help="LEF whose clock pins no changed net may gain")
    changes.add_argument("--tech-lef", help="with --max-layer, checks the old wiring of changed nets")
    changes.add_argument("--max-layer")
    changes.add_argument("-o", "--output", required=True)

    scratch = commands.add_parser("scratch", help="DEF with every other net held as special wiring")
    scratch.add_argument("--patched", required=True)
    scratch.add_argument("--nets", required=True)
    scratch.add_argument("--tech-lef", required=True)
    scratch.add_argument("-o", "--output", required=True)

    splice = commands.add_parser("splice", help="put the routed nets' wiring into the patched DEF")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--tech-lef", required=True)
    splice.add_argument("--min-layer", required=True)
    splice.add_argument("--max-layer", required=True)
    splice.add_argument("-o", "--output", required=True)

    check = commands.add_parser("check", help="held nets as in the base, other lines as in the patched DEF")
    check.add_argument("--base", required=True)
    check.add_argument("--patched", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--nets", required=True)

    args = parser.parse_args()
    handler = {"changes": command_changes, "scratch": command_scratch, "splice": command_splice,
               "check": command_check}[args.command]
    try:
        return handler(args)
    except DefError as error:
        print(f"eco_splice: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
