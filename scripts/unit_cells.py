#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Units of each level as the plan's size estimate lists them, with the instances that make them up.
UNITS = {
    "qai_slice": [
        ("merge window and queue", 4500, r"u_queue|u_window"),
        ("sequencer, plane read, pixel position", 1400,
         r"u_sequencer|u_plane_store|u_pixel_pos|u_read_stage|u_operand_stage"),
        ("A*x, B*y and three-input add", 5500, r"u_plane_eval"),
        ("reciprocal with tables", 5000, r"u_recip"),
        ("perspective multiply", 3000, r"u_persp_mul|u_w_store|u_recip_delay"),
        ("derivative unit", 2500, r"u_deriv"),
        ("output stage", 2000, r"u_out_stage"),
        ("buffers, clock gates, hold buffers", 2100, r".*"),
    ],
    "qai_top": [
        ("texture pass-through", 3000, r"u_tex_north|u_tex_south"),
        ("ports", 5000, r"u_arb\d|u_port\d"),
        ("steering and slots", 2300, r"u_steer|u_tracker"),
        ("broadcast", 1000, r"u_bcast"),
        ("ring", 1200, r"u_ring|u_regs"),
        ("reset tree and other", 0, r".*"),
    ],
}
TOTALS = {"qai_slice": 26000, "qai_top": 12500}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(DFF|SDF)")


def main():
    parser = argparse.ArgumentParser(description="Count standard cells of a flat netlist by unit.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1 or modules[0] not in UNITS:
        print(f"unit_cells: FAIL {args.netlist} holds modules {modules}, expected one of {sorted(UNITS)}")
        return 1
    level = modules[0]
    units = [(name, estimate, re.compile(pattern)) for name, estimate, pattern in UNITS[level]]

    cells = Counter()
    flops = Counter()
    macros = Counter()
    for cell, instance in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        if not STANDARD_CELL.search(cell):
            macros[cell] += 1
            continue
        path = instance.lstrip("\\")
        head = path.split(".", 1)[0] if "." in path else ""
        for name, _, pattern in units:
            if pattern.fullmatch(head):
                cells[name] += 1
                flops[name] += bool(FLOP.match(cell))
                break
    if not cells:
        print(f"unit_cells: FAIL no standard cells in {args.netlist}")
        return 1

    print(f"{'unit':<40} {'cells':>8} {'flops':>7} {'estimate':>9} {'ratio':>6}")
    for name, estimate, _ in units:
        ratio = f"{cells[name] / estimate:.2f}" if estimate else "-"
        print(f"{name:<40} {cells[name]:>8} {flops[name]:>7} {estimate or '-':>9} {ratio:>6}")
    total = sum(cells.values())
    print(f"{level:<40} {total:>8} {sum(flops.values()):>7} {TOTALS[level]:>9} {total / TOTALS[level]:>6.2f}")
    for cell, number in sorted(macros.items()):
        print(f"macro {cell}: {number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
