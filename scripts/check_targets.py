#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
MIN_RVT_PCT = 30.0
UTILIZATION_PCT = 52.0
MAX_CHANNEL_UM = 12.0
IR_TOTAL_PCT = 3.0
MAX_PORT_GAP_PS = 30.0
CLOCK_CORNERS = ("slow", "fast")


class Missing(Exception):
    pass


def need(path):
    if path is None or not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Missing(f"missing input {path}")
    return Path(path)


def run_script(name, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# VT SHARE
def check_vt(level, netlist, results):
    code, output = run_script("vt_share.py", need(netlist), "--name", level, "--min-rvt", MIN_RVT_PCT)
    row = re.search(rf"^{re.escape(level)}\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s", output, re.M)
    verdict = re.search(r"^vt_share: (PASS|FAIL)", output, re.M)
    if not row or not verdict:
        raise Missing(f"vt_share gave no figures for {netlist}: {output.strip().splitlines()[-1:]}")
    cells, rvt, lvt, slvt = (int(row.group(i)) for i in range(1, 5))
    share = float(row.group(6))
    problems = [line for line in re.findall(r"^vt_share: (.*)$", output, re.M) if not line.startswith(("PASS", "FAIL"))]
    unread = [line for line in problems if "SLVT cells" not in line and "RVT share" not in line]
    results.append((slvt == 0 and not unread, f"slvt/{level}", f"{slvt} SLVT of {cells} standard cells, none allowed"))
    results.append((share >= MIN_RVT_PCT and not unread, f"rvt/{level}",
                    f"RVT {share:.1f}% ({rvt} RVT, {lvt} LVT), at least {MIN_RVT_PCT:.0f}%"))
    for line in unread:
        results.append((False, f"netlist/{level}", line))


# FLOORPLAN
def floorplan_lines(arguments):
    code, output = run_script("check_floorplan.py", *arguments)
    if output.startswith("FAIL "):
        raise Missing(f"check_floorplan.py: {output.strip()}")
    return output


def check_utilization(args, results):
    output = floorplan_lines(["--config", need(args.slice_config), "--floorplan-mk", need(args.slice_floorplan_mk),
                              "--limits", need(args.slice_limits), "--floorplan", need(args.slice_floorplan)])
    match = re.search(r"^(pass|FAIL) starting utilization ([\d.]+)%", output, re.M)
    if not match:
        raise Missing("check_floorplan.py reported no starting utilization")
    results.append((match.group(1) == "pass", "utilization/qai_slice",
                    f"{float(match.group(2)):.2f}% at the floorplan, {UTILIZATION_PCT:.0f}% +/- 1 point"))


def check_channels(args, results):
    output = floorplan_lines(["--config", need(args.top_config), "--floorplan-mk", need(args.top_floorplan_mk),
                              "--limits", need(args.top_limits), "--placed", need(args.top_layout)])
    found = re.findall(r"^(pass|FAIL) (west|east) column channels (.*) um", output, re.M)
    count = re.search(r"^FAIL (\d+) slice instances", output, re.M)
    if count:
        results.append((False, "channels/qai_top", f"{count.group(1)} slice instances in the layout report, 8 expected"))
        return
    if sorted(side for _, side, _ in found) != ["east", "west"]:
        raise Missing("check_floorplan.py reported no channels for both columns")
    widths = [float(width) for _, _, text in found for width in text.split(", ")]
    ok = all(state == "pass" for state, _, _ in found) and max(widths) <= MAX_CHANNEL_UM
    results.append((ok, "channels/qai_top", f"{min(widths):.2f} to {max(widths):.2f} um, at most {MAX_CHANNEL_UM:.0f}"))


# PASS-THROUGH
def check_passthrough(args, results):
    code, output = run_script("check_passthrough.py", need(args.top_netlist), "--width", args.passthrough_width)
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    if code == 0 and last.startswith("PASS"):
        results.append((True, "passthrough/qai_top", last.removeprefix("PASS passthrough ")))
    else:
        results.append((False, "passthrough/qai_top", last.removeprefix("FAIL passthrough ")))


# IR DROP
def ir_figure(path):
    report = json.loads(need(path).read_text())
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or "ir" in report.get("not_run", []) or ir.get("status") not in ("pass", "fail"):
        raise Missing(f"{path}: the run has no ir check")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise Missing(f"{path}: no ir_drop_pct")
    return report["top"], float(report["figures"]["ir_drop_pct"])


def ir_share(path):
    limits = tomllib.loads(need(path).read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise Missing(f"{path}: no [limits] ir_drop_pct")


def check_ir(args, results):
    total = 0.0
    shares = 0.0
    for level, report, limits in (("qai_slice", args.slice_signoff, args.slice_limits),
                                  ("qai_top", args.top_signoff, args.top_limits)):
        top, drop = ir_figure(report)
        if top != level:
            raise Missing(f"{report} is a run of {top}, not {level}")
        share = ir_share(limits)
        results.append((drop <= share, f"ir/{level}", f"{drop:.2f}% static drop, share {share:.1f}%"))
        total += drop
        shares += share
    results.append((shares <= IR_TOTAL_PCT, "ir/shares", f"shares add to {shares:.1f}%, at most {IR_TOTAL_PCT:.0f}%"))
    results.append((total <= IR_TOTAL_PCT, "ir/sum", f"{total:.2f}% slice and top together, at most {IR_TOTAL_PCT:.0f}%"))


# PORT REGISTER CLOCKS
CLOCK_LINE = re.compile(r"^(\w+)\s+(?:(\w+)\s+)?port registers\s+(\d+)\s.*farthest from the mean\s+([-\d.]+) ps", re.M)
FLAT_LINE = re.compile(r"^(\S+) port registers (\d+) min ([-\d.]+) max ([-\d.]+) mean ([-\d.]+) "
                       r"farthest from the top mean ([-\d.]+)$", re.M)


def check_level_clock(level, path, results):
    text = need(path).read_text()
    found = {}
    for corner, clock, count, gap in CLOCK_LINE.findall(text):
        key = f"{corner}/{clock}" if clock else corner
        found[key] = (int(count), float(gap))
    corners = {key.split("/")[0] for key in found}
    if not set(CLOCK_CORNERS) <= corners:
        raise Missing(f"{path}: port registers not reported at {', '.join(sorted(set(CLOCK_CORNERS) - corners))}")
    for key, (count, gap) in sorted(found.items()):
        results.append((count > 0 and gap <= MAX_PORT_GAP_PS, f"port_clock/{level}/{key}",
                        f"{count} port registers, farthest {gap:.1f} ps from the mean, at most {MAX_PORT_GAP_PS:.0f}"))


def check_flat_clock(paths, slice_count, results):
    for path in paths:
        text = need(path).read_text()
        head = re.match(r"flat timing (\S+) corner (\S+) mode (\S+)", text)
        if not head or "[end]" not in text:
            raise Missing(f"{path}: not a complete flat timing report")
        name = f"{head.group(2)}/{head.group(3)}"
        problems = re.findall(r"^problem (.*)$", text, re.M)
        lines = FLAT_LINE.findall(text)
        if len(lines) != slice_count:
            raise Missing(f"{path}: {len(lines)} slices with port registers, {slice_count} expected")
        worst = max(lines, key=lambda line: float(line[5]))
        text = f"{worst[0]} farthest {float(worst[5]):.1f} ps from the top's mean, at most {MAX_PORT_GAP_PS:.0f}"
        if problems:
            text += f" (incomplete run: {problems[0]})"
        results.append((not problems and float(worst[5]) <= MAX_PORT_GAP_PS, f"port_clock/flat/{name}", text))


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that the sign-off run does not measure.")
    parser.add_argument("--slice-netlist", help="final slice netlist")
    parser.add_argument("--top-netlist", help="final top netlist")
    parser.add_argument("--slice-config")
    parser.add_argument("--slice-floorplan-mk")
    parser.add_argument("--slice-limits")
    parser.add_argument("--slice-floorplan", help="slice layout report at the floorplan")
    parser.add_argument("--top-config")
    parser.add_argument("--top-floorplan-mk")
    parser.add_argument("--top-limits")
    parser.add_argument("--top-layout", help="top layout report with the slice positions")
    parser.add_argument("--slice-signoff", help="report.json of the slice's sign-off run")
    parser.add_argument("--top-signoff", help="report.json of the top's sign-off run")
    parser.add_argument("--slice-clock", help="the slice's clock report after routing")
    parser.add_argument("--top-clock", help="the top's clock report after routing")
    parser.add_argument("--flat", nargs="*", default=[], help="flat timing reports")
    parser.add_argument("--slice-count", type=int, default=8)
    parser.add_argument("--passthrough-width", type=int, default=512)
    args = parser.parse_args()

    steps = [
        ("vt/qai_slice", lambda results: check_vt("qai_slice", args.slice_netlist, results)),
        ("vt/qai_top", lambda results: check_vt("qai_top", args.top_netlist, results)),
        ("utilization", lambda results: check_utilization(args, results)),
        ("channels", lambda results: check_channels(args, results)),
        ("passthrough", lambda results: check_passthrough(args, results)),
        ("ir", lambda results: check_ir(args, results)),
        ("port_clock/qai_slice", lambda results: check_level_clock("qai_slice", args.slice_clock, results)),
        ("port_clock/qai_top", lambda results: check_level_clock("qai_top", args.top_clock, results)),
        ("port_clock/flat", lambda results: check_flat_clock(args.flat, args.slice_count, results)),
    ]
    results = []
    for name, step in steps:
        try:
            if name == "port_clock/flat" and not args.flat:
                raise Missing("no flat timing report given")
            step(results)
        except (Missing, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError,
                subprocess.TimeoutExpired) as error:
            results.append((False, name, str(error)))

    width = max(len(name) for _, name, _ in results)
    for ok, name, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:<{width}}  {text}")
    failed = sum(1 for ok, _, _ in results if not ok)
    print(f"{'FAIL' if failed else 'PASS'} targets: {len(results) - failed} met, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
