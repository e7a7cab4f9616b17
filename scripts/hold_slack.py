#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402

CLASS_NAMES = {
    "regfile": "register-file inputs",
    "scan": "scan data",
    "input_port": "input ports",
    "output_port": "output ports",
    "slice_pin": "slice pins",
    "other": "other",
}
MARGINS = (10, 20, 40)


# CHAINS
def chains(def_file, netlist):
    design, components, ports, nets = cell_classes.read_def(def_file)
    _, synthesized = cell_classes.read_netlist(netlist)
    classes = {name: cell_classes.classify(name, master, synthesized) for name, master in components.items()}
    holds = {name for name, (key, _) in classes.items() if key == "hold"}
    layout = cell_classes.Layout(components, ports, nets, classes)
    roots, _ = cell_classes.hold_chains(layout, holds)

    children = defaultdict(list)
    for name in holds:
        source = layout.driver(layout.pin_net[(name, "A")])
        if source and source[0] in holds and source[1] == "Y":
            children[source[0]].append(name)

    def members(name):
        return [name] + [cell for child in children[name] for cell in members(child)]

    found = []
    for root in sorted(roots):
        sinks = layout.ends(layout.pin_net[(root, "Y")])
        source = layout.origin(layout.pin_net[(root, "A")])
        kind = cell_classes.path_class(layout, sinks, [source] if source else [])
        # The cell classes count output ports under other; here they get a class of their own.
        if kind == "other" and any(end[0] == "PIN" and ports.get(end[1]) == "OUTPUT" for end in sinks):
            kind = "output_port"
        found.append((root, kind, [components[cell] for cell in members(root)]))
    if sum(len(masters) for _, _, masters in found) != len(holds):
        raise cell_classes.LayoutError("hold chains do not add up to the hold cells")
    return found


def read_roots(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[1] not in CLASS_NAMES:
            raise ValueError(f"{path} line {number}: unparsed: {line}")
        rows.append((words[0], words[1], words[2].split(",")))
    return rows


def read_slacks(path, roots):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path} line {number}: unparsed: {line}")
        if words[1] == "untimed":
            slacks[words[0]] = None
        else:
            try:
                slacks[words[0]] = float(words[1])
            except ValueError:
                raise ValueError(f"{path} line {number}: unparsed: {line}") from None
    missing = [name for name, _, _ in roots if name not in slacks]
    if missing:
        raise ValueError(f"{path}: no slack for {len(missing)} chains, such as {missing[0]}")
    return slacks


# SUMMARY
def summary(roots, sessions):
    lines = ["hold chains by path class: worst early slack through the chain's first cell, in ps", ""]
    header = f"{'class':<22} {'chains':>6} {'cells':>6}"
    for session in sessions:
        header += f" {session + ' median':>16} {session + ' min':>12}"
    lines.append(header)
    by_class = defaultdict(list)
    for root in roots:
        by_class[root[1]].append(root)
    untimed = Counter()
    for kind in CLASS_NAMES:
        rows = by_class.get(kind, [])
        if not rows:
            continue
        line = f"{CLASS_NAMES[kind]:<22} {len(rows):>6} {sum(len(masters) for _, _, masters in rows):>6}"
        for session, slacks in sessions.items():
            values = [slacks[name] for name, _, _ in rows if slacks[name] is not None]
            untimed[session] += len(rows) - len(values)
            if values:
                line += f" {statistics.median(values):>16.1f} {min(values):>12.1f}"
            else:
                line += f" {'-':>16} {'-':>12}"
        lines.append(line)
    lines.append("")
    lines.append("chains and their cells with at least this slack in every session")
    lines.append(f"{'class':<22}" + "".join(f" {'>= ' + str(margin) + ' ps':>16}" for margin in MARGINS))
    for kind in CLASS_NAMES:
        rows = by_class.get(kind, [])
        if not rows:
            continue
        line = f"{CLASS_NAMES[kind]:<22}"
        for margin in MARGINS:
            kept = [(name, len(masters)) for name, _, masters in rows
                    if all(slacks[name] is not None and slacks[name] >= margin for slacks in sessions.values())]
            line += f" {f'{len(kept)} / {sum(cells for _, cells in kept)}':>16}"
        lines.append(line)
    lines.append("")
    lines.append("cells by master, and the longest chain")
    for kind in CLASS_NAMES:
        rows = by_class.get(kind, [])
        if not rows:
            continue
        masters = Counter(master for _, _, chain in rows for master in chain)
        longest = max(len(chain) for _, _, chain in rows)
        listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        lines.append(f"{CLASS_NAMES[kind]:<22} {listed}; longest {longest}")
    lines.append("")
    for session in sessions:
        lines.append(f"untimed chains in {session}: {untimed[session]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold chains of a routed level and the slack left through each.")
    commands = parser.add_subparsers(dest="command", required=True)
    roots_command = commands.add_parser("roots")
    roots_command.add_argument("--def", dest="def_file", required=True)
    roots_command.add_argument("--netlist", required=True)
    roots_command.add_argument("-o", "--output", required=True)
    summary_command = commands.add_parser("summary")
    summary_command.add_argument("--roots", required=True)
    summary_command.add_argument("--slack", action="append", required=True, metavar="SESSION=FILE")
    summary_command.add_argument("-o", "--output")
    arguments = parser.parse_args()

    try:
        if arguments.command == "roots":
            rows = chains(arguments.def_file, arguments.netlist)
            Path(arguments.output).write_text("".join(f"{name} {kind} {','.join(masters)}\n" for name, kind, masters in rows))
            print(f"hold_slack: {len(rows)} chains, {sum(len(masters) for _, _, masters in rows)} hold cells")
            return 0
        roots = read_roots(arguments.roots)
        sessions = {}
        for item in arguments.slack:
            session, separator, path = item.partition("=")
            if not separator:
                raise ValueError(f"--slack {item}: expected SESSION=FILE")
            sessions[session] = read_slacks(path, roots)
        text = "\n".join(summary(roots, sessions)) + "\n"
        if arguments.output:
            Path(arguments.output).write_text(text)
        print(text, end="")
        return 0
    except (OSError, ValueError, cell_classes.LayoutError) as error:
        print(f"hold_slack: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
