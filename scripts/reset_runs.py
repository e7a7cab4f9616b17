#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RESULT = re.compile(r"^(RESET PASS.*|.*RESET FAIL.*)$", re.M)
COUNT = re.compile(r"^RESET power-up accesses started: (\d+)", re.M)
CONTROL_UNKNOWN = re.compile(r"^RESET ERROR .*u_regs[._](?:tile_size_code|ddy_up) = [01]*[xXzZ]", re.M)
FIRST_ERROR = re.compile(r"^RESET ERROR.*$", re.M)


def judge(text, code):
    """Problems of one run, with the figures that the summary shows."""
    results = RESULT.findall(text)
    result = results[0] if results else None
    counts = COUNT.findall(text)
    count = int(counts[0]) if counts else None
    passed = result is not None and result.startswith("RESET PASS")
    problems = []
    if code == "timeout":
        problems.append("stopped at the time limit")
    elif result is None:
        problems.append(f"no result (exit {code})")
    elif "time-out" in result:
        problems.append("bench time-out")
    elif count is None:
        problems.append("no power-up access count")
    else:
        if not passed or code != 0:
            problems.append(f"{result.strip()} (exit {code})")
        if count != 0:
            problems.append(f"{count} power-up accesses")
    if problems and not passed:
        errors = FIRST_ERROR.findall(text)
        if errors:
            problems.append(f"first error: {errors[0]}")
    fault = count is not None and count > 0 or bool(CONTROL_UNKNOWN.search(text))
    return problems, ("PASS" if passed else "FAIL" if result else "-"), count, fault


def main():
    parser = argparse.ArgumentParser(description="Run the top reset testbench over lists of plusargs and judge each run.")
    parser.add_argument("--command", required=True, help="simulator command with its sources and bench")
    parser.add_argument("--cross", action="append", required=True, metavar="NAME=V1,V2",
                        help="a plusarg and its values; the runs take every combination")
    parser.add_argument("--plusargs", default="", help="plusargs given to every run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900, help="seconds a run may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    axes = []
    for item in args.cross:
        name, _, values = item.partition("=")
        values = values.replace(",", " ").split()
        if not name or not values:
            print(f"FAIL cannot read --cross {item!r}")
            return 1
        axes.append([(name, value) for value in values])
    runs = [("_".join(value for _, value in combination), [f"+{name}={value}" for name, value in combination])
            for combination in itertools.product(*axes)]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def simulate(name, plusargs):
        log = out / f"{name}.log"
        command = shlex.split(args.command) + shlex.split(args.plusargs) + plusargs
        start = time.monotonic()
        with open(log, "w") as handle:
            handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
            handle.flush()
            # A run of its own session, so that a time-out stops the simulator's helpers too.
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = "timeout"
        seconds = time.monotonic() - start
        return (name, log, seconds) + judge(log.read_text(errors="replace"), code)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(*run), runs))
    total = time.monotonic() - start

    lines = [f"# {len(results)} runs, {args.jobs} at a time, {total:.1f} s wall time in all",
             "# run  seconds  result  power-up accesses  CONTROL fault  verdict"]
    failed = 0
    for name, log, seconds, problems, result, count, fault in results:
        verdict = "pass" if not problems else "FAIL"
        lines.append(f"{name}  {seconds:.1f}  {result}  {'-' if count is None else count}  "
                     f"{'fault' if fault else '-'}  {verdict}")
        if problems:
            failed += 1
            lines.append(f"#   {log}: {'; '.join(problems)}")
    counts = [count for *_, count, _ in results if count is not None]
    if counts:
        lines.append(f"# power-up accesses: {min(counts)} to {max(counts)}, "
                     f"{sum(1 for *_, fault in results if fault)} runs show the fault")
    lines.append(f"reset runs: {len(results) - failed} passed, {failed} failed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
