#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

SECTIONS = ["outline", "area", "macros", "blockages", "rows", "pins", "chains", "slices"]
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL = 12.0


class Failure(Exception):
    pass


def read_make_settings(paths):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def expand(value, settings, flow):
    value = value.replace("$(QAI_FLOW)", str(flow))
    for name, text in settings.items():
        value = value.replace(f"$({name})", text)
    return value


def read_report(path):
    sections = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\[(\w+)\]", line.strip())
        if match:
            current = match.group(1)
            if current != "end" and current not in SECTIONS:
                raise Failure(f"{path}:{number}: unknown section [{current}]")
            sections[current] = []
        elif current is None or current == "end":
            raise Failure(f"{path}:{number}: line outside a section: {line}")
        else:
            sections[current].append(line.split())
    missing = [name for name in SECTIONS + ["end"] if name not in sections]
    if missing:
        raise Failure(f"{path}: sections missing: {', '.join(missing)}")
    return sections


def numbers(words, count, where):
    try:
        values = [float(word) for word in words[:count]]
    except ValueError:
        raise Failure(f"{where}: unparsed line: {' '.join(words)}")
    if len(values) != count:
        raise Failure(f"{where}: unparsed line: {' '.join(words)}")
    return values


def outline(report):
    fields = {words[0]: words[1:] for words in report["outline"]}
    for key in ("design", "die", "core"):
        if key not in fields:
            raise Failure(f"[outline] has no {key}")
    return fields["design"][0], numbers(fields["die"], 4, "die"), numbers(fields["core"], 4, "core")


def pin_sides(order_files):
    sides = {}
    for side, path in order_files.items():
        for line in Path(path).read_text().splitlines():
            name = line.strip()
            if name and not name.startswith(("#", "@")):
                sides[name] = side
    return sides


def check_utilization(report, settings, results):
    _, _, core = outline(report)
    area = {words[0]: float(words[1]) for words in report["area"]}
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (area["cell"] + area["macro"]) / core_area
    target = float(settings["QAI_START_UTILIZATION"])
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    results.append((ok, f"starting utilization {utilization:.2f}% against {target:.0f}% +/- {UTILIZATION_TOLERANCE}"))


def check_macros(report, settings, results):
    orient = settings["QAI_MACRO_ORIENT"]
    halo = float(settings["MACRO_ROWS_HALO_X"])
    soft = [numbers(words[1:], 4, "blockage") for words in report["blockages"] if words[0] == "soft"]
    rows = [numbers(words, 4, "row") for words in report["rows"]]
    if not report["macros"]:
        results.append((False, "no macros in the report"))
    for words in report["macros"]:
        name, master = words[0], words[1]
        box = numbers(words[2:6], 4, name)
        results.append((words[6] == orient, f"{name} orientation {words[6]}, declared {orient}"))
        results.append((words[7] in ("FIRM", "LOCKED"), f"{name} placement status {words[7]}"))
        # Pins are on the macro's left edge, which faces west in R0 and east in MY.
        pin_x = box[0] if orient in ("R0", "MX") else box[2]
        facing = [b for b in soft if abs((b[2] if orient in ("R0", "MX") else b[0]) - pin_x) < 0.01
                  and b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01]
        results.append((bool(facing), f"{name} soft keep-out on its pin edge"))
        inside = [r for r in rows if r[0] < box[2] + halo - 0.01 and r[2] > box[0] - halo + 0.01
                  and r[1] < box[3] + halo - 0.01 and r[3] > box[1] - halo + 0.01]
        results.append((not inside, f"{name} halo of {halo} um free of rows ({len(inside)} rows inside)"))


def check_pins(report, expected, results):
    wrong = []
    for words in report["pins"]:
        if len(words) != 3:
            raise Failure(f"[pins] unparsed line: {' '.join(words)}")
        name, side, layer = words
        bus = re.sub(r"\[\d+\]$", "", name)
        want = expected.get(name, expected.get(bus))
        if want is None:
            wrong.append(f"{name} (in no pin order)")
        elif (side, layer) not in want:
            wrong.append(f"{name} on {side} {layer}")
    results.append((not wrong and report["pins"] != [],
                    f"{len(report['pins'])} pins on their declared edges and layers" +
                    (": " + ", ".join(wrong[:8]) if wrong else "")))


def check_chains(report, settings, results):
    clocks = dict(chain.split(":") for chain in settings["QAI_SCAN_CHAINS"].split())
    count = len(clocks)
    area = {words[0]: float(words[1]) for words in report["area"]}
    chains = {}
    for words in report["chains"]:
        if len(words) != 3:
            raise Failure(f"[chains] unparsed line: {' '.join(words)}")
        chains[words[0]] = (words[1], int(words[2]))
    results.append((len(chains) == count, f"{len(chains)} scan chains, {count} declared"))
    for name, (end, length) in sorted(chains.items()):
        index = re.search(r"\[(\d+)\]", name).group(1)
        results.append((end == f"scan_out[{index}]", f"{name} reaches {end} after {length} flops"))
    for clock in sorted(set(clocks.values())):
        lengths = [length for name, (_, length) in chains.items()
                   if clocks.get(re.search(r"\[(\d+)\]", name).group(1)) == clock]
        if lengths:
            results.append((max(lengths) - min(lengths) <= 1, f"{clock} chain lengths {min(lengths)} to {max(lengths)}"))
    lengths = [length for _, length in chains.values()]
    results.append((sum(lengths) == area["scan_flop"], f"{sum(lengths)} of {area['scan_flop']:.0f} scan flops on chains"))
    results.append((area["flop"] == 0, f"{area['flop']:.0f} flops without scan"))


def check_layers(settings, limits, results):
    layer = settings.get("MAX_ROUTING_LAYER")
    want = limits["routing"]["top_layer"]
    results.append((layer == want, f"MAX_ROUTING_LAYER {layer}, the specification's {want}"))


def check_channels(report, results):
    slices = [(words[0], numbers(words[1:5], 4, words[0])) for words in report["slices"]]
    if len(slices) != 8:
        results.append((False, f"{len(slices)} slice instances, 8 expected"))
        return
    for column in ("west", "east"):
        boxes = sorted((box for _, box in slices if (box[0] < min(b[0] for _, b in slices) + 1) == (column == "west")),
                       key=lambda box: box[1])
        gaps = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
        results.append((len(boxes) == 4 and all(0 <= gap <= MAX_CHANNEL for gap in gaps),
                        f"{column} column channels {', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {MAX_CHANNEL}"))


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan and its placement to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--floorplan-mk", required=True, help="settings written by flow/floorplan.py")
    parser.add_argument("--limits", required=True, help="the level's signoff limits")
    parser.add_argument("--floorplan", help="report exported at the floorplan")
    parser.add_argument("--placed", help="report exported after placement")
    args = parser.parse_args()

    flow = Path(args.config).resolve().parent.parent
    results = []
    try:
        settings = read_make_settings([args.config, args.floorplan_mk])
        limits = tomllib.loads(Path(args.limits).read_text())
        if not args.floorplan and not args.placed:
            raise Failure("no report given")
        check_layers(settings, limits, results)
        orders = {key.removeprefix("QAI_PIN_ORDER").strip("_").lower() or settings.get("QAI_PIN_SIDE", ""):
                  expand(value, settings, flow) for key, value in settings.items() if key.startswith("QAI_PIN_ORDER")}
        layers = {side: settings.get(f"QAI_PIN_LAYER_{side.upper()}", settings.get("QAI_PIN_LAYER", "")).split()
                  for side in orders}
        expected = {name: [(side, layer) for layer in layers[side]] for name, side in pin_sides(orders).items()}
        if args.floorplan:
            report = read_report(args.floorplan)
            design, _, _ = outline(report)
            if design == "qai_slice":
                check_utilization(report, settings, results)
                check_macros(report, settings, results)
        if args.placed:
            report = read_report(args.placed)
            design, _, _ = outline(report)
            check_pins(report, expected, results)
            if design == "qai_slice":
                check_macros(report, settings, results)
                check_chains(report, settings, results)
            else:
                check_channels(report, results)
    except (Failure, KeyError, OSError, ValueError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        return 1

    for ok, text in results:
        print(("pass " if ok else "FAIL ") + text)
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
