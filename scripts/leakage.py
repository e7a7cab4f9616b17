#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402


class LeakageError(Exception):
    pass


SECTIONS = ["liberty", "design", "power", "instances", "end"]
CORNERS = ["SS", "TT", "FF"]
LEVELS = ["qai_slice", "qai_top"]
PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+")
CELL_LIBRARY_FILE = re.compile(r"asap7sc7p5t_[A-Z]+_([A-Z]+)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUM_TOLERANCE = 0.005


# SESSION REPORTS
def read_report(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise LeakageError(f"no session report {path}")
    lines = path.read_text().splitlines()
    match = re.fullmatch(r"leakage (\w+) corner (\w+)", lines[0] if lines else "")
    if not match:
        raise LeakageError(f"{path}:1: not a leakage session report")
    report = {"path": str(path), "level": match.group(1), "corner": match.group(2), "libraries": {},
              "design": {}, "design_leakage": None, "instances": [], "declared": None}
    seen = []
    section = None
    for number, line in enumerate(lines[1:], 2):
        heading = re.fullmatch(r"\[(\w+)\]", line)
        if heading:
            section = heading.group(1)
            seen.append(section)
            continue
        fields = line.split("\t")
        if section == "liberty" and len(fields) == 2:
            report["libraries"][fields[0]] = fields[1]
        elif section == "design" and len(fields) == 2:
            report["design"][fields[0]] = fields[1]
        elif section == "power" and len(fields) == 2 and fields[0] == "design leakage W":
            report["design_leakage"] = number_of(fields[1], path, number)
        elif section == "instances" and len(fields) == 4:
            name, master, library, watts = fields
            report["instances"].append((cell_classes.unescape(name), master, library, number_of(watts, path, number)))
        elif section == "end" and len(fields) == 2 and fields[0] == "instances":
            report["declared"] = int(number_of(fields[1], path, number))
        else:
            raise LeakageError(f"{path}:{number}: unparsed line {line!r}")
    if seen != SECTIONS:
        raise LeakageError(f"{path}: sections {seen}, expected {SECTIONS}")
    if report["declared"] != len(report["instances"]):
        raise LeakageError(f"{path}: {len(report['instances'])} instances listed, {report['declared']} declared")
    if not report["instances"]:
        raise LeakageError(f"{path}: no instances")
    if report["design_leakage"] is None:
        raise LeakageError(f"{path}: no design leakage")
    for key in ("netlist", "parasitics", "unannotated drivers", "partially unannotated drivers"):
        if key not in report["design"]:
            raise LeakageError(f"{path}: no {key!r} line in [design]")
    return report


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise LeakageError(f"{path}:{number}: not a number {text!r}") from None


# LIBERTY HEADERS
def liberty_conditions(path):
    """Nominal voltage, temperature and operating conditions named in a Liberty file's header."""
    path = Path(path)
    if not path.is_file():
        raise LeakageError(f"no Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    found = {}
    with opener(path, "rt") as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*(nom_voltage|nom_temperature|default_operating_conditions|leakage_power_unit)\s*:\s*\"?([^\";]+)", line)
            if match and match.group(1) not in found:
                found[match.group(1)] = match.group(2).strip()
    missing = [key for key in ("nom_voltage", "nom_temperature", "leakage_power_unit") if key not in found]
    if missing:
        raise LeakageError(f"{path}: header has no {', '.join(missing)}")
    return {"voltage": float(found["nom_voltage"]), "temperature": float(found["nom_temperature"]),
            "conditions": found.get("default_operating_conditions", "-"), "leakage_unit": found["leakage_power_unit"]}


def check_libraries(report):
    """Every cell library of a session is of its corner, and all name one voltage and temperature."""
    corner = report["corner"]
    cells = {}
    others = {}
    for name, file in report["libraries"].items():
        match = CELL_LIBRARY_FILE.fullmatch(Path(file).name)
        conditions = liberty_conditions(file)
        if match:
            if match.group(2) != corner:
                raise LeakageError(f"{report['path']}: corner {corner} read {Path(file).name}")
            cells[file] = conditions
        else:
            others[file] = conditions
    if not cells:
        raise LeakageError(f"{report['path']}: no standard-cell library")
    points = {(value["voltage"], value["temperature"]) for value in cells.values()}
    if len(points) != 1:
        raise LeakageError(f"{report['path']}: cell libraries of {corner} name several conditions {sorted(points)}")
    return cells, others


# GROUPS
def vt_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return VT_SUFFIX.get(match.group(1), match.group(1)) if match else None


def kind_of(master):
    if master.startswith("fakeregfile_"):
        return "register files"
    if master == "qai_slice":
        return "slice view"
    if PHYSICAL_MASTER.fullmatch(master):
        return "physical"
    if vt_of(master):
        return f"standard {vt_of(master)}"
    return "unknown"


def summarize(report, synthesized):
    path = report["path"]
    kinds = defaultdict(float)
    counts = defaultdict(int)
    classes = defaultdict(float)
    unlinked = []
    for name, master, library, watts in report["instances"]:
        kind = kind_of(master)
        if kind == "unknown":
            raise LeakageError(f"{path}: instance {name} of unknown master {master}")
        if library == "-" and kind != "physical":
            unlinked.append(f"{name} ({master})")
            continue
        kinds[kind] += watts
        counts[kind] += 1
        if synthesized is not None and kind != "physical":
            key, _ = cell_classes.classify(name, master, synthesized)
            if key == "unclassified":
                raise LeakageError(f"{path}: instance {name} ({master}) fits no cell class")
            classes[key] += watts
    if unlinked:
        raise LeakageError(f"{path}: {len(unlinked)} instances have no Liberty cell, first {unlinked[:5]}")
    total = sum(kinds.values())
    if total <= 0.0:
        raise LeakageError(f"{path}: leakage of the instances adds up to {total}")
    if abs(total - report["design_leakage"]) > SUM_TOLERANCE * report["design_leakage"]:
        raise LeakageError(f"{path}: instances add up to {total:.6e} W, the design to {report['design_leakage']:.6e} W")
    return {"kinds": dict(kinds), "counts": dict(counts), "classes": dict(classes), "total": total}


# TABLE
def milliwatts(watts):
    return watts * 1e3


def build(reports, synthesized, run):
    sessions = {}
    libraries = {}
    for report in reports:
        key = (report["level"], report["corner"])
        if report["level"] not in LEVELS or report["corner"] not in CORNERS:
            raise LeakageError(f"{report['path']}: unknown level or corner {key}")
        if key in sessions:
            raise LeakageError(f"{report['path']}: a second report of {key}")
        cells, others = check_libraries(report)
        libraries.setdefault(report["corner"], {}).update(cells)
        libraries.setdefault(report["corner"], {}).update(others)
        summary = summarize(report, synthesized.get(report["level"]))
        summary["design"] = report["design"]
        summary["conditions"] = next(iter(cells.values()))
        sessions[key] = summary
    missing = [f"{level} {corner}" for level in LEVELS for corner in CORNERS if (level, corner) not in sessions]
    if missing:
        raise LeakageError(f"no report of {', '.join(missing)}")

    rows = []
    for corner in CORNERS:
        slice_ = sessions[("qai_slice", corner)]
        top = sessions[("qai_top", corner)]
        copies = top["counts"].get("slice view", 0)
        if copies == 0:
            raise LeakageError(f"qai_top {corner}: no instance of qai_slice")
        if top["kinds"].get("slice view", 0.0) != 0.0:
            raise LeakageError(f"qai_top {corner}: the slice's view carries leakage, which the sum would count twice")
        conditions = slice_["conditions"]
        estimate = corner != "TT"
        for label, summary in (("qai_slice", slice_), ("qai_top own cells", top)):
            rows.append(row(label, corner, conditions, summary["kinds"], summary["counts"], estimate))
        kinds = {kind: top["kinds"].get(kind, 0.0) + copies * slice_["kinds"].get(kind, 0.0)
                 for kind in set(top["kinds"]) | set(slice_["kinds"]) if kind != "slice view"}
        counts = {kind: top["counts"].get(kind, 0) + copies * slice_["counts"].get(kind, 0)
                  for kind in set(top["counts"]) | set(slice_["counts"]) if kind != "slice view"}
        rows.append(row(f"qai_top with {copies} slices", corner, conditions, kinds, counts, estimate))
    return sessions, libraries, rows


def row(label, corner, conditions, kinds, counts, estimate):
    regfiles = kinds.get("register files", 0.0)
    return {
        "level": label,
        "corner": corner,
        "voltage_v": conditions["voltage"],
        "temperature_c": conditions["temperature"],
        "cells": sum(number for kind, number in counts.items() if kind.startswith("standard")),
        "register_files": counts.get("register files", 0),
        "standard_rvt_mw": milliwatts(kinds.get("standard RVT", 0.0)),
        "standard_lvt_mw": milliwatts(kinds.get("standard LVT", 0.0)),
        "register_files_mw": milliwatts(regfiles),
        "register_files_estimate": estimate and regfiles > 0.0,
        "total_mw": milliwatts(sum(value for kind, value in kinds.items() if kind != "slice view")),
    }


def render(run, sessions, libraries, rows):
    lines = [f"Leakage power by level and corner, run {run}", ""]
    lines.append("Libraries read, with the voltage and temperature that each names")
    lines.append(f"{'corner':<7} {'file':<48} {'V':>5} {'degC':>5}  conditions")
    for corner in CORNERS:
        for file, conditions in sorted(libraries[corner].items(), key=lambda item: Path(item[0]).name):
            lines.append(f"{corner:<7} {Path(file).name:<48} {conditions['voltage']:>5.2f} "
                         f"{conditions['temperature']:>5.0f}  {conditions['conditions']}")
    lines.append("")
    lines.append(f"{'level':<22} {'corner':<6} {'V':>5} {'degC':>5} {'cells':>8} {'RVT mW':>9} {'LVT mW':>9} "
                 f"{'regfile mW':>11} {'total mW':>9}")
    for entry in rows:
        mark = "*" if entry["register_files_estimate"] else " "
        lines.append(f"{entry['level']:<22} {entry['corner']:<6} {entry['voltage_v']:>5.2f} {entry['temperature_c']:>5.0f} "
                     f"{entry['cells']:>8} {entry['standard_rvt_mw']:>9.4f} {entry['standard_lvt_mw']:>9.4f} "
                     f"{entry['register_files_mw']:>10.4f}{mark} {entry['total_mw']:>9.4f}")
    lines.append("* The register files have a typical view only (0.70 V, 25 degC), so their figure at SS and FF")
    lines.append("  is the typical one and an estimate.")
    if any(summary["classes"] for summary in sessions.values()):
        lines.append("")
        lines.append("Leakage by cell class (mW)")
        lines.append(f"{'level':<12} {'class':<30} " + " ".join(f"{corner:>9}" for corner in CORNERS))
        for level in LEVELS:
            keys = sorted({key for corner in CORNERS for key in sessions[(level, corner)]["classes"]},
                          key=lambda key: [item[0] for item in cell_classes.CLASSES].index(key))
            labels = dict(cell_classes.CLASSES)
            for key in keys:
                values = " ".join(f"{milliwatts(sessions[(level, corner)]['classes'].get(key, 0.0)):>9.5f}" for corner in CORNERS)
                lines.append(f"{level:<12} {labels[key]:<30} {values}")
    lines.append("")
    lines.append("Sessions")
    for (level, corner), summary in sorted(sessions.items()):
        design = summary["design"]
        lines.append(f"{level} {corner}: {Path(design['netlist']).name} with {Path(design['parasitics']).name}, "
                     f"{design['unannotated drivers']} unannotated and {design['partially unannotated drivers']} "
                     f"partially unannotated drivers")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the leakage of each level and corner from the timer's sessions.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--run", required=True)
    parser.add_argument("--synth", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="synthesized netlist of a level, which splits its leakage by cell class")
    parser.add_argument("--txt", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        synthesized = {}
        for item in arguments.synth:
            level, _, netlist = item.partition("=")
            if not netlist:
                raise LeakageError(f"--synth {item!r} is not LEVEL=NETLIST")
            module, names = cell_classes.read_netlist(netlist)
            if module != level:
                raise LeakageError(f"{netlist} holds {module}, not {level}")
            synthesized[level] = set(names)
        reports = [read_report(path) for path in arguments.reports]
        sessions, libraries, rows = build(reports, synthesized, arguments.run)
        text = render(arguments.run, sessions, libraries, rows)
    except (LeakageError, cell_classes.LayoutError, OSError, UnicodeDecodeError, EOFError) as error:
        print(f"FAIL leakage: {error}")
        return 1
    Path(arguments.txt).write_text(text + "\n")
    result = {
        "run": arguments.run,
        "generator": "scripts/leakage.py",
        "rows": rows,
        "libraries": {corner: {Path(file).name: conditions for file, conditions in files.items()}
                      for corner, files in libraries.items()},
        "sessions": {f"{level} {corner}": {"total_mw": milliwatts(summary["total"]),
                                           "kinds_mw": {kind: milliwatts(value) for kind, value in summary["kinds"].items()},
                                           "counts": summary["counts"],
                                           "classes_mw": {key: milliwatts(value) for key, value in summary["classes"].items()},
                                           "design": summary["design"]}
                     for (level, corner), summary in sorted(sessions.items())},
    }
    Path(arguments.json).write_text(json.dumps(result, indent=2) + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
