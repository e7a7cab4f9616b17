#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy


class ReportError(Exception):
    pass


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"spare_(\d{3})_(\w+)")
LEVEL_CELL = re.compile(r"\w+_ASAP7_75t_[RL]")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+")
KIND = re.compile(r"(INV|BUF|NAND2|NOR2|AOI21|OAI21|XOR2|XNOR2|SDFH|TIELO|TIEHI)")
KIND_NAMES = {"SDFH": "FF", "TIELO": "TIE", "TIEHI": "TIE"}
SCAN_REPEATER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_[RL]")


# INPUTS
def read_cells(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
    if not sizes:
        raise ReportError("the LEF files give no cell size")
    return sizes, outputs


def section(text, path, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        raise ReportError(f"{path}: no {name} section")
    return int(start.group(1)), text[start.end():end]


def read_components(path, text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReportError(f"{path}: no UNITS")
    scale = float(units.group(1))
    declared, body = section(text, path, "COMPONENTS")
    components = []
    for line in body.splitlines():
        if not line.strip().startswith("-"):
            if line.strip() and not line.strip().startswith("+") and line.strip() != ";":
                raise ReportError(f"{path}: cannot read {line.strip()!r}")
            continue
        match = COMPONENT.match(line)
        if not match:
            raise ReportError(f"{path}: cannot read {line.strip()!r}")
        name, master, _, x, y, _ = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if len(components) != declared:
        raise ReportError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return components


# The spare settings of a level's config.mk, with continued lines joined.
def read_plan(path):
    text = Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(QAI_SPARE_\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    if "QAI_SPARE_CELLS" not in settings or "QAI_SPARE_GROUPS" not in settings:
        raise ReportError(f"{path}: no QAI_SPARE_CELLS or QAI_SPARE_GROUPS")
    plan = {}
    for key in ("QAI_SPARE_CELLS", "QAI_SPARE_ANCHOR_CELLS"):
        words = settings.get(key, [])
        if len(words) % 2:
            raise ReportError(f"{path}: {key} is not suffix and master pairs")
        plan[key] = dict(zip(words[0::2], words[1::2]))
    try:
        plan["groups"] = int(settings["QAI_SPARE_GROUPS"][0])
    except (IndexError, ValueError):
        raise ReportError(f"{path}: QAI_SPARE_GROUPS is not a number") from None
    return plan


# Only the connections ahead of the first "+" are read; the wiring after it is skipped.
def read_nets(path, text):
    declared, body = section(text, path, "NETS")
    nets = {}
    name = None
    connecting = False
    for line in body.splitlines():
        stripped = line.strip()
        if name is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise ReportError(f"{path}: cannot read net line {stripped[:80]!r}")
            _, name, stripped = (stripped.split(None, 2) + [""])[:3]
            name = name.replace("\\", "")
            nets[name] = []
            connecting = True
        if connecting:
            head, plus, _ = stripped.partition("+")
            pins = CONNECTION.findall(head)
            if CONNECTION.sub("", head).replace(";", "").strip():
                raise ReportError(f"{path}: cannot read the pins of net {name}: {head.strip()[:80]!r}")
            nets[name] += [(instance.replace("\\", ""), pin) for instance, pin in pins]
            connecting = not plus
        if stripped.endswith(";"):
            name = None
    if name is not None:
        raise ReportError(f"{path}: net {name} has no end")
    if len(nets) != declared:
        raise ReportError(f"{path}: NETS declares {declared} and holds {len(nets)}")
    return nets


# CONNECTIVITY
class Netlist:
    def __init__(self, nets, masters, outputs):
        self.nets = nets
        self.masters = masters
        self.outputs = outputs
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def loads(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            return []
        return [(other, other_pin) for other, other_pin in self.nets[net] if (other, other_pin) != (instance, pin)]

    def clock_port(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(32):
            if net is None:
                break
            for other, pin in self.nets[net]:
                if other == "PIN":
                    return pin
            drivers = [other for other, pin in self.nets[net] if pin in self.outputs.get(self.masters.get(other), ())]
            if len(drivers) != 1:
                break
            driver = drivers[0]
            net = self.net_of.get((driver, "CLK"), self.net_of.get((driver, "A")))
        raise ReportError(f"no clock port reaches {instance}")

    # A spare flip-flop drives its scan chain in the base: scan inputs, the chain's buffers and
    # the scan-out port. Anything else is a change's load.
    def drives_only_chain(self, instance, pin, depth=0):
        for other, other_pin in self.loads(instance, pin):
            if other == "PIN":
                if not other_pin.startswith("scan_out"):
                    return False
            elif other_pin == "SI":
                continue
            elif SCAN_REPEATER.fullmatch(self.masters.get(other, "")) and depth < 8:
                if not self.drives_only_chain(other, "Y", depth + 1):
                    return False
            else:
                return False
        return True


# FIGURES
def spare_kind(level, name, master):
    match = KIND.match(master)
    if not match:
        raise ReportError(f"{level}: spare {name} is a {master}, of no known kind")
    return KIND_NAMES.get(match.group(1), match.group(1))


def check_groups(level, groups, plan):
    if not groups:
        raise ReportError(f"{level}: the layout holds no spare group")
    if len(groups) != plan["groups"]:
        raise ReportError(f"{level}: {len(groups)} spare groups, and the plan has {plan['groups']}")
    plain = dict(plan["QAI_SPARE_CELLS"], tie="TIELOx1_ASAP7_75t_R")
    anchored = dict(plain, **plan["QAI_SPARE_ANCHOR_CELLS"])
    for group, members in sorted(groups.items()):
        held = {suffix: master for suffix, (master, _) in members.items()}
        if held != plain and held != anchored:
            wrong = sorted(set(held.items()) ^ set((anchored if len(held) > len(plain) else plain).items()))
            raise ReportError(f"{level}: spare group {group} differs from the plan in {wrong[:4]}")


def level_figures(level, components, netlist, plan, sizes, outputs, register_block, clocks):
    groups = defaultdict(dict)
    spares = []
    types = Counter()
    area = 0.0
    logic = []
    for name, master, x, y in components:
        if NOT_LOGIC.fullmatch(master) or not LEVEL_CELL.fullmatch(master):
            continue
        if master not in sizes:
            raise ReportError(f"{level}: no LEF size for {master}")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        match = SPARE.fullmatch(name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, centre)
            spares.append((name, master, centre))
            types[master] += 1
            area += width * height
        else:
            logic.append((name, centre))
    check_groups(level, groups, plan)
    if not logic:
        raise ReportError(f"{level}: the layout holds no cell besides the spares")

    centres = {}
    for group, members in groups.items():
        cells = [centre for _, centre in members.values()]
        centres[group] = (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
    farthest = 0.0
    where = None
    for _, (x, y) in logic:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if nearest > farthest:
            farthest, where = nearest, (x, y)

    # Free spares by kind
    free = defaultdict(list)
    counts = Counter()
    flop_clock = {}
    for name, master, centre in spares:
        kind = spare_kind(level, name, master)
        if kind == "TIE":
            continue
        counts[kind] += 1
        if kind == "FF":
            clock = netlist.clock_port(name)
            if netlist.drives_only_chain(name, "QN"):
                free[kind].append((name, centre))
                flop_clock[name] = clock
        else:
            pins = outputs.get(master)
            if not pins:
                raise ReportError(f"{level}: the LEF gives {master} no output pin")
            if not any(netlist.loads(name, pin) for pin in pins):
                free[kind].append((name, centre))

    # Farthest cell from a free spare of each kind
    names = [name for name, _ in logic]
    points = numpy.array([centre for _, centre in logic])
    kinds = {}
    for kind in sorted(counts):
        entry = {"spares": counts[kind], "free": len(free[kind]), "farthest_um": None, "farthest_cell": None}
        if free[kind]:
            spots = numpy.array([centre for _, centre in free[kind]])
            distance = numpy.full(len(points), numpy.inf)
            for start in range(0, len(spots), 64):
                block = spots[start:start + 64]
                manhattan = numpy.abs(points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
                distance = numpy.minimum(distance, manhattan)
            index = int(distance.argmax())
            entry["farthest_um"] = round(float(distance[index]), 1)
            entry["farthest_cell"] = names[index]
        kinds[kind] = entry

    figures = {
        "level": level,
        "groups": len(groups),
        "cells": sum(types.values()),
        "by_master": dict(sorted(types.items())),
        "area_um2": round(area, 3),
        "logic_cells": len(logic),
        "share_pct": round(100.0 * sum(types.values()) / len(logic), 2),
        "farthest_um": round(farthest, 1),
        "farthest_at": [round(where[0], 1), round(where[1], 1)] if where else None,
        "kinds": kinds,
    }

    # Spare flip-flops by the register block
    if register_block:
        members = [centre for name, centre in logic if name.startswith(register_block + ".")]
        if not members:
            raise ReportError(f"{level}: no cell of {register_block}")
        cx = sum(c[0] for c in members) / len(members)
        cy = sum(c[1] for c in members) / len(members)
        nearest = {}
        for clock in clocks:
            flops = sorted((abs(x - cx) + abs(y - cy), name) for name, (x, y) in free["FF"] if flop_clock[name] == clock)
            nearest[clock] = [{"name": name, "um": round(d, 1)} for d, name in flops[:4]]
        figures["register_block"] = {"unit": register_block, "cells": len(members),
                                     "centroid": [round(cx, 1), round(cy, 1)], "flops": nearest}
    return figures


def render(figures):
    lines = []
    for entry in figures:
        lines.append(f"spare cells of {entry['level']}: {entry['groups']} groups, {entry['cells']} cells "
                     f"({entry['share_pct']}% of {entry['logic_cells']} other cells), {entry['area_um2']} um2")
        for master, count in entry["by_master"].items():
            lines.append(f"  {master:<24} {count:>5}")
        lines.append(f"  farthest cell from a group centre: {entry['farthest_um']} um, at {entry['farthest_at']}")
        lines.append("  free spares and the farthest cell from a free spare of the kind (Manhattan):")
        for kind, item in entry["kinds"].items():
            reach = f"{item['farthest_um']} um ({item['farthest_cell']})" if item["free"] else "no free spare"
            lines.append(f"    {kind:<6} {item['free']:>4} of {item['spares']:<4} {reach}")
        block = entry.get("register_block")
        if block:
            lines.append(f"  nearest free spare flip-flops to {block['unit']} (centroid of {block['cells']} cells at "
                         f"{block['centroid'][0]}, {block['centroid'][1]} um, Manhattan):")
            for clock, flops in block["flops"].items():
                listed = ", ".join(f"{flop['name']} {flop['um']} um" for flop in flops) or "none"
                lines.append(f"    {clock}: {listed}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of each level, which are free, and "
                                                 "their distance to the level's cells.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--config", action="append", required=True, metavar="NAME=CONFIG",
                        help="the level's settings, with its spare plan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register-block", action="append", default=[], metavar="LEVEL=UNIT",
                        help="distances from this unit's centroid to the nearest free spare flip-flops")
    parser.add_argument("--clocks", default="clk", help="comma-separated clock ports for --register-block")
    parser.add_argument("--txt", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        blocks = {}
        for entry in arguments.register_block:
            level, _, unit = entry.partition("=")
            if not unit:
                raise ReportError(f"--register-block {entry} is not LEVEL=UNIT")
            blocks[level] = unit
        clocks = [clock for clock in arguments.clocks.split(",") if clock]
        plans = {}
        for entry in arguments.config:
            level, _, path = entry.partition("=")
            if not path:
                raise ReportError(f"--config {entry} is not NAME=CONFIG")
            plans[level] = read_plan(path)
        sizes, outputs = read_cells(arguments.lef)
        figures = []
        for entry in arguments.level:
            level, _, path = entry.partition("=")
            if not path:
                raise ReportError(f"--level {entry} is not NAME=DEF")
            if level not in plans:
                raise ReportError(f"no --config for {level}")
            text = Path(path).read_text()
            components = read_components(path, text)
            netlist = Netlist(read_nets(path, text), {name: master for name, master, _, _ in components}, outputs)
            figures.append(level_figures(level, components, netlist, plans[level], sizes, outputs,
                                         blocks.pop(level, None), clocks))
        if blocks:
            raise ReportError(f"--register-block names no --level {', '.join(blocks)}")
    except (OSError, UnicodeDecodeError, ReportError) as error:
        print(f"FAIL spare report: {error}")
        return 1
    text = render(figures)
    Path(arguments.txt).write_text(text)
    Path(arguments.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
