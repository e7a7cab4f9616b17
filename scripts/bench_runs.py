#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1).replace(",", "+") if match else "default"


def judge(log_text, expects, figures):
    problems = []
    if not re.search(r"^BENCH PASS$", log_text, re.M):
        problems.append("no BENCH PASS")
    failures = re.findall(r"^BENCH FAIL.*$", log_text, re.M)
    if failures:
        problems.append(failures[0])
    for pattern in expects:
        if not re.search(pattern, log_text, re.M):
            problems.append(f"no line matching {pattern!r}")
    values = {}
    for figure in figures:
        found = re.findall(rf"^FIGURE {re.escape(figure)} (-?\d+)$", log_text, re.M)
        if not found:
            problems.append(f"no FIGURE {figure}")
        else:
            values[figure] = int(found[-1])
    return problems, values


def main():
    parser = argparse.ArgumentParser(description="Run every test of a design's bench and collect the results.")
    parser.add_argument("--design", required=True, help="design description with bench.files and bench.plusargs")
    parser.add_argument("--command", required=True, help="simulator command with its sources, before the bench files")
    parser.add_argument("--with-design-files", action="store_true", help="compile the design's own files too")
    parser.add_argument("--only", action="append", metavar="TEST", help="run only the runs with this +test= value")
    parser.add_argument("--add-run", action="append", default=[], metavar="PLUSARGS",
                        help="a run beside the design's own, unless it lists the same plusargs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    parser.add_argument("--expect", action="append", default=[], metavar="REGEX", help="a line every log must hold")
    parser.add_argument("--figure", action="append", default=[], metavar="NAME", help="a FIGURE every log must give")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    listed = list(bench["plusargs"])
    listed += [plusargs for plusargs in args.add_run if plusargs.split() not in [run.split() for run in listed]]
    runs = [(run_name(plusargs), plusargs) for plusargs in listed]
    if args.only:
        runs = [run for run in runs if run[0] in args.only]
        missing = set(args.only) - {run[0] for run in runs}
        if missing:
            print(f"FAIL no run {', '.join(sorted(missing))} in {args.design}")
            return 1
    if not runs:
        print(f"FAIL no run in {args.design}")
        return 1
    sources = (design["files"] if args.with_design_files else []) + bench["files"]
    for source in sources:
        if not Path(source).is_file():
            print(f"FAIL missing source {source}")
            return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def simulate(index, name, plusargs):
        log = out / f"{index:02d}_{name}.log"
        command = shlex.split(args.command) + sources + shlex.split(plusargs)
        start = time.monotonic()
        with open(log, "w") as handle:
            handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
            handle.flush()
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        seconds = time.monotonic() - start
        problems, values = judge(log.read_text(errors="replace"), args.expect, args.figure)
        if code != 0:
            problems.insert(0, f"exit {code}")
        return index, name, log, seconds, problems, values

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(item[0], *item[1]), enumerate(runs)))
    total = time.monotonic() - start

    lines = [f"# {len(results)} runs, {args.jobs} at a time, {total:.1f} s wall time in all",
             "# run  seconds  result  " + "  ".join(args.figure)]
    failed = 0
    for index, name, log, seconds, problems, values in results:
        figures = "  ".join(str(values.get(figure, "-")) for figure in args.figure)
        lines.append(f"{name}  {seconds:.1f}  {'PASS' if not problems else 'FAIL'}  {figures}".rstrip())
        if problems:
            failed += 1
            lines.append(f"#   {log}: {'; '.join(problems)}")
    for figure in args.figure:
        found = [values[figure] for *_, values in results if figure in values]
        if found:
            lines.append(f"# smallest {figure}: {min(found)}")
    lines.append(f"bench runs: {len(results) - failed} passed, {failed} failed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
