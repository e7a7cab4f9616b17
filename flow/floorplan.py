#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so core and macro
# origins sit on that pitch to keep the register files' pins on tracks.
ALIGN = 2.16

# SLICE
START_UTILIZATION = 0.52
CORE_MARGIN = 2.16
HOLD_BUFFERS_PER_INPUT = 5
KEEPOUT_FILL = 0.6
MACRO_HALO = 1.08
# The netlist still has plain flops when the outline is fixed; each is counted at the
# size of the scan flop that replaces it after the floorplan.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# TOP
# Slices carry their own rows and snap to the routing tracks when placed, so their
# rows of the top only step by pairs of cell rows.
TOP_ALIGN = 0.54
SLICE_ROWS = 4
SPINE_WIDTH = 56.0
CHANNEL = 10.0
MAX_CHANNEL = 12.0
NORTH_BAND = 22.0
SOUTH_BAND = 26.0
EDGE_MARGIN = 2.16


def snap_up(value, pitch):
    return math.ceil(round(value / pitch, 6)) * pitch


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"width": 0.0, "height": 0.0, "class": "", "inputs": 0}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    macros[name]["inputs"] += 1
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def count_instances(netlist, top):
    counts = {}
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"floorplan.py: no instances of module {top} in {netlist}")
    return counts


def scan_master(master, lef):
    for plain, scan in SCAN_TWIN.items():
        if master.startswith(plain + "_"):
            twin = master.replace(plain, scan, 1)
            if twin not in lef:
                sys.exit(f"floorplan.py: no LEF for scan flop {twin}")
            return twin
    return master


def slice_plan(args):
    lef = read_lef_macros(args.lef)
    counts = count_instances(args.netlist, "qai_slice")
    missing = sorted(m for m in counts if m not in lef)
    if missing:
        sys.exit("floorplan.py: no LEF for " + ", ".join(missing))

    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for master, count in counts.items():
        if lef[master]["class"] == "BLOCK":
            macros[master] = count
            macro_area += count * lef[master]["width"] * lef[master]["height"]
        else:
            size = lef[scan_master(master, lef)]
            cell_area += count * size["width"] * size["height"]
    for name in ("fakeregfile_64x64", "fakeregfile_128x64"):
        if name not in macros:
            sys.exit(f"floorplan.py: the slice netlist has no {name}")

    # Square core at the starting utilization, rounded up to whole sites and rows.
    core_area = (cell_area + macro_area) / START_UTILIZATION
    side = math.sqrt(core_area)
    core_width = snap_up(side, SITE_WIDTH)
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    plane = lef["fakeregfile_128x64"]
    stack = 2 * plane["height"] + 3 * MACRO_HALO
    if core_height < stack:
        sys.exit(f"floorplan.py: core height {core_height:.2f} um cannot hold the plane-store stack ({stack:.2f} um)")

    # Soft keep-out in front of each macro's pin edge, deep enough for the hold buffers.
    buffer = lef[args.hold_buffer]
    buffer_area = buffer["width"] * buffer["height"]
    keepout = {}
    for name in macros:
        need = HOLD_BUFFERS_PER_INPUT * lef[name]["inputs"] * buffer_area / KEEPOUT_FILL
        keepout[name] = snap_up(need / lef[name]["height"], SITE_WIDTH)

    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    settings = {
        "DIE_AREA": f"0 0 {die_width:.3f} {die_height:.3f}",
        "CORE_AREA": f"{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
                     f"{CORE_MARGIN + core_width:.3f} {CORE_MARGIN + core_height:.3f}",
        "MACRO_ROWS_HALO_X": f"{MACRO_HALO:.3f}",
        "MACRO_ROWS_HALO_Y": f"{MACRO_HALO:.3f}",
        "QAI_ALIGN": f"{ALIGN:.3f}",
        "QAI_KEEPOUT_PAYLOAD": f"{keepout['fakeregfile_64x64']:.3f}",
        "QAI_KEEPOUT_PLANE": f"{keepout['fakeregfile_128x64']:.3f}",
    }
    figures = {
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "core_area_um2": core_width * core_height,
        "utilization_pct": 100 * (cell_area + macro_area) / (core_width * core_height),
        "core_width_um": core_width,
        "core_height_um": core_height,
    }
    return settings, figures


def top_plan(args):
    width, height = args.slice_size
    column = 2 * width + SPINE_WIDTH
    row_pitch = snap_up(height + CHANNEL, TOP_ALIGN)
    channel = row_pitch - height
    if channel > MAX_CHANNEL:
        sys.exit(f"floorplan.py: channels of {channel:.2f} um exceed {MAX_CHANNEL} um")
    core_height = NORTH_BAND + SLICE_ROWS * height + (SLICE_ROWS - 1) * channel + SOUTH_BAND
    die_width = snap_up(column + 2 * EDGE_MARGIN, ALIGN)
    die_height = snap_up(core_height + 2 * EDGE_MARGIN, ALIGN)
    settings = {
        "DIE_AREA": f"0 0 {die_width:.3f} {die_height:.3f}",
        "CORE_AREA": f"{EDGE_MARGIN:.3f} {EDGE_MARGIN:.3f} "
                     f"{die_width - EDGE_MARGIN:.3f} {die_height - EDGE_MARGIN:.3f}",
        "QAI_ALIGN": f"{TOP_ALIGN:.3f}",
        "QAI_SLICE_WIDTH": f"{width:.3f}",
        "QAI_SLICE_HEIGHT": f"{height:.3f}",
        "QAI_SPINE_WIDTH": f"{SPINE_WIDTH:.3f}",
        "QAI_ROW_PITCH": f"{row_pitch:.3f}",
        "QAI_NORTH_BAND": f"{NORTH_BAND:.3f}",
        "QAI_SOUTH_BAND": f"{SOUTH_BAND:.3f}",
    }
    figures = {
        "die_width_um": die_width,
        "die_height_um": die_height,
        "channel_um": channel,
        "aspect": die_height / die_width,
    }
    return settings, figures


def main():
    parser = argparse.ArgumentParser(description="Derive the slice and top outlines and write them as make settings.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--netlist", help="synthesized slice netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files")
    parser.add_argument("--hold-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--slice-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="slice die size in um")
    parser.add_argument("-o", "--output", required=True, help="make include to write")
    args = parser.parse_args()

    if args.level == "slice":
        if not args.netlist or not args.lef:
            parser.error("slice needs --netlist and --lef")
        settings, figures = slice_plan(args)
    else:
        if not args.slice_size:
            parser.error("top needs --slice-size")
        settings, figures = top_plan(args)

    lines = [f"# Generated by flow/floorplan.py {args.level}; do not edit."]
    lines += [f"# {name} = {value:.2f}" for name, value in figures.items()]
    lines += [f"export {name} = {value}" for name, value in settings.items()]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
