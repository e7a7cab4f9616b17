#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class LayoutError(Exception):
    pass


# CLASS RULES
# Masters are tested first, then the synthesized names, then the names given by the flow
# and the layout tool. A name that fits none of them is unclassified.
CLASSES = [
    ("synthesized", "synthesized logic"),
    ("scan", "scan"),
    ("clock", "clock tree"),
    ("hold", "hold repair"),
    ("repair", "setup and electrical repair"),
    ("port", "port buffers"),
    ("tap_tie", "tap and tie cells"),
    ("spare", "spare cells"),
    ("macro", "macros"),
    ("unclassified", "unclassified"),
]
PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_\w+")
MACRO_MASTER = re.compile(r"fakeregfile_\d+x\d+|qai_slice")
TAP_MASTER = re.compile(r"TAPCELL\w*_ASAP7_75t_\w+")
TIE_MASTER = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_\w+")
# Spare groups are placed by the flow for later metal-only changes, each with its own tie cell.
SPARE_NAME = re.compile(r"spare_\d{3}_\w+")
NAME_RULES = [
    ("scan", "scan_en_buffer_*", r"scan_en_buffer_\d+_\d+"),
    ("scan", "scan_out_buffer_*", r"scan_out_buffer_\d+"),
    ("clock", "clkbuf_regfile_*", r"clkbuf_regfile_\w+"),
    ("clock", "clkbuf_leaf_*", r"clkbuf_leaf_\d+_.+"),
    ("clock", "clkbuf_*", r"clkbuf_\d+_.+"),
    ("clock", "clkload*", r"clkload\d+.*"),
    ("clock", "clk_trunk_*", r"clk_trunk_\w+"),
    ("clock", "clk_tap_*", r"clk_tap_\w+"),
    ("clock", "clk_slice_row*", r"clk_slice_row\w+"),
    ("clock", "clk_pad_*", r"clk_pad_\w+"),
    ("clock", "clk_eco_pad_*", r"clk_eco_pad_\w+"),
    ("hold", "hold*", r"hold\d+"),
    ("repair", "rebuffer*", r"rebuffer\d+"),
    ("repair", "remap*", r"remap\d+"),
    ("repair", "load_slew*", r"load_slew\d+"),
    ("repair", "max_length*", r"max_length\d+"),
    ("repair", "max_cap*", r"max_cap\d+"),
    ("repair", "split*", r"split\d+"),
    ("repair", "wire*", r"wire\d+"),
    ("port", "input*", r"input\d+"),
    ("port", "output*", r"output\d+"),
]
NAME_RULES = [(key, label, re.compile(pattern)) for key, label, pattern in NAME_RULES]

OUTPUT_PINS = {"Y", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "GCLK", "SN", "CON", "H", "L"}
REGFILE_OUTPUT = re.compile(r"rdata_out(\[\d+\])?")
SCAN_IN_PORT = re.compile(r"scan_in(\[\d+\])?")
SCAN_OUT_PORT = re.compile(r"scan_out(\[\d+\])?")
# Hold buffers stand on both sides of a port buffer, so the path classes look through
# port buffers to the port itself.
PORT_BUFFERS = {"input*", "output*", "scan_out_buffer_*"}
FAMILY = re.compile(r"^([A-Z]+[0-9]*?[A-Z]*?)(x\w+)?_ASAP7_75t_\w+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


# DEF READING
def statements(lines, path, section):
    """Yields the token lists of the statements of one section, up to its END line."""
    tokens = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:] != [section]:
                raise LayoutError(f"{path}:{number}: {section} closed by {line.strip()!r}")
            return
        for word in words:
            if word == ";":
                yield number, tokens
                tokens = []
            else:
                tokens.append(word)
    raise LayoutError(f"{path}: {section} has no END")


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no DEF {path}")
    design = None
    components = {}
    ports = {}
    nets = {}
    declared = {}
    with path.open() as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            if words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise LayoutError(f"{path}:{number}: cannot read {line.strip()!r}")
            declared[section] = int(words[1])
            count = 0
            for where, tokens in statements(lines, path, section):
                if len(tokens) < 2 or tokens[0] != "-":
                    raise LayoutError(f"{path}:{where}: cannot read a {section} statement {' '.join(tokens[:6])!r}")
                name = unescape(tokens[1])
                count += 1
                if section == "COMPONENTS":
                    if len(tokens) < 3 or tokens[2] == "+":
                        raise LayoutError(f"{path}:{where}: component {name} has no master")
                    if name in components:
                        raise LayoutError(f"{path}:{where}: component {name} listed twice")
                    components[name] = tokens[2]
                elif section == "PINS":
                    directions = [tokens[index + 1] for index in range(len(tokens) - 1) if tokens[index] == "DIRECTION"]
                    ports[name] = directions[0] if directions else None
                else:
                    nets[name] = net_statement(tokens, path, where)
            if count != declared[section]:
                raise LayoutError(f"{path}: {section} declares {declared[section]} and holds {count}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise LayoutError(f"{path} has no {section} section")
    return design, components, ports, nets


def net_statement(tokens, path, where):
    pins = []
    use = "SIGNAL"
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        if position + 3 >= len(tokens) or tokens[position + 3] != ")":
            raise LayoutError(f"{path}:{where}: cannot read the pins of net {tokens[1]}")
        pins.append((unescape(tokens[position + 1]), unescape(tokens[position + 2])))
        position += 4
    if position < len(tokens) and tokens[position] != "+":
        raise LayoutError(f"{path}:{where}: cannot read {tokens[position]!r} in net {tokens[1]}")
    for index in range(position, len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            use = tokens[index + 2]
    return pins, use


# NETLIST READING
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no netlist {path}")
    text = path.read_text()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise LayoutError(f"{path} holds modules {modules}, expected exactly one flat module")
    names = {}
    for master, name in INSTANCE.findall(text):
        if master != "module":
            names[name.lstrip("\\")] = master
    if not names:
        raise LayoutError(f"{path} holds no instance")
    return modules[0], names


# CLASSIFICATION
def classify(name, master, synthesized):
    if PHYSICAL_MASTER.fullmatch(master):
        return "physical", family(master)
    if MACRO_MASTER.fullmatch(master):
        return "macro", master
    if SPARE_NAME.fullmatch(name):
        return "spare", family(master)
    if TAP_MASTER.fullmatch(master):
        return "tap_tie", re.sub(r"_\d.*", "_*", name)
    if TIE_MASTER.fullmatch(master):
        return "tap_tie", family(master) + (", synthesized" if name in synthesized else "")
    if name in synthesized:
        return "synthesized", "scan flops SDF*" if master.startswith("SDF") else "other cells"
    for key, label, pattern in NAME_RULES:
        if pattern.fullmatch(name):
            return key, label
    return "unclassified", name


# HOLD CHAINS
class Layout:
    def __init__(self, components, ports, nets, classes):
        self.components = components
        self.ports = ports
        self.classes = classes
        self.pin_net = {}
        self.net_pins = {}
        self.ends_of_net = {}
        for net, (pins, _) in nets.items():
            self.net_pins[net] = pins
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise LayoutError(f"net {net} connects {instance}, which is no component")
                self.pin_net[(instance, pin)] = net

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin) == "INPUT"
        master = self.components[instance]
        if master.startswith("fakeregfile_"):
            return bool(REGFILE_OUTPUT.fullmatch(pin))
        if master == "qai_slice":
            return None
        return pin in OUTPUT_PINS

    def driver(self, net):
        """The pin that drives the net. A slice pin counts as the driver when nothing else can be."""
        pins = self.net_pins.get(net, [])
        known = [pin for pin in pins if self.is_output(*pin)]
        if len(known) == 1:
            return known[0]
        if known:
            raise LayoutError(f"net {net} has {len(known)} drivers")
        blocks = [pin for pin in pins if pin[0] != "PIN" and self.is_output(*pin) is None]
        return blocks[0] if blocks else None

    def loads(self, net):
        return [pin for pin in self.net_pins.get(net, []) if self.is_output(*pin) is not True]

    def is_transparent(self, instance):
        return instance != "PIN" and (self.classes[instance][0] == "hold" or self.classes[instance][1] in PORT_BUFFERS)

    def ends(self, net):
        """The loads of a net, looking through hold buffers and port buffers."""
        if net not in self.ends_of_net:
            self.ends_of_net[net] = set()
            found = set()
            for instance, pin in self.loads(net):
                if pin == "A" and self.is_transparent(instance):
                    found |= self.ends(self.pin_net.get((instance, "Y")))
                else:
                    found.add((instance, pin))
            self.ends_of_net[net] = found
        return self.ends_of_net[net]

    def origin(self, net):
        """The driver of a net, looking back through hold buffers and port buffers."""
        seen = set()
        while True:
            source = self.driver(net)
            if source is None or source[1] != "Y" or not self.is_transparent(source[0]):
                return source
            if source[0] in seen:
                raise LayoutError(f"loop of buffers through {source[0]}")
            seen.add(source[0])
            net = self.pin_net.get((source[0], "A"))


def hold_chains(layout, holds):
    children = defaultdict(list)
    roots = []
    for name in holds:
        if layout.pin_net.get((name, "A")) is None or layout.pin_net.get((name, "Y")) is None:
            raise LayoutError(f"hold buffer {name} ({layout.components[name]}) has no net on A or Y")
        source = layout.driver(layout.pin_net[(name, "A")])
        if source and source[0] in holds and source[1] == "Y":
            children[source[0]].append(name)
        else:
            roots.append(name)

    reached = 0
    longest = (0, None)
    for root in sorted(roots):
        stack = [(root, 1)]
        while stack:
            name, level = stack.pop()
            reached += 1
            longest = max(longest, (level, root), key=lambda chain: chain[0])
            stack.extend((child, level + 1) for child in children[name])
    if reached != len(holds):
        raise LayoutError(f"{len(holds) - reached} hold buffers lie on a loop")
    return roots, longest


def is_slice_pin(layout, end):
    return end[0] != "PIN" and layout.components[end[0]] == "qai_slice"


def is_scan_port(layout, end):
    return ((end[0] == "PIN" or is_slice_pin(layout, end))
            and bool(SCAN_IN_PORT.fullmatch(end[1]) or SCAN_OUT_PORT.fullmatch(end[1])))


# A slice's own scan ports count as scan ports, like the level's.
def path_class(layout, sinks, sources):
    if any(end[0] != "PIN" and layout.components[end[0]].startswith("fakeregfile_") for end in sinks):
        return "regfile"
    if (any(end[1] == "SI" and end[0] != "PIN" and layout.components[end[0]].startswith("SDFH") for end in sinks)
            or any(is_scan_port(layout, end) for end in list(sinks) + sources)):
        return "scan"
    if any(end[0] == "PIN" and layout.ports.get(end[1]) == "INPUT" for end in sources):
        return "input_port"
    if any(is_slice_pin(layout, end) for end in sinks) or any(is_slice_pin(layout, end) for end in sources):
        return "slice_pin"
    return "other"


def sink_kind(layout, end):
    instance, pin = end
    if instance == "PIN":
        return f"{layout.ports.get(pin, 'unknown').lower()} port"
    master = layout.components[instance]
    group = family(master)
    if re.match(r"(SDF|DFF|DHL|DLL|ICG)", group):
        return f"{group} {pin}"
    key, label = layout.classes[instance]
    if key in ("synthesized", "unclassified"):
        return "logic input"
    return f"{label} {pin}"


HOLD_CLASSES = [
    ("regfile", "register-file inputs"),
    ("scan", "scan data"),
    ("input_port", "input ports"),
    ("slice_pin", "slice pins"),
    ("other", "other"),
]


# REPORT
def report(arguments):
    design, components, ports, nets = read_def(arguments.def_file)
    module, synthesized = read_netlist(arguments.netlist)
    level = arguments.level or design
    if design != level or module != level:
        raise LayoutError(f"level {level}, but the DEF holds {design} and the netlist {module}")

    classes = {name: classify(name, master, synthesized) for name, master in components.items()}
    counts = Counter(key for key, _ in classes.values())
    prefixes = Counter(classes.values())
    placed = sum(number for key, number in counts.items() if key != "physical")
    if placed + counts["physical"] != len(components):
        raise LayoutError(f"classes add up to {placed + counts['physical']} of {len(components)} components")
    missing = sorted(set(synthesized) - set(components))
    taps = sum(1 for master in components.values() if TAP_MASTER.fullmatch(master))

    holds = {name for name, (key, _) in classes.items() if key == "hold"}
    layout = Layout(components, ports, nets, classes)
    roots, longest = hold_chains(layout, holds)
    hold_counts = Counter()
    other_sinks = Counter()
    other_buffers = Counter()
    counted = set()
    for name in holds:
        sinks = layout.ends(layout.pin_net[(name, "Y")])
        source = layout.origin(layout.pin_net[(name, "A")])
        kind = path_class(layout, sinks, [source] if source else [])
        hold_counts[kind] += 1
        if kind == "other":
            for end in sinks - counted:
                other_sinks[sink_kind(layout, end)] += 1
            counted |= sinks
            other_buffers[" + ".join(sorted({sink_kind(layout, end) for end in sinks}))] += 1
    if sum(hold_counts.values()) != len(holds):
        raise LayoutError(f"hold classes add up to {sum(hold_counts.values())} of {len(holds)} hold buffers")
    clock_nets = {net for net, (_, use) in nets.items() if use == "CLOCK"}
    clock_off = sorted(name for name, (key, _) in classes.items()
                       if key == "clock" and layout.pin_net.get((name, "Y")) not in clock_nets)

    lines = [f"cell classes of {level}", f"  DEF      {arguments.def_file}", f"  netlist  {arguments.netlist}", ""]
    lines.append(f"{'class':<32} {'instances':>10} {'share':>7}")
    for key, label in CLASSES:
        lines.append(f"{label:<32} {counts[key]:>10} {100.0 * counts[key] / max(placed, 1):>6.1f}%")
    lines.append(f"{'placed instances':<32} {placed:>10}")
    lines.append(f"{'placed, less tap and end cells':<32} {placed - taps:>10}")
    lines.append(f"{'physical only (fill, decap)':<32} {counts['physical']:>10}")
    lines.append(f"{'COMPONENTS':<32} {len(components):>10}")
    lines.append("")
    lines.append(f"{'class':<28} {'name or master':<28} {'instances':>10}")
    for key, label in CLASSES + [("physical", "physical only")]:
        if key == "unclassified":
            continue
        for (found, group), number in sorted(prefixes.items(), key=lambda item: (item[0][0], -item[1])):
            if found == key:
                lines.append(f"{label:<28} {group:<28} {number:>10}")
    lines.append(f"synthesized instances not in the layout: {len(missing)}")
    lines.append(f"clock-tree cells driving a net not marked CLOCK: {len(clock_off)}"
                 + (f" ({', '.join(clock_off[:5])})" if clock_off else ""))
    lines.append("")
    lines.append(f"{'hold buffers by path class':<32} {'buffers':>10}")
    for key, label in HOLD_CLASSES:
        lines.append(f"{label:<32} {hold_counts[key]:>10}")
    lines.append(f"{'hold buffers':<32} {len(holds):>10}")
    lines.append(f"chains {len(roots)}, longest {longest[0]} buffers" + (f" (from {longest[1]})" if longest[1] else ""))
    if other_sinks:
        lines.append("")
        lines.append(f"{'sinks of the other class':<32} {'pins':>10}")
        for kind, number in other_sinks.most_common():
            lines.append(f"{kind:<32} {number:>10}")
        lines.append("")
        lines.append(f"{'other buffers by the sinks they reach':<40} {'buffers':>10}")
        for kind, number in other_buffers.most_common():
            lines.append(f"{kind:<40} {number:>10}")

    unclassified = sorted(name for name, (key, _) in classes.items() if key == "unclassified")
    for name in unclassified[:50]:
        lines.append(f"unclassified: {name} ({components[name]})")
    if len(unclassified) > 50:
        lines.append(f"unclassified: {len(unclassified) - 50} more")
    print("\n".join(lines))

    if arguments.json:
        result = {
            "level": level,
            "def": str(arguments.def_file),
            "netlist": str(arguments.netlist),
            "components": len(components),
            "placed": placed,
            "tap_cells": taps,
            "classes": {key: counts[key] for key, _ in CLASSES + [("physical", "")]},
            "prefixes": {f"{key}/{group}": number for (key, group), number in sorted(prefixes.items())
                         if key != "unclassified"},
            "synthesized_not_in_layout": len(missing),
            "clock_cells_off_clock_nets": len(clock_off),
            "hold": {
                "buffers": len(holds),
                "classes": {key: hold_counts[key] for key, _ in HOLD_CLASSES},
                "chains": len(roots),
                "longest_chain": longest[0],
                "longest_chain_root": longest[1],
                "other_sinks": dict(other_sinks.most_common()),
            },
            "unclassified": unclassified,
        }
        Path(arguments.json).write_text(json.dumps(result, indent=2) + "\n")

    if unclassified:
        print(f"FAIL cell classes {level}: {len(unclassified)} unclassified instances")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the placed instances of a routed level by class.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (LayoutError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL cell classes: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
