#!/usr/bin/env python3
import argparse
import json
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_map import LEF, LIBERTY, expand, resolve
from eco_map_netlist import ParseError, read_def, read_lef, read_liberty, read_verilog
from eco_map_place import SPARE_NAME
from eco_map_sim import BlifWriter, Design, prove, stimulus_for


def arguments():
    parser = argparse.ArgumentParser(description="Compares the edited base netlist with the patched synthesis "
                                                 "netlist, register by register.")
    parser.add_argument("--patched", default="build/eco/synth/qai_top.v")
    parser.add_argument("--edited", required=True, help="netlist written after the edits were applied")
    parser.add_argument("--registers", required=True, help="patched register name -> spare flop (JSON)")
    parser.add_argument("--base-def", help="base DEF: every component must keep its master and place")
    parser.add_argument("--edited-def", help="DEF written after the edits were applied")
    parser.add_argument("--base", help="base netlist: the spare flops must keep their clock and scan pins")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--hold", action="append", default=["scan_en=0"])
    parser.add_argument("--ignore", action="append", default=["scan_out*", "*/scan_in*"])
    parser.add_argument("--words", type=int, default=128)
    parser.add_argument("--batches", type=int, default=16)
    parser.add_argument("--seed", type=int, default=7919)
    parser.add_argument("--out", default="build/eco_map_dev/check")
    parser.add_argument("--abc", default="yosys-abc")
    return parser.parse_args()


def main():
    args = arguments()
    start = time.time()
    out = resolve(args.out)
    out.mkdir(parents=True, exist_ok=True)
    holds = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    cells = read_liberty(expand(args.liberty or LIBERTY))
    macros = read_lef([resolve(p) for p in (args.lef or LEF)])
    patched = Design(read_verilog(resolve(args.patched)), cells, macros, holds)
    edited = Design(read_verilog(resolve(args.edited)), cells, macros, holds)
    registers = json.loads(resolve(args.registers).read_text())
    aliases = {spare: name for name, spare in registers.items()}
    unknown = [spare for spare in aliases if spare not in edited.instances]
    if unknown:
        raise ParseError(f"spare flops {unknown[:5]} are not in the edited netlist")

    patched_points = patched.compare_points(args.ignore)
    edited_points = {key: value for key, value in edited.compare_points(args.ignore, aliases).items()
                     if value[1] in aliases or not SPARE_NAME.fullmatch(value[1])}
    only_patched = sorted(set(patched_points) - set(edited_points))
    only_edited = sorted(set(edited_points) - set(patched_points))
    common = sorted(set(patched_points) & set(edited_points))

    names = set(patched.source_names()) | set(edited.source_names(aliases))
    differing = {}
    for batch in range(args.batches):
        stimulus = stimulus_for(names, args.words, f"check{args.seed}.{batch}")
        patched_values = patched.simulate(stimulus, args.words)
        edited_values = edited.simulate(stimulus, args.words, aliases)
        for key in common:
            if key not in differing and not np.array_equal(patched_values[patched_points[key][0]],
                                                           edited_values[edited_points[key][0]]):
                differing[key] = batch

    writer = BlifWriter()
    patched_signal = writer.design(patched, "a")
    edited_signal = writer.design(edited, "b", aliases)
    outputs = [(key, patched_signal(patched_points[key][0]), edited_signal(edited_points[key][0]), False)
               for key in common]
    unproved = [common[index] for index in prove(writer.text(outputs), out / "proof", args.abc)]

    patterns = args.batches * args.words * 64
    counts = {kind: sum(1 for key in common if key.startswith(kind + ":")) for kind in ("reg", "gate", "pin", "out")}
    lines = [f"patched netlist: {args.patched}", f"edited netlist: {args.edited}",
             f"compare points: {len(common)} ({counts['reg']} registers, {counts['gate']} clock-gate enables, "
             f"{counts['pin']} macro inputs, {counts['out']} outputs)",
             f"new registers on spare flops: {len(registers)}",
             f"random patterns: {patterns} (seed check{args.seed}), differing points: {len(differing)}",
             f"SAT proof: {len(common) - len(unproved)} of {len(common)} points proved equal"]
    lines += [f"only in the patched netlist: {key}" for key in only_patched]
    lines += [f"only in the edited netlist: {key}" for key in only_edited]
    lines += [f"differs in simulation: {key}" for key in sorted(differing)]
    lines += [f"not proved: {key}" for key in unproved]
    # PLACEMENT AND SPARE FLOPS
    frozen = []
    if args.base_def and args.edited_def:
        before = read_def(resolve(args.base_def)).components
        after = read_def(resolve(args.edited_def)).components
        frozen += [f"component removed: {name}" for name in sorted(set(before) - set(after))]
        frozen += [f"component added: {name}" for name in sorted(set(after) - set(before))]
        frozen += [f"component changed: {name} {before[name]} -> {after[name]}"
                   for name in sorted(set(before) & set(after)) if before[name] != after[name]]
        lines.append(f"components: {len(before)} in the base DEF, {len(after)} in the edited DEF, "
                     f"{len(frozen)} added, removed, moved or resized")
    if args.base:
        base = Design(read_verilog(resolve(args.base)), cells, macros, holds)
        for spare in sorted(aliases):
            for pin in ("CLK", "SE", "SI", "QN"):
                if base.instances[spare][1].get(pin) != edited.instances[spare][1].get(pin):
                    frozen.append(f"spare flop {spare} pin {pin} moved from {base.instances[spare][1].get(pin)} "
                                  f"to {edited.instances[spare][1].get(pin)}")
        lines.append(f"spare flops keep their clock, scan and output nets: {len(aliases)} checked")
    lines += frozen
    passed = not (only_patched or only_edited or differing or unproved or frozen)
    lines.append(f"result: {'PASS' if passed else 'FAIL'} ({time.time() - start:.1f} s)")
    (out / "check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ParseError as error:
        print(f"eco_map_check: {error}", file=sys.stderr)
        sys.exit(2)
