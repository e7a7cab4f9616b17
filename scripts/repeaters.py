#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402
from cell_classes import LayoutError  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
VIA_NAME = re.compile(r"VIA(\d)(\d)\w*")
REGISTER_MASTER = re.compile(r"(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+")
UNIT = re.compile(r"(u_[A-Za-z0-9_]+)\.")

# NET CLASSES
# A tree is named after what launches it: the unit of the register, the port or the slice pin
# at its root, found back through the logic when the root is an unnamed gate. Only a tree
# with no launch point at all (constants) is named after its sinks.
CLASSES = [
    ("texture", "texture bus"),
    ("ring", "ring"),
    ("attribute", "attribute ports"),
    ("plane", "plane broadcast"),
    ("quad", "quad steering"),
    ("other", "other"),
]
UNIT_CLASS = {
    "u_tex_north": "texture", "u_tex_south": "texture",
    "u_ring": "ring", "u_ring_reset_sync": "ring",
    "u_port0": "attribute", "u_port1": "attribute", "u_port2": "attribute", "u_port3": "attribute",
    "u_arb0": "attribute", "u_arb1": "attribute", "u_arb2": "attribute", "u_arb3": "attribute",
    "u_bcast": "plane", "u_tracker": "plane",
    "u_steer": "quad",
}
PORT_CLASS = [
    (re.compile(r"tex_(in|out)(\[\d+\])?"), "texture"),
    (re.compile(r"ring_\w+"), "ring"),
    (re.compile(r"attr\d_\w+"), "attribute"),
    (re.compile(r"plane_(valid|ready|data)(\[\d+\])?"), "plane"),
    (re.compile(r"quad_(valid|ready|data)(\[\d+\])?"), "quad"),
]
SLICE_PIN_CLASS = [
    (re.compile(r"beat_(valid|data|last|take)(\[\d+\])?"), "attribute"),
    (re.compile(r"(plane_valid|plane_data|retire_valid|retire_slot)(\[\d+\])?"), "plane"),
    (re.compile(r"(quad_valid|quad_data|quad_credit)(\[\d+\])?"), "quad"),
]
SCAN_NAME = re.compile(r"scan_(en|in|out)(\[\d+\])?")
SCAN_PINS = {"SI", "SE"}


# DEF READING
def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no DEF {path}")
    design = None
    units = None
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
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise LayoutError(f"{path}:{number}: cannot read {line.strip()!r}")
            declared[section] = int(words[1])
            count = 0
            for where, tokens in cell_classes.statements(lines, path, section):
                if len(tokens) < 2 or tokens[0] != "-":
                    raise LayoutError(f"{path}:{where}: cannot read a {section} statement {' '.join(tokens[:6])!r}")
                name = cell_classes.unescape(tokens[1])
                count += 1
                if section == "COMPONENTS":
                    if len(tokens) < 3 or tokens[2] == "+":
                        raise LayoutError(f"{path}:{where}: component {name} has no master")
                    components[name] = tokens[2]
                elif section == "PINS":
                    directions = [tokens[index + 1] for index in range(len(tokens) - 1) if tokens[index] == "DIRECTION"]
                    ports[name] = directions[0] if directions else None
                else:
                    pins, use = cell_classes.net_statement(tokens, path, where)
                    nets[name] = (pins, use, wire_lengths(tokens, path, where))
            if count != declared[section]:
                raise LayoutError(f"{path}: {section} declares {declared[section]} and holds {count}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise LayoutError(f"{path} has no {section} section")
    if not units:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS line")
    lengths = {name: {layer: value / units for layer, value in wires.items()} for name, (_, _, wires) in nets.items()}
    return design, components, ports, {name: (pins, use) for name, (pins, use, _) in nets.items()}, lengths


def wire_lengths(tokens, path, where):
    """Routed length of a net by layer, in database units, from its wiring statements."""
    lengths = defaultdict(float)
    index = 0
    count = len(tokens)
    while index < count - 1:
        if tokens[index] == "+" and tokens[index + 1] in ROUTING_START:
            index += 2
            break
        index += 1
    else:
        return lengths
    layer = None
    last = None
    virtual = False
    while index < count:
        token = tokens[index]
        if token == "+":
            if index + 1 < count and tokens[index + 1] in ROUTING_START:
                layer, last = None, None
                index += 2
                continue
            break
        if token == "NEW":
            layer, last = None, None
            index += 1
            continue
        if layer is None:
            if token not in LAYERS and not re.fullmatch(r"M\d+|Pad", token):
                raise LayoutError(f"{path}:{where}: no layer at {token!r} in net {tokens[1]}")
            layer = token
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise LayoutError(f"{path}:{where}: cannot read a point {values} in net {tokens[1]}")
            x = last[0] if values[0] == "*" and last else coordinate(values[0], path, where)
            y = last[1] if values[1] == "*" and last else coordinate(values[1], path, where)
            if last is not None and not virtual:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            virtual = False
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            via = VIA_NAME.fullmatch(token)
            if not via:
                raise LayoutError(f"{path}:{where}: cannot read {token!r} in the wiring of net {tokens[1]}")
            low, high = f"M{via.group(1)}", f"M{via.group(2)}"
            layer = high if layer == low else low
            index += 1
    return lengths


def coordinate(text, path, where):
    try:
        return int(text)
    except ValueError:
        raise LayoutError(f"{path}:{where}: not a coordinate {text!r}") from None


def read_lef_directions(path, macro):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no LEF {path}")
    directions = {}
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:1] == ["DIRECTION"]:
            directions[pin] = words[1]
    if not directions:
        raise LayoutError(f"{path}: no pins of {macro}")
    return directions


# TREES
def bus(pin):
    return pin.split("[", 1)[0]


class Trees:
    def __init__(self, components, ports, nets, classes, slice_pins, slice_master):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.classes = classes
        self.slice_pins = slice_pins
        self.slice_master = slice_master
        self.pin_net = {}
        for net, (pins, _) in nets.items():
            for instance, pin in pins:
                if instance != "PIN" and instance not in components:
                    raise LayoutError(f"net {net} connects {instance}, which is no component")
                self.pin_net[(instance, pin)] = net
        self.launch_memo = {}
        self.capture_memo = {}

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin) == "INPUT"
        master = self.components[instance]
        if master == self.slice_master:
            direction = self.slice_pins.get(pin)
            if direction is None:
                raise LayoutError(f"slice pin {instance}/{pin} is not in the slice's abstract")
            return direction == "OUTPUT"
        return pin in cell_classes.OUTPUT_PINS

    def driver(self, net):
        drivers = [pin for pin in self.nets[net][0] if self.is_output(*pin)]
        if len(drivers) > 1:
            raise LayoutError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def is_transparent(self, instance):
        key, label = self.classes[instance]
        if key == "repair":
            return is_buffer(self.components[instance])
        return key == "hold" or label in ("input*", "output*")

    def is_repeater(self, instance):
        return self.classes[instance][0] == "repair" and is_buffer(self.components[instance])

    def output_net(self, instance):
        net = self.pin_net.get((instance, "Y"))
        if net is None or self.pin_net.get((instance, "A")) is None:
            raise LayoutError(f"buffer {instance} ({self.components[instance]}) has no net on A or Y")
        return net

    def build(self):
        trees = []
        owner = {}
        for net in self.nets:
            source = self.driver(net)
            if source and source[0] != "PIN" and self.is_transparent(source[0]):
                continue
            tree = {"root": net, "driver": source, "nets": [], "repeaters": [], "sinks": []}
            stack = [net]
            while stack:
                current = stack.pop()
                tree["nets"].append(current)
                for instance, pin in self.nets[current][0]:
                    if (instance, pin) == source or self.is_output(instance, pin):
                        continue
                    if instance != "PIN" and pin == "A" and self.is_transparent(instance):
                        if instance in owner:
                            raise LayoutError(f"buffer {instance} is reached from {owner[instance]} and {net}")
                        owner[instance] = net
                        if self.is_repeater(instance):
                            tree["repeaters"].append(instance)
                        stack.append(self.output_net(instance))
                    else:
                        tree["sinks"].append((instance, pin))
            trees.append(tree)
        missing = [name for name in self.classes if self.classes[name][0] in ("repair", "hold")
                   and self.is_transparent(name) and name not in owner and self.pin_net.get((name, "A")) is not None]
        if missing:
            raise LayoutError(f"{len(missing)} buffers lie on no tree (a loop of buffers), first {missing[:5]}")
        return trees

    # Launch and capture points
    def point_tag(self, instance, pin, launch):
        """Tag of a pin that starts or ends a path, or None for a gate to look through."""
        if instance == "PIN":
            if SCAN_NAME.fullmatch(pin):
                return "scan"
            for pattern, key in PORT_CLASS:
                if pattern.fullmatch(pin):
                    return key
            return f"port {bus(pin)}"
        master = self.components[instance]
        key, label = self.classes[instance]
        if master == self.slice_master:
            if SCAN_NAME.fullmatch(pin):
                return "scan"
            for pattern, found in SLICE_PIN_CLASS:
                if pattern.fullmatch(pin):
                    return found
            return f"slice {bus(pin)}"
        if not launch and pin in SCAN_PINS:
            return "scan"
        if key == "scan":
            return "scan"
        if key == "clock":
            return "clock"
        if key == "tap_tie":
            return "constant"
        unit = UNIT.match(instance)
        if unit:
            return unit.group(1)
        if REGISTER_MASTER.fullmatch(master):
            return f"register {instance}"
        return None

    def launch_tags(self, net):
        source = self.driver(net)
        if source is None:
            return frozenset()
        instance, pin = source
        tag = self.point_tag(instance, pin, True)
        if tag is not None:
            return frozenset([tag])
        return self.cone(instance, True)

    def capture_tags(self, sinks):
        tags = set()
        for instance, pin in sinks:
            tag = self.point_tag(instance, pin, False)
            tags |= {tag} if tag is not None else self.cone(instance, False)
        return frozenset(tags)

    def cone(self, start, launch):
        """Tags of the launch (or capture) points of an unnamed gate, through logic and buffers."""
        memo = self.launch_memo if launch else self.capture_memo
        if start in memo:
            return memo[start]
        memo[start] = frozenset()
        stack = [(start, iter(self.cell_neighbours(start, launch)))]
        found = {start: set()}
        while stack:
            instance, neighbours = stack[-1]
            step = next(neighbours, None)
            if step is None:
                stack.pop()
                memo[instance] = frozenset(found.pop(instance))
                if stack:
                    found[stack[-1][0]] |= memo[instance]
                continue
            other, pin = step
            tag = self.point_tag(other, pin, launch) if not (other != "PIN" and self.is_transparent(other)) else None
            if tag is not None:
                found[instance].add(tag)
            elif other in memo:
                found[instance] |= memo[other]
            else:
                memo[other] = frozenset()
                found[other] = set()
                stack.append((other, iter(self.cell_neighbours(other, launch))))
        return memo[start]

    def cell_neighbours(self, instance, launch):
        """Drivers of the inputs of a cell, or the loads of its outputs."""
        neighbours = []
        for (owner, pin), net in self.pin_net_of(instance):
            output = self.is_output(owner, pin)
            if launch and not output:
                source = self.driver(net)
                if source:
                    neighbours.append(source)
            elif not launch and output:
                neighbours.extend(end for end in self.nets[net][0] if not self.is_output(*end))
        return neighbours

    def pin_net_of(self, instance):
        if not hasattr(self, "pins_of"):
            self.pins_of = defaultdict(list)
            for (owner, pin), net in self.pin_net.items():
                if owner != "PIN":
                    self.pins_of[owner].append(((owner, pin), net))
        return self.pins_of[instance]


def class_of(tags):
    named = {UNIT_CLASS.get(tag, tag) for tag in tags}
    for key, _ in CLASSES[:-1]:
        if key in named:
            return key
    return None


def classify_tree(trees, tree):
    if trees.nets[tree["root"]][1] == "CLOCK":
        return "clock", "clock"
    sinks = tree["sinks"]
    capture = trees.capture_tags(sinks)
    if sinks and capture <= {"scan"}:
        return "other", "scan"
    launch = trees.launch_tags(tree["root"])
    found = class_of(launch)
    if found:
        return found, None
    if not (launch - {"constant"}):
        found = class_of(capture - {"scan"})
        if found:
            return found, None
    detail = sorted(re.sub(r"^register .*", "unnamed register", tag) for tag in launch) or ["undriven"]
    return "other", " + ".join(detail)


# LIBERTY
def liberty_group(text, kind, name):
    match = re.search(r"\b" + kind + r"\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_buffers(path, names, slew):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    head = text[:text.find("cell (")]
    units = {
        "capacitive_load_unit": re.search(r"capacitive_load_unit\s*\(([^)]*)\)", head),
        "pulling_resistance_unit": re.search(r"pulling_resistance_unit\s*:\s*\"([^\"]+)\"", head),
        "time_unit": re.search(r"time_unit\s*:\s*\"([^\"]+)\"", head),
    }
    found = {key: match.group(1).replace(" ", "").lower() if match else None for key, match in units.items()}
    if found != {"capacitive_load_unit": "1,ff", "pulling_resistance_unit": "1kohm", "time_unit": "1ps"}:
        raise LayoutError(f"{path}: units {found}, expected fF, kohm and ps")
    conditions = re.search(r"nom_voltage\s*:\s*([\d.]+)", head), re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not all(conditions):
        raise LayoutError(f"{path}: no nominal voltage or temperature")
    buffers = {}
    for name in names:
        cell = liberty_group(text, "cell", name)
        if cell is None:
            raise LayoutError(f"{path}: no cell {name}")
        pin_a = liberty_group(cell, "pin", "A")
        pin_y = liberty_group(cell, "pin", "Y")
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin_a or "")
        if pin_y is None or capacitance is None:
            raise LayoutError(f"{path}: {name} has no pin A capacitance or pin Y")
        fits = []
        for table in ("cell_rise", "cell_fall"):
            group = re.search(table + r"\s*\([^)]*\)\s*\{(.*?)\}", pin_y, re.S)
            if not group:
                raise LayoutError(f"{path}: {name} has no {table} table")
            body = group.group(1)
            index_1 = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", body).group(1))
            index_2 = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", body).group(1))
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
            if len(rows) != len(index_1) or any(len(values) != len(index_2) for values in rows):
                raise LayoutError(f"{path}: {name} {table} table does not match its indices")
            if slew not in index_1:
                raise LayoutError(f"{path}: {name} {table} has no row at an input slew of {slew} ps")
            fits.append(linear_fit(index_2, rows[index_1.index(slew)]))
        resistance = sum(fit[0] for fit in fits) / 2
        intrinsic = sum(fit[1] for fit in fits) / 2
        buffers[name] = {"drive_kohm": resistance, "intrinsic_ps": intrinsic, "input_ff": float(capacitance.group(1))}
    return buffers, {"voltage": float(conditions[0].group(1)), "temperature": float(conditions[1].group(1))}


def linear_fit(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    return slope, mean_y - slope * mean_x


def read_layer_rc(paths):
    """Unit resistance and capacitance per layer from set_layer_rc lines; a later file wins."""
    layers = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LayoutError(f"no RC file {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_layer_rc" or "-layer" not in words:
                continue
            layer = words[words.index("-layer") + 1]
            entry = layers.setdefault(layer, {})
            for option, key in (("-resistance", "r"), ("-capacitance", "c")):
                if option in words:
                    try:
                        entry[key] = float(words[words.index(option) + 1])
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}:{number}: cannot read {line.strip()!r}") from None
    return layers


# Delay of one stage: the buffer's fitted intrinsic delay and drive resistance, and the 50%
# delay of a distributed wire (0.38 r c L^2 and 0.69 r L C_in), into the next buffer's input.
WIRE_DISTRIBUTED = 0.38
WIRE_LUMPED = 0.69


def is_buffer(master):
    """Repair also rebuilds gates (remap*), which are no repeaters."""
    return re.match(r"(BUF|HB)", master) is not None


def optimum(buffer, r, c):
    fixed = buffer["intrinsic_ps"] + buffer["drive_kohm"] * buffer["input_ff"]
    spacing = math.sqrt(fixed / (WIRE_DISTRIBUTED * r * c))
    stage = (fixed + buffer["drive_kohm"] * c * spacing + WIRE_LUMPED * r * spacing * buffer["input_ff"]
             + WIRE_DISTRIBUTED * r * c * spacing ** 2)
    return spacing, stage / spacing * 1000.0


# REPORT
def report(arguments):
    design, components, ports, nets, lengths = read_def(arguments.def_file)
    module, synthesized = cell_classes.read_netlist(arguments.netlist)
    if design != arguments.level or module != arguments.level:
        raise LayoutError(f"level {arguments.level}, but the DEF holds {design} and the netlist {module}")
    slice_pins = read_lef_directions(arguments.slice_lef, arguments.slice_master)
    synthesized = set(synthesized)
    classes = {name: cell_classes.classify(name, master, synthesized) for name, master in components.items()}
    unclassified = sorted(name for name, (key, _) in classes.items() if key == "unclassified")
    if unclassified:
        raise LayoutError(f"{len(unclassified)} instances fit no cell class, first {unclassified[:5]}")
    repeaters = {name for name, (key, _) in classes.items() if key == "repair" and is_buffer(components[name])}
    rebuilt = sorted(name for name, (key, _) in classes.items() if key == "repair" and not is_buffer(components[name]))
    if not repeaters:
        raise LayoutError("no setup or electrical repair buffer in the layout")

    trees = Trees(components, ports, nets, classes, slice_pins, arguments.slice_master)
    found = trees.build()
    placed = sum(len(tree["repeaters"]) for tree in found)
    if placed != len(repeaters):
        raise LayoutError(f"{placed} of {len(repeaters)} repeaters lie on a tree")

    empty = {"repeaters": 0, "trees": 0, "buffered_trees": 0, "length_um": 0.0, "buffered_length_um": 0.0,
             "layers_um": Counter(), "buffered_layers_um": Counter(), "masters": Counter(), "detail": Counter()}
    table = {key: {name: (value.copy() if isinstance(value, Counter) else value) for name, value in empty.items()}
             for key, _ in CLASSES + [("clock", "clock")]}
    for tree in found:
        key, detail = classify_tree(trees, tree)
        entry = table[key]
        wires = Counter()
        for net in tree["nets"]:
            wires.update(lengths[net])
        length = sum(wires.values())
        entry["trees"] += 1
        entry["length_um"] += length
        entry["layers_um"].update(wires)
        if tree["repeaters"]:
            entry["repeaters"] += len(tree["repeaters"])
            entry["buffered_trees"] += 1
            entry["buffered_length_um"] += length
            entry["buffered_layers_um"].update(wires)
            entry["masters"].update(components[name] for name in tree["repeaters"])
            if detail:
                entry["detail"][detail] += len(tree["repeaters"])
    total = sum(entry["repeaters"] for entry in table.values())
    if total != len(repeaters):
        raise LayoutError(f"classes add up to {total} of {len(repeaters)} repeaters")

    layers_rc = read_layer_rc(arguments.rc)
    buffers, conditions = read_buffers(arguments.liberty, arguments.buffer, arguments.slew)
    spacing = {}
    for layer in LAYERS[1:]:
        rc = layers_rc.get(layer, {})
        if "r" not in rc or "c" not in rc:
            raise LayoutError(f"no resistance or capacitance of {layer} in {', '.join(map(str, arguments.rc))}")
        spacing[layer] = {"r_ohm_per_um": rc["r"] * 1000.0, "c_ff_per_um": rc["c"], "buffers": {}}
        for name, buffer in buffers.items():
            distance, delay = optimum(buffer, rc["r"], rc["c"])
            spacing[layer]["buffers"][name] = {"spacing_um": distance, "delay_ps_per_mm": delay}

    lines = [f"Repeaters of {arguments.level} by net class, run {arguments.run}",
             f"  DEF      {arguments.def_file}", f"  netlist  {arguments.netlist}", ""]
    lines.append(f"{'class':<18} {'repeaters':>9} {'trees':>7} {'all':>6} {'routed mm':>10} {'mean um':>8} "
                 f"{'rep/100um':>9} {'um/rep':>7}  " + " ".join(f"{layer:>4}" for layer in LAYERS[1:]))
    for key, label in CLASSES + [("clock", "clock nets")]:
        entry = table[key]
        if key == "clock" and entry["repeaters"] == 0:
            continue
        length = entry["buffered_length_um"]
        split = " ".join(f"{100.0 * entry['buffered_layers_um'][layer] / length:>3.0f}%" if length else "   -"
                         for layer in LAYERS[1:])
        lines.append(f"{label:<18} {entry['repeaters']:>9} {entry['buffered_trees']:>7} {entry['trees']:>6} "
                     f"{length / 1000.0:>10.2f} {length / max(entry['buffered_trees'], 1):>8.1f} "
                     f"{100.0 * entry['repeaters'] / length if length else 0.0:>9.3f} "
                     f"{length / entry['repeaters'] if entry['repeaters'] else 0.0:>7.1f}  {split}")
    lines.append(f"{'total':<18} {total:>9} {sum(entry['buffered_trees'] for entry in table.values()):>7} "
                 f"{sum(entry['trees'] for entry in table.values()):>6}")
    lines.append("Trees are counted with repeaters ('trees') and in all ('all'); lengths, densities and the")
    lines.append("layer split are those of the trees with repeaters. M1 carries no routed wire of these trees."
                 if not any(entry["buffered_layers_um"]["M1"] for entry in table.values())
                 else "M1 wiring is in the routed length but not in the split.")
    clock = table["clock"]
    lines.append(f"Clock nets: {clock['trees']} trees, {clock['length_um'] / 1000.0:.2f} mm routed, "
                 f"{clock['repeaters']} repeaters.")
    lines.append(f"Gates that repair rebuilt (remap*, not repeaters): {len(rebuilt)}.")
    lines.append("")
    lines.append(f"{'all trees of a class':<18} {'routed mm':>10} {'mean um':>8}  " + " ".join(f"{layer:>4}" for layer in LAYERS[1:]))
    for key, label in CLASSES:
        entry = table[key]
        length = entry["length_um"]
        split = " ".join(f"{100.0 * entry['layers_um'][layer] / length:>3.0f}%" if length else "   -" for layer in LAYERS[1:])
        lines.append(f"{label:<18} {length / 1000.0:>10.2f} {length / max(entry['trees'], 1):>8.1f}  {split}")
    lines.append("")
    lines.append("Repeaters of the other class by what launches their tree")
    for detail, number in table["other"]["detail"].most_common(12):
        lines.append(f"  {number:>6}  {detail}")
    lines.append("")
    lines.append(f"Optimal repeater spacing at SS ({conditions['voltage']:.2f} V, {conditions['temperature']:.0f} degC), "
                 f"from {Path(arguments.liberty).name}")
    lines.append(f"Buffers fitted at an input slew of {arguments.slew:g} ps: delay = t0 + R_drv * C_load over the load index.")
    lines.append("L_opt = sqrt((t0 + R_drv*C_in) / (0.38 r c)); stage delay t0 + R_drv (c L + C_in) + 0.69 r L C_in + 0.38 r c L^2.")
    lines.append(f"{'buffer':<20} {'R_drv kohm':>10} {'t0 ps':>7} {'C_in fF':>8}")
    for name, buffer in buffers.items():
        lines.append(f"{name:<20} {buffer['drive_kohm']:>10.3f} {buffer['intrinsic_ps']:>7.2f} {buffer['input_ff']:>8.3f}")
    lines.append("")
    short = [re.sub(r"_ASAP7_75t_\w+", "", name) for name in buffers]
    lines.append(f"{'layer':<6} {'r ohm/um':>8} {'c fF/um':>8}  " + " ".join(f"{name + ' um':>10} {'ps/mm':>6}" for name in short))
    for layer, entry in spacing.items():
        cells = " ".join(f"{value['spacing_um']:>10.0f} {value['delay_ps_per_mm']:>6.0f}" for value in entry["buffers"].values())
        lines.append(f"{layer:<6} {entry['r_ohm_per_um']:>8.1f} {entry['c_ff_per_um']:>8.3f}  {cells}")
    lines.append(f"Layer RC from {', '.join(Path(path).name for path in arguments.rc)} (kohm/um and fF/um, the Liberty's units).")
    text = "\n".join(lines)
    print(text)
    Path(arguments.txt).write_text(text + "\n")

    result = {
        "run": arguments.run,
        "generator": "scripts/repeaters.py",
        "level": arguments.level,
        "def": str(arguments.def_file),
        "netlist": str(arguments.netlist),
        "repeaters": len(repeaters),
        "classes": {key: {"repeaters": entry["repeaters"], "trees_with_repeaters": entry["buffered_trees"],
                          "trees": entry["trees"], "routed_um": entry["buffered_length_um"],
                          "routed_um_all_trees": entry["length_um"],
                          "layers_um": {layer: entry["buffered_layers_um"][layer] for layer in LAYERS},
                          "layers_um_all_trees": {layer: entry["layers_um"][layer] for layer in LAYERS},
                          "masters": dict(entry["masters"].most_common()),
                          "detail": dict(entry["detail"].most_common())}
                    for key, entry in table.items()},
        "buffers": buffers,
        "slew_ps": arguments.slew,
        "conditions": conditions,
        "spacing": spacing,
    }
    Path(arguments.json).write_text(json.dumps(result, indent=2) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count a routed level's repeaters by net class, with optimal spacing per layer.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, which tells synthesized instances by name")
    parser.add_argument("--level", default="qai_top")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-master", default="qai_slice")
    parser.add_argument("--liberty", required=True, help="SS Liberty of the buffers")
    parser.add_argument("--buffer", action="append", required=True)
    parser.add_argument("--slew", type=float, default=40.0)
    parser.add_argument("--rc", action="append", required=True, help="Tcl files with set_layer_rc, in the order the flow reads them")
    parser.add_argument("--run", required=True)
    parser.add_argument("--txt", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (LayoutError, OSError, UnicodeDecodeError, EOFError, ValueError) as error:
        print(f"FAIL repeaters: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
