#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_passthrough import NetlistError, cell_kind, load  # noqa: E402

HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = HEADER.match(line)
        if match:
            index, scan_in, scan_out, length = match.groups()
            current = int(index)
            if current in chains:
                raise NetlistError(f"{path}:{number}: chain {current} listed twice")
            if scan_in != f"scan_in[{current}]" or scan_out != f"scan_out[{current}]":
                raise NetlistError(f"{path}:{number}: chain {current} on {scan_in} and {scan_out}")
            chains[current] = {"length": int(length), "flops": []}
        elif current is None or line.startswith("chain"):
            raise NetlistError(f"{path}:{number}: cannot read {line!r}")
        else:
            chains[current]["flops"].append(line.strip())
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise NetlistError(f"{path}: chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def sync_first_stages(config):
    """The name patterns of synchronizer first stages, from QAI_SYNC_FIRST_STAGE in a layout config."""
    for line in Path(config).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?QAI_SYNC_FIRST_STAGE\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1).split():
            return match.group(1).split()
    raise NetlistError(f"{config} sets no QAI_SYNC_FIRST_STAGE")


# TRACING
# Walks back through buffers, inverters and scan gates. A pin of a block without a model (a
# slice in the top) ends the walk as ("block", instance, pin, bit).
def scan_gate_input(design, master, pins):
    """The data input of a two-input AND whose other input is scan_en, else None."""
    if not master.startswith("AND2x") or set(pins) != {"A", "B", "Y"}:
        return None
    for data, enable in (("A", "B"), ("B", "A")):
        found, inversions = source(design, pins[enable])
        if found == ("net", design.find("scan_en")) and inversions % 2 == 0:
            return pins[data]
    return None


def source(design, net):
    inversions = 0
    seen = set()
    while True:
        net = design.find(net)
        if net in seen:
            raise NetlistError(f"loop of buffers at {net}")
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            if net in design.inputs or net.startswith("1'b"):
                return ("net", net), inversions
            for (master, path, pins), pin in design.unknown.get(net, []):
                bits = pins[pin] if isinstance(pins[pin], list) else [pins[pin]]
                for position, bit in enumerate(bits):
                    if design.find(bit) == net and pin.startswith("scan_out"):
                        return ("block", path, pin, len(bits) - 1 - position), inversions
            return ("net", net), inversions
        (master, path, pins), pin = drivers[0]
        kind = cell_kind(master)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = pins["A"]
            continue
        if kind == "flop":
            return ("flop", path, pin), inversions + (pin == "QN")
        data = scan_gate_input(design, master, pins)
        if data is not None:
            net = data
            continue
        return ("cell", path, master), inversions


def reaches_block_input(design, net, instance, pin, bit):
    """True when the net, through buffers and scan gates only, feeds bit `bit` of `pin` on `instance`."""
    frontier = [design.find(net)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for (master, path, pins), load_pin in design.unknown.get(net, []):
            bits = pins[load_pin] if isinstance(pins[load_pin], list) else [pins[load_pin]]
            if path == instance and load_pin == pin and design.find(bits[len(bits) - 1 - bit]) == net:
                return True
        for (master, path, pins), load_pin in design.loads.get(net, []):
            if cell_kind(master) == "buffer" and load_pin == "A":
                frontier.append(design.find(pins["Y"]))
            elif load_pin in ("A", "B") and scan_gate_input(design, master, pins) == pins[load_pin]:
                frontier.append(design.find(pins["Y"]))
    return False


def check_chain(design, index, flops, scan_enable):
    cells = {path: (master, pins) for master, path, pins in design.cells}
    parity = 0
    expected = ("net", design.find(f"scan_in[{index}]"))
    for name in flops:
        if name not in cells:
            return None, f"no instance {name}"
        master, pins = cells[name]
        if not master.startswith("SDFH"):
            return None, f"{name} is {master}, not a rising-edge scan flop"
        found, inversions = source(design, pins.get("SI", "1'b0"))
        if found[:2] != expected[:2]:
            return None, f"SI of {name} comes from {found[1]}, expected {expected[1]}"
        enable, enable_inversions = source(design, pins.get("SE", "1'b0"))
        if enable != ("net", design.find(scan_enable)) or enable_inversions % 2:
            return None, f"SE of {name} does not come from {scan_enable}"
        parity += inversions
        expected = ("flop", name)
    found, inversions = source(design, f"scan_out[{index}]")
    if found[:2] != expected[:2]:
        return None, f"scan_out[{index}] comes from {found[1]}, expected {expected[1]}"
    return (parity + inversions) % 2, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="qai_slice")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE:FIRST, a block whose scan ports 0 to 3 connect to top ports FIRST to FIRST+3")
    parser.add_argument("--block-ports", type=int, default=4)
    parser.add_argument("--config", help="layout config whose QAI_SYNC_FIRST_STAGE no chain may end on")
    arguments = parser.parse_args()

    failures = []
    try:
        design = load(arguments.netlist, arguments.top)
        chains = read_chains(arguments.chains)
        patterns = sync_first_stages(arguments.config) if arguments.config else []
        listed = set()
        for index, chain in sorted(chains.items()):
            parity, problem = check_chain(design, index, chain["flops"], arguments.scan_enable)
            listed.update(chain["flops"])
            last = chain["flops"][-1]
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns):
                failures.append(f"chain {index}: ends on {last}, a synchronizer's first stage")
            if problem:
                failures.append(f"chain {index}: {problem}")
            else:
                print(f"chain {index}: {chain['length']} flops, {'inverting' if parity else 'not inverting'}")
                if parity != chain["length"] % 2:
                    failures.append(f"chain {index}: parity {parity} differs from one inversion a flop")

        scan_flops = {path for master, path, pins in design.cells if master.startswith("SDF")}
        unlisted = sorted(scan_flops - listed)
        if unlisted:
            failures.append(f"{len(unlisted)} scan flops on no chain, such as {unlisted[0]}")

        for block in arguments.block:
            instance, first = block.rsplit(":", 1)
            for bit in range(arguments.block_ports):
                port = int(first) + bit
                if not reaches_block_input(design, f"scan_in[{port}]", instance, "scan_in", bit):
                    failures.append(f"scan_in[{port}] does not reach {instance}.scan_in[{bit}]")
                found, inversions = source(design, f"scan_out[{port}]")
                if found != ("block", instance, "scan_out", bit) or inversions % 2:
                    failures.append(f"scan_out[{port}] does not come from {instance}.scan_out[{bit}]")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan chains {arguments.netlist}: {error}")
        return 1

    for line in failures[:20]:
        print(line)
    if failures:
        print(f"FAIL scan chains: {len(failures)} faults")
        return 1
    print(f"PASS scan chains: {len(chains)} chains, {len(listed)} flops, {len(arguments.block)} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
