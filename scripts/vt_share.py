#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def count(path):
    flavours = Counter()
    others = Counter()
    modules = 0
    unparsed = []
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        first = statement.split(None, 1)[0]
        if first == "endmodule":
            statement = statement.split(None, 1)[1] if " " in statement else ""
            if not statement:
                continue
            first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed.append(statement.splitlines()[0][:80])
            continue
        cell = match.group(1)
        flavour = STANDARD_CELL.search(cell)
        if flavour:
            flavours[FLAVOUR[flavour.group(1)]] += 1
        else:
            others[cell] += 1
    return modules, flavours, others, unparsed


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells and the RVT share of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share in percent")
    parser.add_argument("--name", help="label for the report line")
    args = parser.parse_args()

    try:
        modules, flavours, others, unparsed = count(args.netlist)
    except OSError as error:
        print(f"vt_share: FAIL {error}")
        return 1

    label = args.name or args.netlist
    total = sum(flavours.values())
    problems = []
    if modules != 1:
        problems.append(f"{modules} modules, a flat netlist has one")
    if unparsed:
        problems.append(f"{len(unparsed)} statements not understood, such as '{unparsed[0]}'")
    if total == 0:
        problems.append("no standard cells")
    if flavours["SLVT"]:
        problems.append(f"{flavours['SLVT']} SLVT cells")
    rvt_share = 100.0 * flavours["RVT"] / total if total else 0.0
    if total and rvt_share < args.min_rvt:
        problems.append(f"RVT share {rvt_share:.1f}% below {args.min_rvt:.0f}%")

    print(f"{'label':<24} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>6} {'SRAM':>6} {'RVT %':>7}  other instances")
    other_text = ", ".join(f"{cell} {number}" for cell, number in sorted(others.items())) or "-"
    print(f"{label:<24} {total:>8} {flavours['RVT']:>8} {flavours['LVT']:>8} {flavours['SLVT']:>6} "
          f"{flavours['SRAM']:>6} {rvt_share:>7.1f}  {other_text}")
    for problem in problems:
        print(f"vt_share: {problem}")
    print(f"vt_share: {'FAIL' if problems else 'PASS'} {label}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
