#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402
import repeaters  # noqa: E402
from cell_classes import LayoutError  # noqa: E402

VERTICAL = ["M3", "M5", "M7"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTING_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CLASSES = [
    ("plane", "plane broadcast"),
    ("attribute", "arbiter outputs"),
    ("texture", "texture bus"),
    ("slice", "slice outputs"),
    ("quad", "quads"),
    ("clock", "clock"),
    ("other", "other"),
]
UNIT_CLASS = dict(repeaters.UNIT_CLASS, u_ring="other", u_ring_reset_sync="other")


# TECHNOLOGY
def read_rules(path):
    """Minimum width, pitch and spacing by width (parallel run 0) of each routing layer."""
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no technology LEF {path}")
    rules = {}
    layer = None
    table = False
    quoted = False
    for line in path.read_text().splitlines():
        text = line.split("#", 1)[0]
        if quoted or '"' in text:
            quoted = quoted != (text.count('"') % 2 == 1)
            continue
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            rules[layer] = {"spacing": []}
            table = False
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer is None:
            continue
        elif words[0] in ("WIDTH", "PITCH") and not table:
            rules[layer][words[0].lower()] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 3 and not rules[layer]["spacing"]:
            rules[layer]["spacing"].append((0.0, float(words[1])))
        elif words[0] == "SPACINGTABLE":
            table = True
            rules[layer]["spacing"] = []
        elif table and words[0] == "WIDTH":
            rules[layer]["spacing"].append((float(words[1]), float(words[2])))
            if ";" in words:
                table = False
    for name in VERTICAL:
        entry = rules.get(name)
        if not entry or "width" not in entry or "pitch" not in entry or not entry["spacing"]:
            raise LayoutError(f"{path}: no width, pitch or spacing for {name}")
    return rules


def spacing(rules, layer, width):
    found = rules[layer]["spacing"][0][1]
    for low, value in rules[layer]["spacing"]:
        if width >= low:
            found = value
    return found


def read_macro_size(path, macro):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no LEF {path}")
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise LayoutError(f"{path}: no SIZE of {macro}")


# DEF READING
def via_shapes(tokens, path, where):
    """Layer rectangles of a DEF via, drawn as RECTs or generated from a via rule."""
    shapes = []
    index = 2
    params = {}
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                values = [int(tokens[index + 4]), int(tokens[index + 5]), int(tokens[index + 8]), int(tokens[index + 9])]
                shapes.append((layer, *values))
                index += 11
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            params[key] = tokens[index + 2:end]
            index = end
            continue
        index += 1
    if "VIARULE" in params:
        try:
            cut_x, cut_y = map(int, params["CUTSIZE"])
            bottom, _, top = params["LAYERS"]
            space_x, space_y = map(int, params["CUTSPACING"])
            enclosure = list(map(int, params["ENCLOSURE"]))
            rows, columns = map(int, params.get("ROWCOL", ["1", "1"]))
        except (KeyError, ValueError):
            raise LayoutError(f"{path}:{where}: cannot read via {tokens[1]}") from None
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            shapes.append((layer, -width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
    if not shapes:
        raise LayoutError(f"{path}:{where}: via {tokens[1]} has no shapes")
    return shapes


def wiring(tokens, path, where, special):
    """Yields (layer, width, x1, y1, x2, y2) for wire segments and (via name, x, y) for vias."""
    index = 0
    while index < len(tokens) - 1 and not (tokens[index] == "+" and tokens[index + 1] in ROUTING_START):
        index += 1
    if index >= len(tokens) - 1:
        return
    index += 2
    layer = None
    width = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following in ROUTING_START:
                layer, last = None, None
                index += 2
            elif following in ("SHAPE", "MASK", "STYLE"):
                index += 3
            else:
                return
            continue
        if token == "NEW":
            layer, last = None, None
            index += 1
            continue
        if layer is None:
            if token not in SIGNAL_LAYERS and token != "Pad":
                raise LayoutError(f"{path}:{where}: no layer at {token!r} in net {tokens[1]}")
            layer = token
            index += 1
            if special and index < len(tokens) and tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise LayoutError(f"{path}:{where}: cannot read a point {values} in net {tokens[1]}")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                yield layer, width, last[0], last[1], x, y
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("VIRTUAL", "TAPER"):
            index += 1
            last = None if token == "VIRTUAL" else last
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            if last is None:
                raise LayoutError(f"{path}:{where}: via {token} without a point in net {tokens[1]}")
            yield token, last[0], last[1]
            via = repeaters.VIA_NAME.fullmatch(token)
            if via and layer in (f"M{via.group(1)}", f"M{via.group(2)}"):
                layer = f"M{via.group(2)}" if layer == f"M{via.group(1)}" else f"M{via.group(1)}"
            index += 1


def read_def(path, macro):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no DEF {path}")
    layout = {"units": None, "design": None, "tracks": {}, "vias": {}, "macros": {}, "components": {},
              "ports": {}, "nets": {}, "vertical": defaultdict(list), "special": defaultdict(list)}
    declared = {}
    with path.open() as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] in VERTICAL:
                layout["tracks"].setdefault(words[-2], (int(words[2]), int(words[4]), int(words[6])))
            if words[0] not in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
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
                if section == "VIAS":
                    layout["vias"][tokens[1]] = via_shapes(tokens, path, where)
                elif section == "COMPONENTS":
                    layout["components"][name] = tokens[2]
                    if tokens[2] == macro:
                        place = tokens.index("(")
                        layout["macros"][name] = (int(tokens[place + 1]), int(tokens[place + 2]), tokens[place + 4])
                elif section == "PINS":
                    directions = [tokens[i + 1] for i in range(len(tokens) - 1) if tokens[i] == "DIRECTION"]
                    layout["ports"][name] = directions[0] if directions else None
                elif section == "SPECIALNETS":
                    special_net(layout, tokens, path, where)
                else:
                    layout["nets"][name] = cell_classes.net_statement(tokens, path, where)
                    for item in wiring(tokens, path, where, False):
                        if len(item) == 6 and item[0] in VERTICAL and item[2] == item[4] and item[3] != item[5]:
                            layout["vertical"][item[0]].append((item[2], min(item[3], item[5]), max(item[3], item[5]), name))
            if count != declared[section]:
                raise LayoutError(f"{path}: {section} declares {declared[section]} and holds {count}")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in declared:
            raise LayoutError(f"{path} has no {section} section")
    if not layout["units"]:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS line")
    missing = [layer for layer in VERTICAL if layer not in layout["tracks"]]
    if missing:
        raise LayoutError(f"{path} has no vertical TRACKS on {', '.join(missing)}")
    if not layout["macros"]:
        raise LayoutError(f"{path} places no {macro}")
    return layout


def special_net(layout, tokens, path, where):
    for item in wiring(tokens, path, where, True):
        if len(item) == 6:
            layer, width, x1, y1, x2, y2 = item
            if layer not in VERTICAL:
                continue
            half = width // 2
            layout["special"][layer].append((min(x1, x2) - half, min(y1, y2) - half if y1 != y2 else y1 - half,
                                             max(x1, x2) + half, max(y1, y2) + half if y1 != y2 else y1 + half))
        else:
            name, x, y = item
            shapes = layout["vias"].get(name)
            if shapes is None:
                raise LayoutError(f"{path}:{where}: special via {name} is not in the DEF's VIAS")
            for layer, x1, y1, x2, y2 in shapes:
                if layer in VERTICAL:
                    layout["special"][layer].append((x + x1, y + y1, x + x2, y + y2))


# SPINE GEOMETRY
def spine_and_cuts(layout, size, spine_edges):
    units = layout["units"]
    width, height = (round(value * units) for value in size)
    boxes = {}
    for name, (x, y, orient) in layout["macros"].items():
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + w, y + h)
    if spine_edges:
        low, high = (round(value * units) for value in spine_edges)
    else:
        centre = (min(box[0] for box in boxes.values()) + max(box[2] for box in boxes.values())) / 2
        west = [box for box in boxes.values() if box[2] <= centre]
        east = [box for box in boxes.values() if box[0] >= centre]
        if not west or not east:
            raise LayoutError("the slices do not stand in two columns")
        low, high = max(box[2] for box in west), min(box[0] for box in east)
    rows = sorted({(box[1], box[3]) for box in boxes.values()})
    names = ["/".join(sorted(name.replace("u_", "") for name, box in boxes.items() if (box[1], box[3]) == row)) for row in rows]
    cuts = []
    for index, (bottom, top) in enumerate(rows):
        cuts.append((f"{names[index]}", (bottom + top) // 2))
        if index + 1 < len(rows):
            cuts.append((f"channel above", (top + rows[index + 1][0]) // 2))
    return (low, high), cuts


def free_tracks(layout, rules, layer, spine, y, window):
    """Tracks of a layer inside the spine, and those that no special shape near the cut blocks."""
    units = layout["units"]
    start, count, step = layout["tracks"][layer]
    tracks = [start + index * step for index in range(count) if spine[0] < start + index * step < spine[1]]
    wire = rules[layer]["width"] * units / 2
    reach = []
    for x1, y1, x2, y2 in layout["special"][layer]:
        if y2 < y - window or y1 > y + window or x2 < spine[0] - units or x1 > spine[1] + units:
            continue
        gap = spacing(rules, layer, min(x2 - x1, y2 - y1) / units) * units
        reach.append((x1 - gap - wire, x2 + gap + wire))
    merged = []
    for low, high in sorted(reach):
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    blocked = 0
    position = 0
    for track in tracks:
        while position < len(merged) and merged[position][1] <= track:
            position += 1
        if position < len(merged) and merged[position][0] < track:
            blocked += 1
    return len(tracks), len(tracks) - blocked, len(reach)


# BUS CLASSES
class SpineTrees(repeaters.Trees):
    def point_tag(self, instance, pin, launch):
        if launch and instance != "PIN" and self.components[instance] == self.slice_master:
            return "slice" if not repeaters.SCAN_NAME.fullmatch(pin) else "scan"
        return super().point_tag(instance, pin, launch)


def net_classes(layout, netlist, slice_lef, slice_master):
    module, synthesized = cell_classes.read_netlist(netlist)
    if module != layout["design"]:
        raise LayoutError(f"the DEF holds {layout['design']} and the netlist {module}")
    synthesized = set(synthesized)
    components = layout["components"]
    classes = {name: cell_classes.classify(name, master, synthesized) for name, master in components.items()}
    trees = SpineTrees(components, layout["ports"], layout["nets"], classes,
                       repeaters.read_lef_directions(slice_lef, slice_master), slice_master)
    found = {}
    for tree in trees.build():
        if layout["nets"][tree["root"]][1] == "CLOCK":
            key = "clock"
        else:
            launch = {UNIT_CLASS.get(tag, tag) for tag in trees.launch_tags(tree["root"])}
            if not launch - {"constant"}:
                launch = {UNIT_CLASS.get(tag, tag) for tag in trees.capture_tags(tree["sinks"])}
            key = next((name for name, _ in CLASSES[:5] if name in launch), "other")
        for net in tree["nets"]:
            found[net] = key
    return found


# REPORT
def report(arguments):
    rules = read_rules(arguments.tech_lef)
    size = read_macro_size(arguments.slice_lef, arguments.slice_master)
    layout = read_def(arguments.def_file, arguments.slice_master)
    units = layout["units"]
    spine, cuts = spine_and_cuts(layout, size, arguments.spine)
    window = round(arguments.window * units)
    classes = net_classes(layout, arguments.netlist, arguments.slice_lef, arguments.slice_master)

    rows = []
    for label, y in cuts:
        entry = {"cut": label, "y_um": y / units, "tracks": {}, "nets": {}}
        crossing = defaultdict(set)
        for layer in VERTICAL:
            total, free, shapes = free_tracks(layout, rules, layer, spine, y, window)
            entry["tracks"][layer] = {"all": total, "free": free, "special_shapes": shapes}
            for x, low, high, net in layout["vertical"][layer]:
                if spine[0] < x < spine[1] and low < y < high:
                    crossing[net].add(layer)
        table = {key: Counter() for key, _ in CLASSES}
        for net, layers in crossing.items():
            key = classes.get(net)
            if key is None:
                raise LayoutError(f"net {net} crosses the spine but lies on no tree")
            table[key]["nets"] += 1
            for layer in layers:
                table[key][layer] += 1
        entry["nets"] = {key: dict(value) for key, value in table.items()}
        entry["crossing"] = len(crossing)
        rows.append(entry)

    lines = [f"Spine tracks and crossing nets, run {arguments.run}", f"  DEF  {arguments.def_file}",
             f"  spine x {spine[0] / units:.3f} to {spine[1] / units:.3f} um ({(spine[1] - spine[0]) / units:.3f} um);"
             f" a track is blocked by a power shape on its layer within +/-{arguments.window:g} um of the cut"
             " whose edge lies closer than the spacing for its width plus half a minimum wire", ""]
    header = f"{'cut':<18} {'y um':>7}  " + " ".join(f"{layer + ' all':>7} {layer + ' free':>7}" for layer in VERTICAL)
    header += "  " + " ".join(f"{layer + ' used':>7}" for layer in VERTICAL) + f" {'nets':>6}"
    lines.append(header)
    for entry in rows:
        used = Counter()
        for value in entry["nets"].values():
            used.update({layer: value.get(layer, 0) for layer in VERTICAL})
        lines.append(f"{entry['cut']:<18} {entry['y_um']:>7.1f}  "
                     + " ".join(f"{entry['tracks'][layer]['all']:>7} {entry['tracks'][layer]['free']:>7}" for layer in VERTICAL)
                     + "  " + " ".join(f"{used[layer]:>7}" for layer in VERTICAL) + f" {entry['crossing']:>6}")
    lines.append("")
    lines.append("Crossing nets by bus and layer (nets: M3 / M5 / M7)")
    lines.append(f"{'cut':<18} " + " ".join(f"{label:>22}" for _, label in CLASSES))
    for entry in rows:
        cells = []
        for key, _ in CLASSES:
            value = entry["nets"][key]
            cells.append(f"{value.get('nets', 0):>5}: {value.get('M3', 0):>4}/{value.get('M5', 0):>4}/{value.get('M7', 0):>4}")
        lines.append(f"{entry['cut']:<18} " + " ".join(f"{cell:>22}" for cell in cells))
    lines.append("A net that crosses a cut on two layers counts once in nets and once on each layer.")
    if not any(entry["crossing"] for entry in rows):
        raise LayoutError("no routed net crosses the spine: the DEF holds no signal routes")
    text = "\n".join(lines)
    print(text)
    if arguments.txt:
        Path(arguments.txt).write_text(text + "\n")
    if arguments.json:
        result = {"run": arguments.run, "generator": "scripts/spine_tracks.py", "def": str(arguments.def_file),
                  "spine_um": [spine[0] / units, spine[1] / units], "window_um": arguments.window, "cuts": rows}
        Path(arguments.json).write_text(json.dumps(result, indent=2) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the spine's vertical tracks, free and blocked by power, "
                                     "against the signal nets that cross it.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, which tells synthesized instances by name")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-master", default="qai_slice")
    parser.add_argument("--spine", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="spine edges in um (default: between the slice columns)")
    parser.add_argument("--window", type=float, default=0.27, help="half height of the band around a cut, in um")
    parser.add_argument("--run", required=True)
    parser.add_argument("--txt")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (LayoutError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"FAIL spine_tracks: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
