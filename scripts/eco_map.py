#!/usr/bin/env python3
import argparse
import glob
import itertools
import json
import re
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_map_logic import (SPARE_CELLS, ResubSearch, Signatures, clock_root, confirm_matches, cut_cones,
                           map_residual, residual_module, resub_expression)
from eco_map_netlist import ParseError, read_def, read_lef, read_liberty, read_verilog
from eco_map_place import SPARE_NAME, Assigner, Edits, Locator, assignment, manhattan, spare_inventory
from eco_map_sim import PORT, BlifWriter, Design, prove, stimulus_for

ROOT = Path(__file__).resolve().parent.parent
BASE_RESULTS = "build/pd4/qai_top/results/asap7/qai_top/base"
LIBERTY = ["build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*".format(group=group, vt=vt)
           for vt in ("RVT", "LVT") for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")]
LEF = ["build/platform/asap7_noslvt/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_noslvt/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/handoff/qai_slice/qai_slice.lef"]
COMPLEMENT_PENALTY = 5.0


def arguments():
    parser = argparse.ArgumentParser(description="Maps the logic change between two flat netlists onto spare cells.")
    parser.add_argument("--patched", default="build/eco/synth/qai_top.v", help="synthesis netlist of the new RTL")
    parser.add_argument("--base", default=f"{BASE_RESULTS}/6_eco.v", help="routed base netlist")
    parser.add_argument("--base-def", default=f"{BASE_RESULTS}/6_eco.def")
    parser.add_argument("--liberty", action="append", help="Liberty file or pattern (repeatable)")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (repeatable)")
    parser.add_argument("--tech-lef", default="build/platform/asap7_noslvt/lef/asap7_tech_1x_201209.lef",
                        help="technology LEF, for the session that applies the edits")
    parser.add_argument("--out", default="build/eco_map_dev/run", help="folder for the script, report and work files")
    parser.add_argument("--patched-def", default=None, help="DEF that the edit script writes")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held constant, NAME=0|1")
    parser.add_argument("--ignore", action="append", default=["scan_out*", "*/scan_in*"],
                        help="compare points left out (output bits, INSTANCE/PIN of macros)")
    parser.add_argument("--words", type=int, default=128, help="64-bit words per simulation batch")
    parser.add_argument("--batches", type=int, default=16, help="simulation batches for the difference search")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-ones", type=int, default=16,
                        help="a net whose words hold fewer ones (or zeros) is never taken as a match")
    parser.add_argument("--max-stage", type=float, default=50.0, help="longest driver-to-load distance in um")
    parser.add_argument("--fanin-weight", type=float, default=0.1,
                        help="weight of a gate's input wires against its output wires when it is placed")
    parser.add_argument("--driver-span", type=float, default=25.0,
                        help="a new net whose farthest load lies beyond this many um gets a buffer beside its driver")
    parser.add_argument("--exchange-rounds", type=int, default=10,
                        help="rounds of gate moves and swaps between spares after the greedy placement")
    parser.add_argument("--local-radius", type=float, default=45.0,
                        help="a group within this many um of a unit's changed points, and nearest to them, "
                             "is that unit's supply when its logic is mapped")
    parser.add_argument("--reach-radius", type=float, default=60.0,
                        help="um from a unit's changed points within which a spare can take its logic")
    parser.add_argument("--region-span", type=float, default=150.0,
                        help="units whose changed points lie this close share their spares when mappings are chosen")
    parser.add_argument("--joins", action="append", default=[],
                        help="CORNER=FILE, the base's net timing from flow/eco/joins.tcl (SS and FF)")
    parser.add_argument("--arrival-weight", type=float, default=0.3,
                        help="um of distance that one ps of later arrival at SS counts as, choosing a cut net")
    parser.add_argument("--ample-slack", type=float, default=400.0,
                        help="ps of SS slack on every copy of a cut signal above which its copy is chosen for hold")
    parser.add_argument("--hold-floor", type=float, default=20.0,
                        help="ps of FF hold slack below which a base net is a poor cut net")
    parser.add_argument("--hold-penalty", type=float, default=200.0, help="um added to such a cut net")
    parser.add_argument("--criticality-scale", type=float, default=300.0,
                        help="ps of base slack below the knee that double a gate's placement weight")
    parser.add_argument("--slack-knee", type=float, default=700.0,
                        help="ps of base slack at SS below which a gate's placement weight grows")
    parser.add_argument("--tap-span", type=float, default=10.0,
                        help="a load farther than this from every pin of a base net joins it through a buffer")
    parser.add_argument("--net-prefix", default="eco_net_")
    parser.add_argument("--resub-min-cells", type=int, default=5,
                        help="smallest residual cone of a changed point that is tried for resubstitution")
    parser.add_argument("--resub-radius", type=float, default=40.0,
                        help="nets driven within this distance of a changed point may serve its resubstitution "
                             "(0 turns it off)")
    parser.add_argument("--register-spare", action="append", default=[],
                        help="NAME=SPARE puts the new register NAME (without its cell suffix) on that spare flop")
    parser.add_argument("--foreign-penalty", type=float, default=40.0,
                        help="um added to the cost of a spare in a group that lies nearer another unit's gates")
    parser.add_argument("--equal-areas", action="store_true",
                        help="map with one area for every spare type, so that complex gates replace NAND2 and NOR2")
    parser.add_argument("--area", action="append", default=[],
                        help="KIND=AREA sets the mapping area of one spare type")
    parser.add_argument("--budget-margin", type=float, default=25.0,
                        help="spares within this many um of a route's bounding box count as its repeater supply")
    parser.add_argument("--map-only", action="store_true",
                        help="stop after the mapping and report it, for a base without spare cells")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--yosys", default="yosys")
    return parser.parse_args()


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(resolve(pattern))))
        if not found:
            raise ParseError(f"no file matches {pattern}")
        files.extend(found)
    return files


class Log:
    def __init__(self):
        self.start = time.time()
        self.lines = []

    def __call__(self, text):
        line = f"[{time.time() - self.start:7.1f} s] {text}"
        print(line, flush=True)
        self.lines.append(line)


def main():
    args = arguments()
    log = Log()
    out = resolve(args.out)
    out.mkdir(parents=True, exist_ok=True)
    liberty_files = expand(args.liberty or LIBERTY)
    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value)

    # INPUTS
    cells = read_liberty(liberty_files)
    macros = read_lef([resolve(p) for p in (args.lef or LEF)])
    new = Design(read_verilog(resolve(args.patched)), cells, macros, holds)
    base = Design(read_verilog(resolve(args.base)), cells, macros, holds)
    placement = read_def(resolve(args.base_def))
    locator = Locator(base, placement, macros)
    log(f"read {len(new.instances)} instances of the patched netlist, {len(base.instances)} of the base")
    for design in (new, base):
        if design.undriven:
            log(f"{design.name}: {len(design.undriven)} nets without driver read as 0, first {design.undriven[:3]}")

    # COMPARE POINTS
    new_points = new.compare_points(args.ignore)
    base_points = {key: value for key, value in base.compare_points(args.ignore).items()
                   if not SPARE_NAME.fullmatch(value[1])}
    added = sorted(key for key in new_points if key not in base_points)
    removed = sorted(key for key in base_points if key not in new_points)
    unexpected = [key for key in added if not key.startswith("reg:")]
    if unexpected:
        raise ParseError(f"points of the patched netlist without a base counterpart: {unexpected[:5]}")
    common = sorted(key for key in new_points if key in base_points)
    log(f"{len(common)} common compare points, {len(added)} new registers, {len(removed)} base points "
        f"not in the patched netlist")

    # SIMULATION
    source_names = set(new.source_names()) | set(base.source_names())
    differing = {}
    new_values = base_values = None
    for batch in range(args.batches):
        stimulus = stimulus_for(source_names, args.words, f"{args.seed}.{batch}")
        new_batch = new.simulate(stimulus, args.words)
        base_batch = base.simulate(stimulus, args.words)
        if batch == 0:
            new_values, base_values = new_batch, base_batch
        for key in common:
            if key not in differing and not np.array_equal(new_batch[new_points[key][0]],
                                                           base_batch[base_points[key][0]]):
                differing[key] = batch
    patterns = args.batches * args.words * 64
    log(f"simulated {patterns} random patterns: {len(differing)} compare points differ")

    # PROOF OF THE REST
    writer = BlifWriter()
    new_signal = writer.design(new, "a")
    base_signal = writer.design(base, "b")
    equal = [key for key in common if key not in differing]
    outputs = [(key, new_signal(new_points[key][0]), base_signal(base_points[key][0]), False) for key in equal]
    unproved = [equal[index] for index in prove(writer.text(outputs), out / "proof_points", args.abc)]
    log(f"SAT proof of the {len(equal)} points equal in simulation: {len(unproved)} not proved equal")
    changed = sorted(set(differing) | set(unproved))

    # NEW REGISTERS
    new_registers = [key[4:] for key in added]
    register_nets = {}
    register_domain = {}
    for name in new_registers:
        cell, pins = new.instances[name]
        root, gated, inverted = clock_root(new, pins[new.cells[cell].clock_pin])
        if root is None or gated or inverted:
            raise ParseError(f"new register {name} is clocked by {root} (gated {gated}, inverted {inverted}); "
                             f"only a free rising clock maps onto a spare flop")
        register_domain[name] = root
        for pin, polarity in new.cells[cell].output_polarity.items():
            if pin in pins:
                register_nets[pins[pin]] = (name, polarity)

    roots = {}                       # key -> (new net, base load instance, pin)
    for key in changed:
        _, instance, pin = base_points[key]
        roots[key] = (new_points[key][0], instance, pin)
    for key in added:
        roots[key] = (new_points[key][0], None, None)

    summary = {"changed": {key: ("simulation" if key in differing else "proof") for key in changed},
               "new_registers": {name: register_domain[name] for name in new_registers},
               "removed": removed, "patterns": patterns}
    if not roots:
        log("nothing to change")
        write_outputs(out, args, Edits(), summary, {}, log)
        return 0

    # CUT
    informative_nets = [net for net in base.driver if net not in ("0", "1")]
    signatures = Signatures(base_values, informative_nets, args.min_ones)
    refused = set()
    for attempt in range(6):
        leaves = {}
        cones = {}
        residual = []
        for key, (net, _, _) in roots.items():
            cone_leaves, cone_cells = cut_cones(new, new_values, signatures, [net], register_nets, refused)
            cones[key] = (cone_leaves, cone_cells)
            leaves.update(cone_leaves)
            residual.extend(name for name in cone_cells if name not in residual)
        pairs = sorted({(net, candidate, complemented) for net, leaf in leaves.items() if leaf[0] == "match"
                        for candidate, complemented in leaf[1]})
        failed = confirm_matches(new, base, pairs, out / "proof_matches", args.abc)
        log(f"cut {attempt + 1}: {len(leaves)} leaves, {len(residual)} residual cells, {len(pairs)} candidate "
            f"matches, {len(failed)} not proved")
        if not failed:
            break
        refused.update((a, b) for a, b, _ in failed)
    else:
        raise ParseError("candidate matches still unproved after six cuts")

    # TARGET POSITIONS
    target = {}
    for key, (net, instance, pin) in roots.items():
        if key not in added:
            target[key] = locator.pin(instance, pin)
    readers = defaultdict(set)
    for key, (cone_leaves, _) in cones.items():
        for net, leaf in cone_leaves.items():
            if leaf[0] == "register":
                readers["reg:" + leaf[1][0]].add(key)
    # A new register sits at the median of what it reads (the nearest copy of each cut net and the
    # other new registers) and of the centre of what reads it. Its output is one net, which can be
    # buffered as a tree, however many loads it has: counted a point a reader, the convention
    # register went to the south band and four of its input nets had to cross the die.
    estimate = {key: target.get(key) for key in roots}
    fallback = tuple(np.mean([target[key] for key in target], axis=0)) if target else (0.0, 0.0)
    for key in added:
        estimate[key] = fallback
    for _ in range(4):
        for key in added:
            reader_points = [estimate[reader] for reader in readers[key] if reader != key]
            points = [tuple(np.mean(reader_points, axis=0))] if reader_points else []
            for net, leaf in cones[key][0].items():
                if leaf[0] == "match":
                    points.append(min((locator.nearest(candidate, estimate[key]) for candidate, _ in leaf[1]),
                                      key=lambda p: manhattan(p, estimate[key])))
                elif leaf[0] == "register" and "reg:" + leaf[1][0] != key:
                    points.append(estimate["reg:" + leaf[1][0]])
            if points:
                estimate[key] = tuple(float(v) for v in np.median(points, axis=0))
    # Where the base has cells of the new register's own unit (u_arb0 for u_arb0.near_first), the
    # register joins them: the unit's logic is where the change has its inputs and loads.
    unit_cells = defaultdict(list)
    for instance, (_, x, y, _) in locator.placement.components.items():
        if "." in instance and not instance.startswith("spare_"):
            unit_cells[instance.split(".")[0]].append((x, y))
    for key in added:
        unit = key[4:].split(".")[0] if "." in key[4:] else None
        if unit in unit_cells:
            target[key] = tuple(float(v) for v in np.median(unit_cells[unit], axis=0))
        else:
            target[key] = estimate[key]
    # A register put on a named spare stands there, and its cone is cut near it.
    forced_site = {}
    for item in args.register_spare:
        name, spare_name = item.split("=")
        forced_site[name] = spare_name
    for key in added:
        spare_name = forced_site.get(key[4:].split("$")[0])
        if spare_name is not None:
            if spare_name not in placement.components:
                raise ParseError(f"--register-spare names {spare_name}, which is not in the DEF")
            target[key] = locator.pin(spare_name, "QN")

    # CUT NETS
    leaf_users = defaultdict(list)
    for key, (cone_leaves, _) in cones.items():
        for net in cone_leaves:
            leaf_users[net].append(key)
    choice = {}
    candidates = {}
    joins = read_joins(args.joins) if args.joins else None
    for net, leaf in leaves.items():
        if leaf[0] != "match":
            continue
        point = tuple(np.mean([target[key] for key in leaf_users[net]], axis=0))

        # With the base's timing, a later arrival than the earliest copy of the signal costs as
        # much as the wire that it would take to reach that copy.
        arrivals = [joins["SS"].get(base_net, {}).get("arrival") for base_net, _ in leaf[1]] if joins else []
        earliest = min([value for value in arrivals if value is not None], default=0.0)

        # A signal with ample setup slack is taken as late as it comes at FF instead, next to its
        # old loads and after the base's hold buffers: taken early, the bit 191 data of a port
        # skipped its hold buffers and missed hold at FF by 4 ps.
        setups = [joins["SS"].get(base_net, {}).get("slack") for base_net, _ in leaf[1]] if joins else []
        ample = bool(setups) and all(value is not None and value >= args.ample_slack for value in setups)
        holds = [joins["FF"].get(base_net, {}).get("arrival") for base_net, _ in leaf[1]] if ample else []
        latest = max([value for value in holds if value is not None], default=0.0)

        def cost(candidate):
            base_net, complemented = candidate
            late = 0.0
            if ample and joins["FF"].get(base_net, {}).get("arrival") is not None:
                late = args.arrival_weight * (latest - joins["FF"][base_net]["arrival"])
            elif joins and joins["SS"].get(base_net, {}).get("arrival") is not None:
                late = args.arrival_weight * (joins["SS"][base_net]["arrival"] - earliest)
            # A net with little hold slack at FF (an input port, a net before its hold buffers)
            # would give the new path no hold margin.
            hold = (joins or {}).get("FF", {}).get(base_net, {}).get("slack")
            unknown = joins is not None and base_net not in joins["FF"]
            if unknown or (hold is not None and hold < args.hold_floor):
                late += args.hold_penalty
            return manhattan(locator.nearest(base_net, point), point) + (COMPLEMENT_PENALTY if complemented else 0) \
                + late

        choice[net] = min(leaf[1], key=cost)
        candidates[net] = sorted(leaf[1], key=cost)
    log(f"cut nets: {len(choice)} matched, "
        f"{sum(1 for leaf in leaves.values() if leaf[0] == 'register')} new register outputs, "
        f"{sum(1 for leaf in leaves.values() if leaf[0] == 'const')} constants")

    join_report = []
    for net in sorted(choice):
        for rank, (base_net, complemented) in enumerate(candidates[net][:4]):
            row = {"leaf": net, "base": base_net, "complemented": complemented, "chosen": rank == 0,
                   "um": round(manhattan(locator.nearest(base_net, tuple(np.mean([target[key] for key in leaf_users[net]],
                                                                                 axis=0))),
                                         tuple(np.mean([target[key] for key in leaf_users[net]], axis=0))), 1)}
            for corner in ("SS", "FF"):
                row[corner] = (joins or {}).get(corner, {}).get(base_net)
            join_report.append(row)
    summary["joins"] = join_report
    cone_report = {}
    for key, (cone_leaves, cone_cells) in sorted(cones.items()):
        items = []
        for net, leaf in sorted(cone_leaves.items()):
            if leaf[0] == "match":
                base_net, complemented = choice[net]
                distance = manhattan(locator.nearest(base_net, target[key]), target[key])
                items.append(f"{net} -> {'~' if complemented else ''}{base_net} ({distance:.1f} um, "
                             f"{len(leaf[1])} candidates)")
            elif leaf[0] == "register":
                items.append(f"{net} -> new register {leaf[1][0]}")
            else:
                items.append(f"{net} -> constant {leaf[1]}")
        cone_report[key] = {"target": [round(v, 2) for v in target[key]], "cells": len(cone_cells),
                            "leaves": items}

    # RESUBSTITUTION
    # A changed point is first tried as its old data net combined with a few literals of nets around
    # it, which takes a few gates where the patched netlist rebuilt a whole multiplexer.
    register_literals = {}
    for net, (name, polarity) in register_nets.items():
        if not polarity:
            register_literals[name] = net
    resub = {}
    if args.resub_radius > 0:
        nearby = defaultdict(list)
        for name, (cell, pins) in base.instances.items():
            if base.types[name] != "comb" or name not in placement.components:
                continue
            point = placement.components[name][1:3]
            for pin in base.cells[cell].outputs:
                if pin in pins:
                    nearby[(int(point[0] // args.resub_radius), int(point[1] // args.resub_radius))].append(
                        (point, pins[pin]))
        search = ResubSearch(new, base, source_names, new_values, base_values, register_literals,
                             out / "resub", args.abc, seed=args.seed)
        for key in changed:
            if len(cones[key][1]) < args.resub_min_cells:
                continue
            point = target[key]
            column, row = int(point[0] // args.resub_radius), int(point[1] // args.resub_radius)
            labels = []
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for position, net in nearby.get((column + dx, row + dy), []):
                        if manhattan(position, point) <= args.resub_radius:
                            labels.append(("base", net))
            for net, leaf in cones[key][0].items():
                if leaf[0] == "match":
                    labels.extend(("base", candidate) for candidate, _ in leaf[1])
            names = sorted(register_literals)
            labels += [("register", name) for name in names]
            labels += [("xor", (first, second)) for index, first in enumerate(names) for second in names[index + 1:]]
            old_net = base_points[key][0]
            option = search.search(roots[key][0], old_net, labels)
            cone_report[key]["resubstitution"] = search.outcome
            if option and len(option[3]) + 1 < 2 * len(cones[key][1]):
                resub[key] = (old_net, option)
        log(f"resubstitution on the old data net: {len(resub)} of {len(changed)} changed points "
            f"({search.count} SAT calls)")

    # RESIDUAL MODULE
    leaf_inputs = {}
    input_signal = {}
    base_port = {}
    register_port = {}

    def port_of_base(net):
        if net not in base_port:
            base_port[net] = f"l{len(input_signal)}"
            input_signal[base_port[net]] = ("base", net)
        return base_port[net]

    def port_of_register(name):
        if name not in register_port:
            register_port[name] = f"q{len(input_signal)}"
            input_signal[register_port[name]] = ("register", name)
        return register_port[name]

    residual = []
    for key in sorted(roots):
        if key in resub:
            continue
        cone_leaves, cone_cells = cones[key]
        residual.extend(name for name in cone_cells if name not in residual)
        for net, leaf in sorted(cone_leaves.items()):
            if leaf[0] == "match":
                base_net, complemented = choice[net]
                leaf_inputs[net] = (port_of_base(base_net), complemented)
            elif leaf[0] == "register":
                name, polarity = leaf[1]
                leaf_inputs[net] = (port_of_register(name), polarity)  # a spare is read through QN
            else:
                leaf_inputs[net] = (f"1'b{leaf[1]}", False)
    output_ports = {}
    root_port = {}
    extra = []
    for key, (net, _, _) in sorted(roots.items()):
        if key in resub:
            port = f"o{len(output_ports)}"
            output_ports[port] = None
            root_port[key] = port
            old_net, option = resub[key]

            def literal_port(label):
                kind, reference, _ = label
                if kind == "base":
                    return port_of_base(reference)
                if kind == "register":
                    return port_of_register(reference)
                return f"({port_of_register(reference[0])} ^ {port_of_register(reference[1])})"

            extra.append(f"  assign {port} = {resub_expression(option, port_of_base(old_net), literal_port)};")
            cone_report[key]["resubstitution"] = "proved: " + resub_expression(
                option, old_net, lambda label: {"base": lambda r: r, "register": lambda r: f"{r}/QN",
                                                "xor": lambda r: f"({r[0]}/QN ^ {r[1]}/QN)"}[label[0]](label[1]))
            continue
        for port, existing in output_ports.items():
            if existing == net:
                root_port[key] = port
                break
        else:
            port = f"o{len(output_ports)}"
            output_ports[port] = net
            root_port[key] = port
    # One module a unit (u_port0, u_regs, ...), mapped on its own, so that no gate is shared
    # between units that lie far apart: mapped as one, the four port FIFOs shared gates that then
    # stood in the middle of the die.
    def unit_of(key):
        name = key[4:] if key in added else roots[key][1]
        return name.split(".")[0] if "." in name else "top"

    clusters = defaultdict(list)
    for key in sorted(roots):
        clusters[unit_of(key)].append(key)
    modules = {}
    for unit, keys in sorted(clusters.items()):
        unit_cells = []
        unit_leaves = {}
        for key in keys:
            if key in resub:
                continue
            cone_leaves, cone_cells = cones[key]
            unit_cells.extend(name for name in cone_cells if name not in unit_cells)
            for net in cone_leaves:
                unit_leaves[net] = leaf_inputs[net]
        unit_ports = {root_port[key] for key in keys}
        unit_outputs = {port: net for port, net in output_ports.items() if port in unit_ports}
        unit_extra = [line for line in extra if line.split()[1] in unit_ports]
        used_inputs = set()
        for line in unit_extra:
            used_inputs.update(re.findall(r"\b[lq]\d+\b", line))
        used_inputs.update(port for port, _ in unit_leaves.values() if not port.startswith("1'b"))
        modules[unit] = residual_module(new, unit_cells, unit_leaves, unit_outputs,
                                        sorted(port for port in input_signal if port in used_inputs), unit_extra)
    residual_types = defaultdict(int)
    for name in residual:
        residual_types[new.instances[name][0]] += 1
    summary.update({"cones": cone_report, "residual_cells": dict(sorted(residual_types.items())),
                    "cut_nets": {net: {"base": choice[net][0], "complemented": choice[net][1]}
                                 for net in sorted(choice)}})

    # SPARES AND MAPPING
    # Where a gate type has too few free spares, the mapping is repeated with areas that grow as
    # spares get scarce, and then without the short types, down to inverters and NAND2.
    free, ties, taken = spare_inventory(base, locator)
    log("free spares: " + (", ".join(f"{kind} {len(items)}" for kind, items in sorted(free.items())) or "none")
        + (f"; {len(taken)} spares already in use" if taken else ""))
    # The mapping starts with areas in inverse proportion to the free spares of each type, so that
    # it prefers the types that every group holds several of. One AOI21 or OAI21 a group spread a
    # first patch over 34 groups across the die.
    # Each group belongs to the unit whose changed points lie nearest, within the local radius.
    unit_point = {unit: tuple(np.mean([target[key] for key in keys], axis=0)) for unit, keys in clusters.items()}
    local_supply = defaultdict(lambda: defaultdict(int))
    for kind, items in free.items():
        for spare in items:
            distance, unit = min((manhattan(point, spare.position), unit) for unit, point in unit_point.items())
            if distance <= args.local_radius:
                local_supply[unit][kind] += 1
    local_supply = {unit: dict(counts) for unit, counts in local_supply.items()}
    kinds = list(SPARE_CELLS)
    most = max((len(items) for items in free.values()), default=1)
    areas = {kind: 0.1 * most / max(1, len(free.get(kind, []))) for kind in SPARE_CELLS}
    if args.equal_areas:
        areas = {kind: 0.1 for kind in SPARE_CELLS}
    for item in args.area:
        kind, value = item.split("=")
        areas[kind] = float(value)
    while True:
        gates = []
        mapped_outputs = {}
        scripts_used = set()
        choice = choose_mappings(modules, liberty_files, out / "mapping", args, kinds, areas, unit_point,
                                 local_supply, free, log)
        for index, (unit, module) in enumerate(sorted(modules.items())):
            (unit_gates, unit_outputs, unit_inputs), script = choice[unit]
            scripts_used.add(script)
            inputs = set(unit_inputs)

            def local(net):
                return net if net in inputs or net in ("0", "1") else f"u{index}_{net}"

            gates.extend((f"u{index}_{name}", kind, {pin: local(net) for pin, net in pins.items()})
                         for name, kind, pins in unit_gates)
            mapped_outputs.update({port: local(net) for port, net in unit_outputs.items()})
        script = "/".join(sorted(scripts_used))
        counts = defaultdict(int)
        for _, kind, _ in gates:
            counts[kind] += 1
        log(f"residual logic mapped with the {script} script onto {', '.join(kinds)}: {len(gates)} gates "
            f"{dict(sorted(counts.items()))}")
        short = [kind for kind, count in counts.items() if count > len(free.get(kind, []))]
        if args.map_only or not short:
            break
        removable = [kind for kind in short if kind not in ("INV", "NAND2", "BUF")]
        if not removable:
            raise ParseError(f"too few free spares: " + ", ".join(
                f"{kind} {counts[kind]} needed, {len(free.get(kind, []))} free" for kind in short))
        kinds = [kind for kind in kinds if kind not in removable]
    summary.update({"mapped": dict(sorted(counts.items())), "mapping_script": script,
                    "free_spares": {kind: len(items) for kind, items in free.items()}})
    if args.map_only:
        write_outputs(out, args, Edits(), summary, {}, log)
        return 0
    assigner = Assigner(free, args.max_stage)
    edits = Edits()
    flop_of = {}
    forced = {}
    for item in args.register_spare:
        name, spare_name = item.split("=")
        forced[name] = spare_name
    matched = set()
    for key in sorted(added, key=lambda k: k[4:]):
        name = key[4:]
        plain = name.split("$")[0]
        if plain in forced:
            matched.add(plain)
            spare = next((s for s in free.get("FF", []) if s.name == forced[plain]), None)
            if spare is None or spare.used:
                raise ParseError(f"{name}: spare flop {forced[plain]} is not free")
            if spare.domain != register_domain[name]:
                raise ParseError(f"{name}: spare flop {spare.name} is on {spare.domain}, the register on "
                                 f"{register_domain[name]}")
            spare.used = True
        else:
            spare = assigner.take("FF", lambda s: manhattan(s.position, target[key]), register_domain[name])
        flop_of[name] = spare
        edits.used[spare.name] = f"register {name}"
    unmatched = sorted(set(forced) - matched)
    if unmatched:
        raise ParseError(f"--register-spare names no new register: {unmatched}")
    log("new registers on spare flops: " + ", ".join(f"{n} -> {s.name}" for n, s in sorted(flop_of.items())))

    # REPEATER BUDGET
    # Each route from a new register to what reads it needs a buffer beside the flop, which also
    # drives its scan chain, and a repeater every stage. The supply is the free buffers and
    # inverter pairs of the groups along the route.
    budget = repeater_budget(flop_of, readers, target, added, free, args)
    summary["repeater_budget"] = budget
    for row in budget["routes"]:
        log(f"route {row['from']} -> {row['to']}: {row['um']:.1f} um, needs {row['needed']}, "
            f"supply {row['buffers']} buffers and {row['inverter_pairs']} inverter pairs")
    log(f"repeater budget: {budget['needed']} needed on new-register routes, {budget['free_buffers']} free buffers "
        f"and {budget['free_inverter_pairs']} free inverter pairs in all")
    short = [row for row in budget["routes"] if row["needed"] > row["buffers"] + row["inverter_pairs"]]
    if short:
        write_outputs(out, args, edits, summary, {}, log)
        raise ParseError("repeater demand exceeds the supply along " +
                         ", ".join(f"{row['from']} -> {row['to']}" for row in short))

    build_patch(base, locator, assigner, edits, gates, mapped_outputs, input_signal, roots, root_port, flop_of,
                added, target, ties, args, joins)

    # REGISTER MAP
    # Instance and output of every register that the change adds or whose logic it changes, for
    # the checks that read them on the netlist. A spare flop holds the register's value and gives
    # it inverted on QN.
    register_map = {}
    for name, spare in flop_of.items():
        register_map[name] = {"instance": spare.name, "pin": "QN", "inverted": True, "clock": register_domain[name],
                              "clock_net": spare.pins.get("CLK", ""),
                              "clock_driver": "/".join(base.driver.get(spare.pins.get("CLK", ""), ("", "")))}
    for key in changed:
        if not key.startswith("reg:"):
            continue
        _, instance, _ = base_points[key]
        cell, pins = base.instances[instance]
        outputs = [(pin, polarity) for pin, polarity in base.cells[cell].output_polarity.items() if pin in pins]
        if len(outputs) != 1:
            raise ParseError(f"changed register {instance} has outputs {outputs}")
        register_map[key[4:]] = {"instance": instance, "pin": outputs[0][0], "inverted": not outputs[0][1],
                                 "clock": clock_root(base, pins[base.cells[cell].clock_pin])[0]}
    (out / "eco_register_map.json").write_text(json.dumps(register_map, indent=2, sort_keys=True) + "\n")
    write_outputs(out, args, edits, summary, {name: spare.name for name, spare in flop_of.items()}, log)
    return 0


def read_joins(paths):
    """Base timing of every net from flow/eco/joins.tcl, one file a corner: driver, cell, arrival,
    slack, slew and load; an unreadable line stops the mapping."""
    joins = {}
    for item in paths:
        corner, path = item.split("=")
        table = {}
        clocks = False
        for number, line in enumerate(Path(resolve(path)).read_text().splitlines(), 1):
            if line.startswith("# spare"):
                clocks = True
                continue
            if line.startswith("#") or clocks:
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ParseError(f"{path}:{number}: expected 7 fields, read {len(fields)}")
            net, driver, cell, arrival, slack, slew, load = fields

            def number_or_none(text):
                return None if text == "none" else float(text)

            table[net] = {"driver": driver, "cell": cell, "arrival": number_or_none(arrival),
                          "slack": number_or_none(slack), "slew": number_or_none(slew), "load": float(load)}
        if not table:
            raise ParseError(f"{path}: no net")
        joins[corner] = table
    if "SS" not in joins:
        raise ParseError("the join tables need an SS file")
    return joins


def repeater_budget(flop_of, readers, target, added, free, args):
    """Repeaters that the routes from each new register need at one per stage, against the free
    buffers and inverter pairs of the groups along each route."""
    def point(key):
        return flop_of[key[4:]].position if key in added else target[key]

    groups = defaultdict(lambda: {"BUF": 0, "INV": 0, "position": None})
    for kind in ("BUF", "INV"):
        for spare in free.get(kind, []):
            if not spare.used:
                groups[spare.group][kind] += 1
                groups[spare.group]["position"] = spare.position
    routes = []
    for name, spare in sorted(flop_of.items()):
        for reader in sorted(readers.get("reg:" + name, [])):
            if reader == "reg:" + name:
                continue
            start, end = spare.position, point(reader)
            length = manhattan(start, end)
            needed = (1 if length > args.driver_span else 0) + max(0, int(np.ceil(length / args.max_stage)) - 1)
            low = (min(start[0], end[0]) - args.budget_margin, min(start[1], end[1]) - args.budget_margin)
            high = (max(start[0], end[0]) + args.budget_margin, max(start[1], end[1]) + args.budget_margin)
            along = [g for g in groups.values() if g["position"] is not None
                     and low[0] <= g["position"][0] <= high[0] and low[1] <= g["position"][1] <= high[1]]
            routes.append({"from": name, "to": reader[4:] if reader.startswith("reg:") else reader,
                           "um": round(length, 1), "needed": needed,
                           "buffers": sum(g["BUF"] for g in along),
                           "inverter_pairs": sum(g["INV"] // 2 for g in along)})
    return {"routes": routes, "needed": sum(r["needed"] for r in routes),
            "free_buffers": sum(g["BUF"] for g in groups.values()),
            "free_inverter_pairs": sum(g["INV"] // 2 for g in groups.values())}


def build_patch(base, locator, assigner, edits, gates, mapped_outputs, input_signal, roots, root_port, flop_of,
                added, target, ties, args, joins=None):
    """Places the mapped gates on spares, builds the nets with their buffer chains and records the edits."""
    gate_kind = {name: kind for name, kind, _ in gates}
    gate_pins = {name: pins for name, _, pins in gates}
    driver_of = {}                     # mapped net -> gate name
    for name, pins in gate_pins.items():
        driver_of[pins["Y"]] = name
    users = defaultdict(list)          # mapped net -> [(gate, pin)]
    for name, pins in gate_pins.items():
        for pin, net in pins.items():
            if pin != "Y":
                users[net].append((name, pin))
    root_loads = defaultdict(list)     # mapped net -> [(instance or ('flop', reg), pin)]
    for key, (net, instance, pin) in roots.items():
        mapped = mapped_outputs[root_port[key]]
        load = ("flop", key[4:]) if key in added else instance
        root_loads[mapped].append((load, "D" if key in added else pin, key))

    def load_point(load):
        instance, pin = load[0], load[1]
        if isinstance(instance, tuple):
            return flop_of[instance[1]].position
        return locator.pin(instance, pin)

    # GATE ANCHORS
    order = []
    visiting = set()

    def visit(name):
        if name in visiting or name in order:
            return
        visiting.add(name)
        for pin, net in gate_pins[name].items():
            if pin != "Y" and net in driver_of:
                visit(driver_of[net])
        order.append(name)

    for name in sorted(gate_pins):
        visit(name)
    fanout_points = {}
    for name in reversed(order):
        net = gate_pins[name]["Y"]
        points = [load_point(load) for load in root_loads.get(net, [])]
        for user, _ in users.get(net, []):
            points.extend(fanout_points[user])
        fanout_points[name] = points or [tuple(np.mean(list(target.values()), axis=0))]
    anchor = {name: tuple(np.mean(points, axis=0)) for name, points in fanout_points.items()}

    def signal_point(net, near):
        if net in driver_of:
            spare = placed.get(driver_of[net])
            return spare.position if spare else anchor[driver_of[net]]
        source = input_signal.get(net)
        if source is None:
            return near
        if source[0] == "base":
            return locator.nearest(source[1], near)
        return flop_of[source[1]].position

    placed = {}

    # A gate stays by the registers that its output reaches, and its inputs count only a tenth:
    # drawn toward its inputs as well, the gates of a patch that joins logic across the die
    # spread along the whole way, and every net between them needed buffers.
    def gate_cost(name, position):
        cost = 0.0
        for pin, net in gate_pins[name].items():
            if pin == "Y":
                for load in root_loads.get(net, []):
                    cost += manhattan(position, load_point(load))
                for user, _ in users.get(net, []):
                    spare = placed.get(user)
                    cost += manhattan(position, spare.position if spare else anchor[user])
            elif net not in ("0", "1"):
                cost += args.fanin_weight * manhattan(position, signal_point(net, position))
        return cost

    topological = list(order)

    # The units take their spares in turn, gate by gate, so that no unit empties the groups that
    # another one stands by. Each group belongs to the unit whose gates lie nearest, and a gate
    # pays a penalty for a spare of another unit's group: taken in turn alone, the four port
    # FIFOs used each other's groups and the last of them went to the channels.
    by_unit = defaultdict(list)
    for name in order:
        by_unit[name.split("_", 1)[0]].append(name)
    centre = {unit: tuple(np.mean([anchor[name] for name in names], axis=0)) for unit, names in by_unit.items()}
    owner = {}
    for kind_spares in assigner.free.values():
        for spare in kind_spares:
            if spare.group not in owner and centre:
                owner[spare.group] = min(centre, key=lambda unit: manhattan(centre[unit], spare.position))

    # A gate that base nets of little slack feed weighs more, so that it gets the spares beside
    # its loads:
    # the last gate of a register read, behind 1 ns of the base's read multiplexer, went to a
    # group 100 um away while nearer ones held gates with time to spare.
    slack = {}

    def input_slack(net):
        source = input_signal.get(net)
        if net in driver_of:
            return slack.get(driver_of[net], args.slack_knee)
        if source is not None and source[0] == "base" and joins:
            value = joins["SS"].get(source[1], {}).get("slack")
            return args.slack_knee if value is None else value
        return args.slack_knee

    for name in topological:
        slack[name] = min([input_slack(net) for pin, net in gate_pins[name].items() if pin != "Y"] or [args.slack_knee])
    weight = {name: 1.0 + max(0.0, args.slack_knee - slack[name]) / args.criticality_scale for name in gate_pins}

    def unit_cost(name, spare):
        unit = name.split("_", 1)[0]
        return weight[name] * gate_cost(name, spare.position) + \
            (args.foreign_penalty if owner.get(spare.group) != unit else 0.0)
    order = [queue[index] for index in range(max(map(len, by_unit.values()), default=0))
             for _, queue in sorted(by_unit.items()) if index < len(queue)]
    for name in order:
        placed[name] = assigner.take(gate_kind[name], lambda s: unit_cost(name, s))
    for _ in range(2):
        for name in order:
            current = placed.pop(name)
            current.used = False
            placed[name] = assigner.take(gate_kind[name], lambda s: unit_cost(name, s))
    exchange_gates(order, placed, gate_kind, gate_pins, users, driver_of, assigner, unit_cost, args.exchange_rounds)
    for name, spare in placed.items():
        edits.used[spare.name] = f"{gate_kind[name]} {name}"

    # PATCH NETS
    physical_net = {}
    for net in sorted(set(driver_of) | set(root_loads) | set(users)):
        if net in driver_of:
            new_net = f"{args.net_prefix}{len(edits.new_nets)}"
            edits.new_nets.append(new_net)
            spare = placed[driver_of[net]]
            edits.moves.append((spare.name, "Y", spare.pins.get("Y") or "", new_net))
            physical_net[net] = ("new", new_net, [spare.position])
        elif net in input_signal:
            kind, reference = input_signal[net]
            if kind == "base":
                physical_net[net] = ("base", reference, None)
            else:
                spare = flop_of[reference]
                qn = spare.pins.get("QN")
                if not qn:
                    qn = f"{args.net_prefix}{len(edits.new_nets)}"
                    edits.new_nets.append(qn)
                    edits.moves.append((spare.name, "QN", "", qn))
                physical_net[net] = ("new", qn, [spare.position])
        elif net == "0":
            physical_net[net] = ("tie", None, None)
        else:
            raise ParseError(f"mapped net {net} has no driver")

    # The nets of new registers take their buffers first: a stage flop also drives its scan
    # chain, and left without a buffer the last stage drove 52 fF to the four FIFOs.
    def net_order(item):
        net = item[0]
        source = input_signal.get(net)
        return (0 if source is not None and source[0] == "register" else 1, net)

    # The buffers of the new registers are taken before any net is built.
    register_branch = {}
    for net, (kind, name, driver_points) in sorted(physical_net.items(), key=net_order):
        source = input_signal.get(net)
        if kind == "new" and source is not None and source[0] == "register" and \
                (users.get(net) or root_loads.get(net)):
            register_branch[net] = branch_buffer(assigner, edits, name, driver_points[0], "driver", args)

    def net_loads(net):
        loads = []
        for gate, pin in users.get(net, []):
            spare = placed[gate]
            loads.append((spare.name, pin, spare.pins.get(pin, ""), spare.position))
        for load, pin, key in root_loads.get(net, []):
            if isinstance(load, tuple):
                spare = flop_of[load[1]]
                loads.append((spare.name, "D", spare.pins.get("D", ""), spare.position))
            elif load == PORT:
                loads.append((PORT, pin, base_port_net(base, pin), locator.pin(PORT, pin)))
            else:
                loads.append((load, pin, base.instances[load][1].get(pin, ""), locator.pin(load, pin)))
        return loads

    # Then the buffers by the base nets that far loads join, whose drivers are the base's.
    tap_branch = {}
    for net, (kind, name, driver_points) in sorted(physical_net.items(), key=net_order):
        if kind != "base":
            continue
        loads = net_loads(net)
        pins = locator.net_pins(name)
        far = {(load[0], load[1]) for load in loads if min(manhattan(p, load[3]) for p in pins) > args.tap_span}
        if far:
            centre = tuple(np.mean([load[3] for load in loads if (load[0], load[1]) in far], axis=0))
            tap_point = min(pins, key=lambda point: manhattan(point, centre))
            tap_branch[net] = (far, branch_buffer(assigner, edits, name, tap_point, "tap", args))

    for net, (kind, name, driver_points) in sorted(physical_net.items(), key=net_order):
        loads = []
        for gate, pin in users.get(net, []):
            spare = placed[gate]
            loads.append((spare.name, pin, spare.pins.get(pin, ""), spare.position))
        for load, pin, key in root_loads.get(net, []):
            if isinstance(load, tuple):
                spare = flop_of[load[1]]
                loads.append((spare.name, "D", spare.pins.get("D", ""), spare.position))
            elif load == PORT:
                loads.append((PORT, pin, base_port_net(base, pin), locator.pin(PORT, pin)))
            else:
                loads.append((load, pin, base.instances[load][1].get(pin, ""), locator.pin(load, pin)))
        if kind == "tie":
            for instance, pin, current, point in loads:
                if current in ties.values():
                    continue
                if not ties:
                    raise ParseError(f"{instance}/{pin} needs a constant and the base has no spare tie cell")
                group = min(ties, key=lambda g: manhattan(locator.nearest(ties[g], point), point))
                edits.moves.append((instance, pin, current, ties[group]))
                edits.distances.append((ties[group], "tie", instance + "/" + pin,
                                        manhattan(locator.nearest(ties[group], point), point)))
            continue
        stages = [(name, point) for point in (driver_points or [])]
        far = set()
        if kind == "base":
            stages = [(name, point) for point in locator.net_pins(name)]

            # A load beyond the tap span joins a base net through a buffer by the net, so that the
            # base driver (often a hold buffer) sees one pin more and no long wire.
            if net in tap_branch and tap_branch[net][1] is not None:
                far, branch = tap_branch[net]
                far_stages = [branch]

        # A spare gate or flip-flop drives a long net through a buffer beside it, since its own
        # drive is weak: a flip-flop's QN on 100 fF took 0.5 ns at SS in the first trial. A new
        # register always gets one, since its QN also drives its scan chain, and the buffer
        # delays its short paths into the port FIFOs' late-clocked entries at FF.
        elif net in register_branch:
            if register_branch[net] is not None:
                stages = [register_branch[net]]
        elif loads and max(manhattan(stages[0][1], load[3]) for load in loads) > args.driver_span:
            branch = branch_buffer(assigner, edits, name, stages[0][1], "driver", args)
            if branch is not None:
                stages = [branch]
        for instance, pin, current, point in sorted(loads, key=lambda l: -min(manhattan(p, l[3]) for _, p in stages)):
            own = far_stages if (instance, pin) in far else stages
            stage_net, stage_point = min(own, key=lambda s: manhattan(s[1], point))
            while manhattan(stage_point, point) > args.max_stage:
                distance = manhattan(stage_point, point)
                repeater = None
                for choose in (assigner.buffer_toward, assigner.inverter_pair_toward):
                    found = choose(point, stage_point)
                    found = [found] if found is not None and not isinstance(found, list) else found
                    if found:
                        repeater = found
                        break
                    for spare in found or []:
                        spare.used = False
                if repeater is None:
                    edits.long.append((name, f"{instance}/{pin}", distance))
                    break
                role = "tap" if (kind == "base" and stage_net == name) else "driver"
                edits.distances.append((stage_net, role, repeater[0].name + "/A", manhattan(stage_point, repeater[0].position)))
                for spare in repeater:
                    edits.used[spare.name] = f"{spare.kind} on {name}"
                    edits.moves.append((spare.name, "A", spare.pins.get("A", ""), stage_net))
                    buffered = f"{args.net_prefix}{len(edits.new_nets)}"
                    edits.new_nets.append(buffered)
                    edits.moves.append((spare.name, "Y", spare.pins.get("Y") or "", buffered))
                    stage_net = buffered
                own.append((stage_net, repeater[-1].position))
                stage_point = repeater[-1].position
            if current == stage_net:
                continue
            if instance == PORT:
                edits.port_moves.append((pin, current, stage_net))
            else:
                edits.moves.append((instance, pin, current, stage_net))
            role = "tap" if (kind == "base" and stage_net == name) else "driver"
            edits.distances.append((stage_net, role, f"{instance}/{pin}", manhattan(stage_point, point)))


AREA_VARIANTS = [(0.2, 0.2, 0.1), (0.2, 0.2, 0.2), (0.2, 0.25, 0.2), (0.25, 0.2, 0.2), (0.25, 0.25, 0.2),
                 (0.3, 0.3, 0.2), (0.5, 0.5, 0.5)]


def choose_mappings(modules, liberty_files, work_dir, args, kinds, areas, unit_point, local_supply, free, log):
    """Maps each unit with a few area settings and picks, for each region of neighbouring units,
    the mappings that fit the spares around them best. A single area table gave the two west port
    FIFOs three AOI21 each, where their four groups hold four."""
    options = {}
    for unit, module in sorted(modules.items()):
        seen = {}
        settings = [dict(areas)] + [dict(areas, AOI21=aoi, OAI21=oai, XOR2=xor, XNOR2=xor, INV=0.1, NAND2=0.1,
                                         NOR2=0.1) for aoi, oai, xor in AREA_VARIANTS]
        for number, unit_areas in enumerate(settings):
            mapped, script = map_residual(module, liberty_files, work_dir / unit / f"option{number}", args.yosys,
                                          kinds, {kind: unit_areas[kind] for kind in kinds if kind in unit_areas})
            demand = defaultdict(int)
            for _, kind, _ in mapped[0]:
                demand[kind] += 1
            key = tuple(sorted(demand.items()))
            if key not in seen:
                seen[key] = (dict(demand), (mapped, script), number)
        options[unit] = list(seen.values())

    # Regions: units whose changed points lie within the region span of each other
    units = sorted(modules)
    region_of = {unit: unit for unit in units}

    def find(unit):
        while region_of[unit] != unit:
            unit = region_of[unit]
        return unit

    for first in units:
        for second in units:
            if first < second and first in unit_point and second in unit_point and \
                    manhattan(unit_point[first], unit_point[second]) <= args.region_span:
                region_of[find(second)] = find(first)
    regions = defaultdict(list)
    for unit in units:
        regions[find(unit)].append(unit)

    choice = {}
    for members in regions.values():
        # The spares of each type within reach of each unit, a unit with fewer taking first
        reach = {}
        for kind, items in free.items():
            for unit in members:
                point = unit_point.get(unit)
                reach[(unit, kind)] = [spare.name for spare in items if point is not None
                                       and manhattan(spare.position, point) <= args.reach_radius]

        def shortfall(combo):
            missing = 0
            for kind in free:
                taken = set()
                wanted = [(len(reach[(unit, kind)]), unit, demand.get(kind, 0))
                          for unit, (demand, _, _) in zip(members, combo)]
                for _, unit, count in sorted(wanted):
                    spares = [name for name in reach[(unit, kind)] if name not in taken][:count]
                    taken.update(spares)
                    missing += count - len(spares)
            return missing

        best = None
        combos = itertools.product(*[options[unit] for unit in members])
        for combo in itertools.islice(combos, 20000):
            own_over = 0
            gates = 0
            for unit, (demand, _, _) in zip(members, combo):
                for kind, count in demand.items():
                    own_over += max(0, count - local_supply.get(unit, {}).get(kind, 0))
                    gates += count
            cost = (shortfall(combo), own_over, gates)
            if best is None or cost < best[0]:
                best = (cost, combo)
        for unit, (demand, mapped, number) in zip(members, best[1]):
            choice[unit] = mapped
            log(f"unit {unit}: option {number} {dict(sorted(demand.items()))}, owned "
                f"{dict(sorted(local_supply.get(unit, {}).items()))}")
        log(f"region {', '.join(members)}: {best[0][0]} gates without a spare in reach, over owned spares by "
            f"{best[0][1]}, {best[0][2]} gates")
    return choice


def exchange_gates(order, placed, gate_kind, gate_pins, users, driver_of, assigner, cost, rounds):
    """Moves a gate to a free spare of its kind, or swaps it with the gate on another spare, while
    that lowers the cost of the gates whose wires it shares. The greedy order alone left a chain
    of gates spread over groups 100 um apart once the groups by its registers were full."""
    neighbours = defaultdict(set)
    for name, pins in gate_pins.items():
        for pin, net in pins.items():
            if pin == "Y":
                for user, _ in users.get(net, []):
                    neighbours[name].add(user)
                    neighbours[user].add(name)
            elif net in driver_of:
                neighbours[name].add(driver_of[net])
    holder = {spare.name: name for name, spare in placed.items()}

    def total(names):
        return sum(cost(name, placed[name]) for name in sorted(names))

    # Each type is first given its best assignment as a whole, the other gates held, so that one
    # gate can take a spare that another gives up for the next best group.
    by_kind = defaultdict(list)
    for name in order:
        by_kind[gate_kind[name]].append(name)
    for _ in range(rounds):
        changed = 0
        for kind, names in sorted(by_kind.items()):
            spares = [spare for spare in assigner.free.get(kind, []) if not spare.used or spare.name in holder]
            table = [[cost(name, spare) for spare in spares] for name in names]
            picked = assignment(table)
            for name, column in zip(names, picked):
                if placed[name] is not spares[column]:
                    changed += 1
            for name in names:
                placed[name].used = False
                del holder[placed[name].name]
            for name, column in zip(names, picked):
                placed[name] = spares[column]
                spares[column].used = True
                holder[spares[column].name] = name
        if not changed:
            break

    for _ in range(rounds):
        moved = 0
        for name in order:
            here = placed[name]
            best_gain, best_spare = 1e-3, None
            for spare in assigner.free.get(gate_kind[name], []):
                if spare is here:
                    continue
                other = holder.get(spare.name)
                if spare.used and other is None:
                    continue
                affected = {name} | neighbours[name]
                if other is not None:
                    affected |= {other} | neighbours[other]
                before = total(affected)
                placed[name] = spare
                if other is not None:
                    placed[other] = here
                gain = before - total(affected)
                placed[name] = here
                if other is not None:
                    placed[other] = spare
                if gain > best_gain:
                    best_gain, best_spare = gain, spare
            if best_spare is None:
                continue
            other = holder.get(best_spare.name)
            placed[name] = best_spare
            holder[best_spare.name] = name
            if other is not None:
                placed[other] = here
                holder[here.name] = other
            else:
                del holder[here.name]
                here.used = False
                best_spare.used = True
            moved += 1
        if not moved:
            break


def branch_buffer(assigner, edits, net, point, role, args):
    """A free buffer, or else a pair of inverters of one group, within the driver span of point,
    put on net; returns the new net that it drives and its position."""
    chain = None
    for span in (args.driver_span, 2 * args.driver_span):
        near = [spare for spare in assigner.free.get("BUF", [])
                if not spare.used and manhattan(spare.position, point) <= span]
        if near:
            chain = [min(near, key=lambda s: manhattan(s.position, point) + (0.0 if s.cell.startswith("BUFx4") else 5.0))]
            break
        groups = defaultdict(list)
        for spare in assigner.free.get("INV", []):
            if not spare.used and manhattan(spare.position, point) <= span:
                groups[spare.group].append(spare)
        pairs = [items[:2] for items in groups.values() if len(items) >= 2]
        if pairs:
            chain = min(pairs, key=lambda pair: manhattan(pair[0].position, point))
            break
    if chain is None:
        return None
    edits.distances.append((net, role, chain[0].name + "/A", manhattan(point, chain[0].position)))
    stage_net = net
    for spare in chain:
        spare.used = True
        edits.used[spare.name] = f"{spare.kind} driving {net}"
        edits.moves.append((spare.name, "A", spare.pins.get("A", ""), stage_net))
        stage_net = f"{args.net_prefix}{len(edits.new_nets)}"
        edits.new_nets.append(stage_net)
        edits.moves.append((spare.name, "Y", spare.pins.get("Y") or "", stage_net))
    return stage_net, chain[-1].position


def base_port_net(base, bit):
    """Net of an output port in the database: the source of an assign to the port bit, if any."""
    driver = base.driver.get(bit)
    if driver is not None and base.types.get(driver[0]) == "assign":
        return base.instances[driver[0]][1]["A"]
    return bit


def tcl_name(name):
    return "{" + name + "}"


def write_outputs(out, args, edits, summary, registers, log):
    patched_def = resolve(args.patched_def) if args.patched_def else out / "qai_top_eco.def"
    lines = [
        "# EDITS",
        "set block [ord::get_db_block]",
        "",
        "proc eco_find {kind name} {",
        "  set block [ord::get_db_block]",
        "  foreach candidate [list $name [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] {",
        "    set object [$block find$kind $candidate]",
        "    if {$object ne \"NULL\"} {",
        "      return $object",
        "    }",
        "  }",
        "  error \"ECO: no [string tolower $kind] $name\"",
        "}",
        "",
        "proc eco_plain {object} {",
        "  if {$object eq \"NULL\"} {",
        "    return \"\"",
        "  }",
        "  return [string map {\\\\ {}} [$object getName]]",
        "}",
        "",
        "# The current net is checked before each change, so that the script stops on a base it was not made for.",
        "proc eco_move {instance pin from to} {",
        "  set iterm [[eco_find Inst $instance] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"ECO: no pin $instance/$pin\"",
        "  }",
        "  set current [eco_plain [$iterm getNet]]",
        "  if {$current ne $from} {",
        "    error \"ECO: $instance/$pin is on '$current', expected '$from'\"",
        "  }",
        "  if {$current ne \"\"} {",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect [eco_find Net $to]",
        "}",
        "",
        "proc eco_move_port {port from to} {",
        "  set bterm [[ord::get_db_block] findBTerm $port]",
        "  if {$bterm eq \"NULL\" || [eco_plain [$bterm getNet]] ne $from} {",
        "    error \"ECO: port $port is not on '$from'\"",
        "  }",
        "  $bterm disconnect",
        "  $bterm connect [eco_find Net $to]",
        "}",
        "",
        "# NEW NETS",
    ]
    for net in edits.new_nets:
        lines.append(f"if {{[$block findNet {tcl_name(net)}] ne \"NULL\"}} {{ error \"ECO: net {net} exists\" }}")
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    lines += ["", "# CONNECTIONS"]
    for instance, pin, current, net in edits.moves:
        lines.append(f"eco_move {tcl_name(instance)} {pin} {tcl_name(current)} {tcl_name(net)}")
    for port, current, net in edits.port_moves:
        lines.append(f"eco_move_port {tcl_name(port)} {tcl_name(current)} {tcl_name(net)}")
    touched = sorted({net for _, _, _, net in edits.moves} | {current for _, _, current, _ in edits.moves if current}
                     | {net for _, _, net in edits.port_moves} | {current for _, current, _ in edits.port_moves})
    lines += ["", "# NETS FOR THE ROUTER", "# Their wires are to be destroyed before the incremental route."]
    lines.append("set eco_touched_nets [list " + " ".join(tcl_name(net) for net in touched) + "]")
    lines += ["", "# OUTPUT",
              f'puts "ECO: {len(edits.new_nets)} nets created, {len(edits.moves) + len(edits.port_moves)} pins '
              f'moved, {len(touched)} nets touched"',
              "if {![info exists eco_def]} {", f"  set eco_def {patched_def}", "}", "write_def $eco_def", ""]
    (out / "eco_edits.tcl").write_text("\n".join(lines))
    apply = [f"read_lef {resolve(args.tech_lef)}"] + [f"read_lef {resolve(p)}" for p in (args.lef or LEF)]
    apply += [f"read_def {resolve(args.base_def)}", f"set eco_def {patched_def}",
              f"source {out / 'eco_edits.tcl'}", f"write_verilog {patched_def.with_suffix('.v')}", ""]
    (out / "apply_eco.tcl").write_text("\n".join(apply))
    (out / "eco_registers.json").write_text(json.dumps(registers, indent=2, sort_keys=True) + "\n")

    used = defaultdict(list)
    for spare, role in edits.used.items():
        used[role.split()[0] if not role.startswith("register") else "FF"].append(spare)
    report = {"summary": summary, "registers": registers,
              "spares_used": {kind: sorted(names) for kind, names in sorted(used.items())},
              "new_nets": edits.new_nets,
              "nets_touched": touched,
              "edits": [{"instance": i, "pin": p, "from": f, "to": t} for i, p, f, t in edits.moves] +
                       [{"port": p, "from": f, "to": t} for p, f, t in edits.port_moves],
              "distances": [{"net": n, "from": r, "to": l, "um": round(d, 2)} for n, r, l, d in edits.distances],
              "roles": edits.used, "log": log.lines}
    log(f"writing {out / 'eco_edits.tcl'}, {out / 'eco_report.txt'} and {out / 'eco_registers.json'}")
    report["log"] = log.lines
    (out / "eco_report.json").write_text(json.dumps(report, indent=2) + "\n")
    write_text_report(out / "eco_report.txt", report, args)


def write_text_report(path, report, args):
    summary = report["summary"]
    lines = ["ECO map", "", f"Patched netlist: {args.patched}", f"Base netlist: {args.base}",
             f"Base DEF: {args.base_def}", f"Random patterns: {summary['patterns']} (then a SAT proof of the rest)",
             "", "CHANGED COMPARE POINTS"]
    lines += [f"  {key:60s} {how}" for key, how in summary["changed"].items()] or ["  none"]
    lines += ["", "NEW REGISTERS (patched name -> spare flop)"]
    lines += [f"  {name:60s} {report['registers'].get(name, '-')}  clock {domain}"
              for name, domain in summary["new_registers"].items()] or ["  none"]
    if summary["removed"]:
        lines += ["", "BASE POINTS NOT IN THE PATCHED NETLIST"] + [f"  {key}" for key in summary["removed"]]
    if "residual_cells" in summary:
        lines += ["", "RESIDUAL CELLS OF THE PATCHED NETLIST"]
        lines += [f"  {cell:30s} {count}" for cell, count in summary["residual_cells"].items()]
        lines += ["", f"MAPPED GATES ({summary['mapping_script']} script)"]
        lines += [f"  {kind:8s} {count}" for kind, count in summary["mapped"].items()]
        lines += ["", "CONES (target in um, residual cells, cut nets with the distance from the target)"]
        for key, cone in summary["cones"].items():
            lines.append(f"  {key}  at {tuple(cone['target'])}  {cone['cells']} cells")
            if "resubstitution" in cone:
                lines.append(f"    resubstitution: {cone['resubstitution']}")
            lines += [f"    {item}" for item in cone["leaves"]]
        lines += ["", "CUT NETS (patched -> base)"]
        lines += [f"  {net:30s} {'~' if item['complemented'] else ' '}{item['base']}"
                  for net, item in summary["cut_nets"].items()]
    if summary.get("joins"):
        lines += ["", "JOIN POINTS (cut leaf -> base net; distance from the cone, then SS arrival and slack, slew, load "
                      "and FF slack of the base net; * chosen)"]
        for row in summary["joins"]:
            ss, ff = row.get("SS") or {}, row.get("FF") or {}
            lines.append(f"  {'*' if row['chosen'] else ' '} {row['leaf']:14s} {'~' if row['complemented'] else ' '}"
                         f"{row['base']:28s} {row['um']:6.1f} um  arr {ss.get('arrival')} ps  slack {ss.get('slack')} ps"
                         f"  slew {ss.get('slew')} ps  load {ss.get('load')} fF  {ss.get('cell', '')}  "
                         f"hold {ff.get('slack')} ps")
    if "repeater_budget" in summary:
        budget = summary["repeater_budget"]
        lines += ["", "REPEATER BUDGET (routes from new registers, one repeater a stage and a buffer by the flop)"]
        lines += [f"  {row['from']:34s} -> {row['to']:52s} {row['um']:7.1f} um  needs {row['needed']:2d}  "
                  f"supply {row['buffers']:2d} BUF {row['inverter_pairs']:2d} INV pairs" for row in budget["routes"]]
        lines.append(f"  all routes: {budget['needed']} needed; {budget['free_buffers']} free buffers and "
                     f"{budget['free_inverter_pairs']} free inverter pairs on the top")
    lines += ["", "SPARES USED"]
    for kind, names in report["spares_used"].items():
        lines += [f"  {kind:6s} {len(names):3d}"] + textwrap.wrap(" ".join(names), 100, initial_indent="    ",
                                                                   subsequent_indent="    ")
    lines += ["", f"NEW NETS ({len(report['new_nets'])})"]
    lines += textwrap.wrap(" ".join(report["new_nets"]), 100, initial_indent="  ", subsequent_indent="  ")
    lines += ["", f"NETS TOUCHED ({len(report['nets_touched'])})"]
    lines += textwrap.wrap(" ".join(report["nets_touched"]), 100, initial_indent="  ", subsequent_indent="  ",
                           break_on_hyphens=False)
    lines += ["", "EDITS (pin: old net -> new net)"]
    for edit in report["edits"]:
        where = f"{edit['instance']}/{edit['pin']}" if "instance" in edit else f"port {edit['port']}"
        lines.append(f"  {where:50s} {edit['from'] or '(open)'} -> {edit['to']}")
    lengths = [item["um"] for item in report["distances"]]
    if lengths:
        over = sum(1 for length in lengths if length > args.max_stage)
        lines += ["", f"Connections: {len(lengths)}, longest {max(lengths):.1f} um, {over} over "
                      f"{args.max_stage:.0f} um."]
    lines += ["", "DISTANCES (um, Manhattan from the driver or the nearest pin of an existing net)"]
    for item in report["distances"]:
        flag = "  LONG" if item["um"] > args.max_stage else ""
        lines.append(f"  {item['net']:24s} {item['from']:6s} -> {item['to']:50s} {item['um']:8.1f}{flag}")
    lines += ["", "LOG"] + [f"  {line}" for line in report["log"]] + [""]
    Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ParseError as error:
        print(f"eco_map: {error}", file=sys.stderr)
        sys.exit(2)
