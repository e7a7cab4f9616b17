#!/usr/bin/env python3
import argparse
import re
import sys


def check(path, allowed):
    problems = []
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [str(error)]
    markers = {name: [i for i, line in enumerate(lines) if line.startswith(f"SDC_CHECK {name}")]
               for name in ("reading", "read done", "check_setup begin", "check_setup end")}
    for name, found in markers.items():
        if len(found) != 1:
            problems.append(f"marker 'SDC_CHECK {name.strip()}' seen {len(found)} times")
    if problems:
        return problems + [f"last line: {lines[-1] if lines else '(empty log)'}"]

    # Every warning while the constraints are read is a name that matched nothing or a command that failed.
    for line in lines[markers["reading"][0] + 1:markers["read done"][0]]:
        if re.search(r"\[(WARNING|ERROR)|^Error|^Warning", line):
            problems.append(f"while reading: {line.strip()}")

    # check_setup prints nothing when every endpoint is constrained and no clock is missing.
    for line in lines[markers["check_setup begin"][0] + 1:markers["check_setup end"][0]]:
        if line.strip() and not any(f"[WARNING {code}]" in line for code in allowed):
            problems.append(f"check_setup: {line.strip()}")
    if not any(line.startswith("wns max") for line in lines):
        problems.append("no timing report after the checks")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Judge the log of constraints read on a netlist.")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--allow", action="append", default=[], metavar="CODE",
                        help="a check_setup message code that is expected, with its reason where it is given")
    args = parser.parse_args()
    status = 0
    for path in args.logs:
        problems = check(path, args.allow)
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  ... {len(problems) - 40} more")
        print(f"sdc check: {'FAIL' if problems else 'PASS'} {path}")
        status |= bool(problems)
    return status


if __name__ == "__main__":
    sys.exit(main())
