#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"spare_(\d{3})_(\w+)")
LEVEL_CELL = re.compile(r"\w+_ASAP7_75t_[RL]")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+")


# INPUTS
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ReportError("the LEF files give no cell size")
    return sizes


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not units or not start or end < 0:
        raise ReportError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for line in text[start.end():end].splitlines():
        if not line.strip().startswith("-"):
            if line.strip() and not line.strip().startswith("+") and line.strip() != ";":
                raise ReportError(f"{path}: cannot read {line.strip()!r}")
            continue
        match = COMPONENT.match(line)
        if not match:
            raise ReportError(f"{path}: cannot read {line.strip()!r}")
        name, master, _, x, y, _ = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if len(components) != int(start.group(1)):
        raise ReportError(f"{path}: COMPONENTS declares {start.group(1)} and holds {len(components)}")
    return components


# FIGURES
def level_figures(level, components, sizes, group_size):
    groups = defaultdict(list)
    types = Counter()
    area = 0.0
    logic = []
    for name, master, x, y in components:
        if NOT_LOGIC.fullmatch(master):
            continue
        if master not in sizes:
            if LEVEL_CELL.fullmatch(master):
                raise ReportError(f"{level}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        match = SPARE.fullmatch(name)
        if match:
            groups[match.group(1)].append(centre)
            types[master] += 1
            area += width * height
        elif LEVEL_CELL.fullmatch(master):
            logic.append(centre)
    if not groups:
        raise ReportError(f"{level}: the layout holds no spare group")
    short = [group for group, cells in groups.items() if len(cells) != group_size]
    if short:
        raise ReportError(f"{level}: groups {sorted(short)[:5]} do not hold {group_size} cells")
    centres = {group: (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
               for group, cells in groups.items()}
    farthest = 0.0
    where = None
    for x, y in logic:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if nearest > farthest:
            farthest, where = nearest, (x, y)
    return {
        "level": level,
        "groups": len(groups),
        "cells": sum(types.values()),
        "by_master": dict(sorted(types.items())),
        "area_um2": round(area, 3),
        "logic_cells": len(logic),
        "share_pct": round(100.0 * sum(types.values()) / len(logic), 2),
        "farthest_um": round(farthest, 1),
        "farthest_at": [round(where[0], 1), round(where[1], 1)] if where else None,
    }


def render(figures):
    lines = []
    for entry in figures:
        lines.append(f"spare cells of {entry['level']}: {entry['groups']} groups, {entry['cells']} cells "
                     f"({entry['share_pct']}% of {entry['logic_cells']} other cells), {entry['area_um2']} um2")
        for master, count in entry["by_master"].items():
            lines.append(f"  {master:<24} {count:>5}")
        lines.append(f"  farthest cell from a group centre: {entry['farthest_um']} um, at {entry['farthest_at']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of each level and their distance to the level's cells.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group-size", type=int, default=17)
    parser.add_argument("--txt", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        figures = []
        for entry in arguments.level:
            level, _, path = entry.partition("=")
            if not path:
                raise ReportError(f"--level {entry} is not NAME=DEF")
            figures.append(level_figures(level, read_components(path), sizes, arguments.group_size))
    except (OSError, ReportError) as error:
        print(f"FAIL spare report: {error}")
        return 1
    text = render(figures)
    Path(arguments.txt).write_text(text)
    Path(arguments.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
