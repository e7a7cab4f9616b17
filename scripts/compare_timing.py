#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = ("setup", "hold")
HEADER = re.compile(r"^level (\S+) mode (\S+) corner (\S+)$")
NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^(\S+) (\S+) ({NUMBER})$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    report = {"path": path, "checks": {}}
    position = 0

    def take(pattern, what):
        nonlocal position
        if position >= len(lines):
            raise ReportError(f"{path}: ends before {what}")
        match = re.match(pattern, lines[position])
        if not match:
            raise ReportError(f"{path}:{position + 1}: expected {what}, read '{lines[position]}'")
        position += 1
        return match

    report["run"] = take(HEADER, "the level, mode and corner").groups()
    take(r"^constraints \S+$", "the constraints")
    report["layout"] = take(r"^layout (\S+ \d+)$", "the layout and its time").group(1)
    report["parasitics"] = take(r"^parasitics (\S+ \d+)$", "the parasitics and their time").group(1)
    report["clocks"] = take(r"^clocks (.*)$", "the clocks").group(1)

    for check in CHECKS:
        take(rf"^\[{check}\]$", f"the {check} section")
        worst = take(rf"^worst ({NUMBER})$", f"the worst {check} slack").group(1)
        total = take(rf"^total ({NUMBER})$", f"the {check} TNS").group(1)
        count = int(take(r"^endpoints (\d+)$", f"the {check} endpoint count").group(1))
        if count == 0:
            raise ReportError(f"{path}: no {check} endpoint was timed")
        slacks = {}
        for _ in range(count):
            endpoint, clock, slack = take(ROW, f"a {check} endpoint").groups()
            slacks.setdefault((endpoint, clock), []).append(slack)
        report["checks"][check] = {"worst": worst, "total": total, "count": count, "slacks": slacks}

    take(r"^\[end\]$", "the end mark")
    if position != len(lines):
        raise ReportError(f"{path}:{position + 1}: unexpected line after the end mark")
    return report


def compare(source, written):
    problems = []
    if source["run"] != written["run"]:
        problems.append(f"runs differ: {' '.join(source['run'])} against {' '.join(written['run'])}")
    for item in ("layout", "parasitics"):
        if source[item] != written[item]:
            problems.append(f"{item} files differ: {source[item]} against {written[item]}")
    if source["clocks"] != written["clocks"]:
        problems.append(f"clocks differ: {source['clocks']} against {written['clocks']}")

    row = list(source["run"])
    for check in CHECKS:
        mine = source["checks"][check]
        theirs = written["checks"][check]
        for figure in ("worst", "total", "count"):
            row.append(f"{mine[figure]} / {theirs[figure]}")
            if mine[figure] != theirs[figure]:
                problems.append(f"{check} {figure}: {mine[figure]} against {theirs[figure]}")
        differing = []
        for key in sorted(set(mine["slacks"]) | set(theirs["slacks"])):
            ours = sorted(mine["slacks"].get(key, []))
            other = sorted(theirs["slacks"].get(key, []))
            if ours != other:
                differing.append(f"{check} {key[0]} ({key[1]}): {' '.join(ours) or 'untimed'} "
                                 f"against {' '.join(other) or 'untimed'}")
        row.append(str(len(differing)))
        if differing:
            problems.append(f"{check}: {len(differing)} endpoints differ")
            problems.extend("  " + line for line in differing[:10])
    row.append("yes" if not problems else "NO")
    return problems, row


def main():
    parser = argparse.ArgumentParser(description="Compares timing reports of one layout read with two sets of constraints.")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("SOURCE", "WRITTEN"),
                        help="report with the source constraints and report with the written ones")
    parser.add_argument("--table", help="file for the comparison table")
    args = parser.parse_args()

    columns = ["level", "mode", "corner",
               "setup WNS", "setup TNS", "setup endpoints", "setup slacks differing",
               "hold WNS", "hold TNS", "hold endpoints", "hold slacks differing", "match"]
    rows = []
    failed = 0
    for source_path, written_path in args.pair:
        try:
            source = read_report(source_path)
            written = read_report(written_path)
        except ReportError as error:
            print(f"compare_timing: {error}", file=sys.stderr)
            return 2
        problems, row = compare(source, written)
        rows.append(row)
        if problems:
            failed += 1
            print(f"MISMATCH {source_path} against {written_path}")
            for line in problems:
                print(f"  {line}")

    widths = [max(len(columns[index]), *(len(row[index]) for row in rows)) for index in range(len(columns))]
    table = ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()
             for line in [columns] + rows]
    table.append(f"{len(rows) - failed} passed, {failed} failed")
    print("\n".join(table))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(table) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
