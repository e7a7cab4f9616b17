#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SECTIONS = ["liberty", "netlists", "parasitics", "constraints", "annotation", "paths", "summary", "clock", "end"]
CHECK = {"SS": "setup", "FF": "hold"}
UNITS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")

# Node numbers of the pieces of a stitched net are shifted by this step, and the former slice
# pins are numbered from HIER_BASE, so no two pieces share a node.
PIECE_STEP = 100000
HIER_BASE = 10000000


# SPEF READING
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        net = part = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) != 3:
                        raise ValueError(f"{path} line {number}: unparsed: {line}")
                    net = {"name": words[1], "total": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
                    part = net["*CONN"]
                    self.nets.append(net)
                    section = "net"
                elif section == "net":
                    if line in ("*CONN", "*CAP", "*RES"):
                        part = net[line]
                    elif line == "*END":
                        section = "nets"
                    elif line:
                        part.append(line.split())
                elif line == "*NAME_MAP":
                    section = "names"
                elif line == "*PORTS":
                    section = "ports"
                elif section == "names" and line.startswith("*"):
                    index, name = line.split(None, 1)
                    self.names[index] = name
                elif section == "ports" and line:
                    self.ports.append(line)
                elif section == "header" and line:
                    self.header.append(line)
                elif line:
                    raise ValueError(f"{path} line {number}: unparsed: {line}")
        if section != "nets" or not self.nets:
            raise ValueError(f"{path}: no complete *D_NET")

    def units(self):
        return {line.split(None, 1)[0]: line for line in self.header if line.startswith(UNITS)}


# STITCHING
def stitch(top, block, master, output):
    """Write one flat SPEF with every net that crosses a slice edge joined into one network."""
    if top.units() != block.units():
        raise ValueError(f"{block.path}: units or delimiters differ from {top.path}")

    instances = {}
    for net in top.nets:
        for words in net["*CONN"]:
            if words[0] == "*I" and words[-2:] == ["*D", master]:
                index = words[1].split(":", 1)[0]
                instances[index] = top.names[index]
    if not instances:
        raise ValueError(f"{top.path}: no pin of a {master} instance")
    port_net = {}
    for net in block.nets:
        for words in net["*CONN"]:
            if words[0] == "*P":
                port_net[words[1]] = net["name"]
    top_last = max(int(index[1:]) for index in top.names)
    block_last = max(int(index[1:]) for index in block.names)
    order = sorted(instances, key=instances.get)
    base = {index: top_last + number * block_last for number, index in enumerate(order)}

    # Pieces are ("top", net) or (slice instance, port net), joined through the slice pins.
    parent = {}

    def find(piece):
        parent.setdefault(piece, piece)
        while parent[piece] != piece:
            parent[piece] = parent[parent[piece]]
            piece = parent[piece]
        return piece

    pin_piece = {}
    for net in top.nets:
        for words in net["*CONN"]:
            instance, _, port = words[1].partition(":")
            if words[0] == "*I" and instance in instances:
                piece = find(("top", net["name"]))
                pin_piece[(instance, port)] = piece
                if port in port_net:
                    parent[find((instance, port_net[port]))] = piece
    for instance in instances:
        for port, name in port_net.items():
            find((instance, name))
            pin_piece.setdefault((instance, port), (instance, name))

    top_nets = {net["name"]: net for net in top.nets}
    block_nets = {net["name"]: net for net in block.nets}

    def net_of(piece):
        return top_nets[piece[1]] if piece[0] == "top" else block_nets[piece[1]]

    def drives(piece):
        for words in net_of(piece)["*CONN"]:
            if words[0] == "*P":
                if piece[0] == "top" and words[2] == "I":
                    return True
            elif words[2] == "O" and not (piece[0] == "top" and words[1].split(":", 1)[0] in instances):
                return True
        return False

    # The timer looks up a driver's parasitics on the highest net it reaches, so a joined net
    # takes the name of its top piece, even where a slice cell drives it.
    groups = {}
    for piece in parent:
        groups.setdefault(find(piece), []).append(piece)
    place = {}
    pin_count = {}
    for root, pieces in groups.items():
        pieces.sort(key=lambda piece: (piece[0] != "top", not drives(piece), piece))
        head = pieces[0]
        name = head[1] if head[0] == "top" else f"*{int(head[1][1:]) + base[head[0]]}"
        for number, piece in enumerate(pieces):
            place[piece] = (name, number * PIECE_STEP)
        pin_count[root] = 0
    pin_node = {}
    for key, piece in pin_piece.items():
        root = find(piece)
        pin_node[key] = f"{place[root][0]}:{HIER_BASE + pin_count[root]}"
        pin_count[root] += 1

    def top_node(token):
        index, colon, rest = token.partition(":")
        if not token.startswith("*") or not colon:
            return token
        if index in instances:
            if (index, rest) not in pin_node:
                raise ValueError(f"{top.path}: slice pin {instances[index]}:{rest} is on no net")
            return pin_node[(index, rest)]
        shift = place.get(("top", index))
        if shift and rest.isdigit():
            if int(rest) >= PIECE_STEP:
                raise ValueError(f"{top.path}: node {token} is numbered too high to stitch")
            return f"{shift[0]}:{int(rest) + shift[1]}"
        return token

    def block_node(instance, token):
        if not token.startswith("*"):
            if (instance, token) not in pin_node:
                raise ValueError(f"{block.path}: node {token} is neither a port nor mapped")
            return pin_node[(instance, token)]
        index, colon, rest = token.partition(":")
        if colon and rest.isdigit():
            if int(rest) >= PIECE_STEP:
                raise ValueError(f"{block.path}: node {token} is numbered too high to stitch")
            shift = place.get((instance, index))
            if shift:
                return f"{shift[0]}:{int(rest) + shift[1]}"
        return f"*{int(index[1:]) + base[instance]}{colon}{rest}"

    def net_lines(pieces, name):
        total = sum(net_of(piece)["total"] for piece in pieces)
        lines = [f"*D_NET {name} {total:.6g}", "*CONN"]
        for piece in pieces:
            for words in net_of(piece)["*CONN"]:
                if piece[0] == "top":
                    if not (words[0] == "*I" and words[1].split(":", 1)[0] in instances):
                        lines.append(" ".join(words))
                elif words[0] != "*P":
                    lines.append(" ".join([words[0], block_node(piece[0], words[1])] + words[2:]))
        for part in ("*CAP", "*RES"):
            lines.append(part)
            number = 0
            for piece in pieces:
                for words in net_of(piece)[part]:
                    number += 1
                    if piece[0] == "top":
                        nodes = [top_node(word) for word in words[1:-1]]
                    else:
                        nodes = [block_node(piece[0], word) for word in words[1:-1]]
                    lines.append(" ".join([str(number)] + nodes + [words[-1]]))
        lines += ["*END", "", ""]
        return "\n".join(lines)

    written = set()
    joined = 0
    with open(output, "w") as handle:
        handle.write("\n".join(top.header) + "\n\n*NAME_MAP\n")
        handle.write("".join(f"{index} {name}\n" for index, name in top.names.items()))
        for instance, path in instances.items():
            handle.write("".join(f"*{int(index[1:]) + base[instance]} {path}/{name}\n"
                                 for index, name in block.names.items()))
        handle.write("\n*PORTS\n" + "\n".join(top.ports) + "\n\n")
        pieces = [("top", net["name"]) for net in top.nets]
        pieces += [(instance, net["name"]) for instance in instances for net in block.nets]
        for piece in pieces:
            if piece not in parent:
                handle.write(net_lines([piece], top_node(piece[1]) if piece[0] == "top" else block_node(*piece)))
                continue
            root = find(piece)
            if root not in written:
                written.add(root)
                joined += len(groups[root]) > 1
                handle.write(net_lines(groups[root], place[root][0]))
    return sorted(instances.values()), joined


# REPORT READING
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


def inputs():
    """The netlists and parasitics of both levels, each SPEF written after its netlist."""
    files = {}
    for name in ("TOP_NETLIST", "SLICE_NETLIST", "TOP_SPEF", "SLICE_SPEF"):
        value = os.environ.get(f"TARGETS_{name}", "")
        if not value or not Path(value).is_file() or Path(value).stat().st_size == 0:
            raise ValueError(f"missing or empty file for TARGETS_{name}: {value!r}")
        files[name] = Path(value)
    for level in ("TOP", "SLICE"):
        spef, netlist = files[f"{level}_SPEF"], files[f"{level}_NETLIST"]
        if spef.stat().st_mtime < netlist.stat().st_mtime:
            raise ValueError(f"{spef} is older than {netlist}, so it may belong to another layout")
    return files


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
    stitched = report.with_suffix(".spef")
    log = report.with_suffix(".log")
    try:
        files = inputs()
        master = os.environ.get("TARGETS_SLICE_MASTER", "qai_slice")
        instances, joined = stitch(Spef(files["TOP_SPEF"]), Spef(files["SLICE_SPEF"]), master, stitched)
    except Exception as error:
        stitched.unlink(missing_ok=True)
        print(f"FAIL flat timing {args.corner} {args.mode}: {type(error).__name__}: {error}")
        return 1
    print(f"{args.corner} {args.mode}: {len(instances)} slices stitched, {joined} nets joined across their edges")

    environment = dict(os.environ, TARGETS_CORNER=args.corner, TARGETS_MODE=args.mode, TARGETS_REPORT=str(report),
                       TARGETS_SPEF=str(stitched), TARGETS_JOINED_NETS=str(joined))
    script = Path(__file__).resolve().parent / "flat_timing.tcl"
    try:
        with open(log, "w") as handle:
            command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL flat timing {args.corner} {args.mode}: {error}")
        return 1
    finally:
        stitched.unlink(missing_ok=True)

    # A parasitic that names an object missing from the netlists is dropped with a warning only.
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    misnamed = [line for line in lines if line.startswith("Warning") and str(stitched) in line]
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
    if misnamed:
        with open(report, "a") as handle:
            handle.write(f"problem {len(misnamed)} parasitics warnings, first: {misnamed[0]}\n")
        sections = read_report(report)

    print(f"{args.corner} {args.mode} {CHECK[args.corner]}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    for slack, start, end in paths[:5]:
        print(f"  {slack:8.1f}  {start} -> {end}")
    slices = [line for line in sections["clock"] if "farthest from the top mean" in line]
    farthest = sorted(slices, key=lambda line: float(line.split()[-1]))[-1:]
    counts = [line for line in sections["annotation"] if not line.startswith(" ")]
    for line in counts + sections["clock"][:1] + farthest:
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
