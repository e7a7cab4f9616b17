#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SECTIONS = ["liberty", "netlists", "parasitics", "constraints", "annotation", "paths", "summary", "clock", "end"]
CHECK = {"SS": "setup", "FF": "hold"}


def read_report(path):
    text = Path(path).read_text()
    sections = {}
    current = None
    for line in text.splitlines()[1:]:
        match = re.fullmatch(r"\[(\w+)\]", line)
        if match:
            current = match.group(1)
            sections[current] = []
        elif current is None:
            raise ValueError(f"{path}: line before the first section: {line}")
        else:
            sections[current].append(line)
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ValueError(f"{path}: sections missing: {', '.join(missing)}")
    return sections


def summary(sections, path):
    fields = dict(line.split(None, 1) for line in sections["summary"])
    try:
        wns, tns = float(fields["wns"]), float(fields["tns"])
    except (KeyError, ValueError):
        raise ValueError(f"{path}: unparsed [summary]: {sections['summary']}")
    paths = []
    for line in sections["paths"]:
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}: unparsed path line: {line}")
        paths.append((float(words[0]), words[1], words[2]))
    if not paths:
        raise ValueError(f"{path}: no paths reported")
    return wns, tns, sorted(paths)


def main():
    parser = argparse.ArgumentParser(description="Run the flat timing session for one corner and mode.")
    parser.add_argument("--corner", required=True, choices=sorted(CHECK))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    report = Path(args.report)
    report.unlink(missing_ok=True)
    environment = dict(os.environ, TARGETS_CORNER=args.corner, TARGETS_MODE=args.mode, TARGETS_REPORT=str(report))
    script = Path(__file__).resolve().parent / "flat_timing.tcl"
    log = report.with_suffix(".log")
    try:
        with open(log, "w") as handle:
            command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL flat timing {args.corner} {args.mode}: {error}")
        return 1

    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    try:
        if not report.is_file():
            raise ValueError("no report written")
        sections = read_report(report)
        wns, tns, paths = summary(sections, report)
    except (ValueError, OSError) as error:
        print(f"FAIL flat timing {args.corner} {args.mode}: {error}")
        for line in errors[:5]:
            print(line)
        return 1

    print(f"{args.corner} {args.mode} {CHECK[args.corner]}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    for slack, start, end in paths[:5]:
        print(f"  {slack:8.1f}  {start} -> {end}")
    slices = [line for line in sections["clock"] if "farthest from the top mean" in line]
    farthest = sorted(slices, key=lambda line: float(line.split()[-1]))[-1:]
    for line in sections["annotation"] + sections["clock"][:1] + farthest:
        print(f"  {line}")
    problems = [line for line in sections["end"] if line.startswith("problem")]
    if wns < 0:
        problems.append(f"problem {CHECK[args.corner]} violated, WNS {wns:.1f} ps")
    if code != 0 or errors or problems:
        for line in problems + errors[:5]:
            print(line)
        print(f"FAIL flat timing {args.corner} {args.mode} (exit {code})")
        return 1
    print(f"PASS flat timing {args.corner} {args.mode} complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
