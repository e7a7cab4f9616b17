import fnmatch
import hashlib
import re
from collections import defaultdict

import numpy as np

from eco_map_netlist import ParseError, evaluate, plain_name

PORT = "<port>"
CONSTANT = "<const>"
ASSIGN = "<assign>"


class Design:
    """Flat netlist with its cell types resolved, cut at flops, clock gates and macros."""

    def __init__(self, netlist, cells, macros, holds=None):
        self.name = netlist.name
        self.cells = cells
        self.macros = macros
        self.inputs = list(netlist.inputs)
        self.outputs = list(netlist.outputs)
        self.instances = {}            # plain instance name -> (cell name, {pin: net})
        self.raw_names = {}
        self.types = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.holds = dict(holds or {})
        self.undriven = []
        self._build(netlist)
        self._order()

    # CONNECTIVITY

    def _connect_driver(self, net, driver):
        if net in ("0", "1"):
            raise ParseError(f"{self.name}: output {driver} drives a constant")
        if net in self.driver and self.driver[net] != driver:
            raise ParseError(f"{self.name}: net {net} has drivers {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def _bus_pins(self, instance, cell, pin, bits):
        macro = self.macros.get(cell)
        if macro is None:
            raise ParseError(f"{self.name}: bus on {instance}/{pin} of {cell}, which has no LEF")
        indices = sorted((int(m.group(1)) for m in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", p)
                                                      for p in macro.pins) if m), reverse=True)
        if len(indices) != len(bits):
            raise ParseError(f"{self.name}: {instance}/{pin} has {len(bits)} bits, the LEF {len(indices)}")
        return {f"{pin}[{index}]": bit for index, bit in zip(indices, bits)}

    def _build(self, netlist):
        for bit in self.inputs:
            self._connect_driver(bit, (PORT, bit))
        for bit in self.outputs:
            self.loads[bit].append((PORT, bit))
        for index, (target, source) in enumerate(netlist.assigns):
            name = f"{ASSIGN}{index}"
            self.instances[name] = (ASSIGN, {"A": source, "Y": target})
            self.types[name] = "assign"
            self._connect_driver(target, (name, "Y"))
            self.loads[source].append((name, "A"))
        for raw, instance in netlist.instances.items():
            name = plain_name(raw)
            if name in self.instances:
                raise ParseError(f"{self.name}: instance name {name} appears twice")
            self.raw_names[name] = raw
            cell = instance.cell
            pins = {}
            for pin, value in instance.pins.items():
                if isinstance(value, list):
                    pins.update(self._bus_pins(name, cell, pin, value))
                else:
                    pins[pin] = value
            cell_type = self.cells.get(cell)
            macro = self.macros.get(cell)
            if cell_type is None:
                if macro is not None and macro.cls == "BLOCK":
                    kind = "macro"
                elif not pins:
                    kind = "physical"
                else:
                    raise ParseError(f"{self.name}: cell {cell} of {name} has no Liberty function or LEF block")
            else:
                kind = cell_type.kind
            if kind == "unsupported":
                raise ParseError(f"{self.name}: {name} is not handled: {cell_type.reason}")
            if kind == "physical":
                if any(pin not in ("VDD", "VSS") for pin in pins):
                    raise ParseError(f"{self.name}: physical cell {name} has signal pins")
                continue
            self.instances[name] = (cell, pins)
            self.types[name] = kind
            if kind == "macro":
                for pin, net in pins.items():
                    direction = macro.directions.get(pin)
                    if direction == "OUTPUT":
                        self._connect_driver(net, (name, pin))
                    elif direction == "INPUT":
                        self.loads[net].append((name, pin))
                    else:
                        raise ParseError(f"{self.name}: pin {name}/{pin} of {cell} has no direction in the LEF")
                continue
            for pin, net in pins.items():
                if pin in cell_type.outputs:
                    self._connect_driver(net, (name, pin))
                elif pin in cell_type.inputs:
                    self.loads[net].append((name, pin))
                elif pin in ("VDD", "VSS"):
                    continue
                else:
                    raise ParseError(f"{self.name}: {cell} has no pin {pin} (instance {name})")
            missing = [pin for pin in cell_type.inputs if pin not in pins]
            if missing and kind in ("comb", "flop"):
                needed = missing if kind == "comb" else [p for p in missing if p == cell_type.data_pin]
                if needed:
                    raise ParseError(f"{self.name}: {name} ({cell}) leaves {needed} open")
        self.undriven = sorted(net for net in self.loads if net not in self.driver and net not in ("0", "1"))

    def _order(self):
        pending = {}
        users = defaultdict(list)
        ready = []
        for name, kind in self.types.items():
            if kind not in ("comb", "assign"):
                continue
            cell, pins = self.instances[name]
            inputs = ["A"] if kind == "assign" else self.cells[cell].inputs
            count = 0
            for pin in inputs:
                net = pins.get(pin)
                driver = self.driver.get(net)
                if driver is not None and driver[0] in self.types and self.types[driver[0]] in ("comb", "assign"):
                    users[driver[0]].append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count > 0)[:10]
            raise ParseError(f"{self.name}: combinational loop through {stuck}")
        self.order = order

    # NAMES OF THE CUT

    def registers(self):
        return {name: self.instances[name] for name, kind in self.types.items() if kind == "flop"}

    def clock_gates(self):
        return {name: self.instances[name] for name, kind in self.types.items() if kind == "gate"}

    def macro_instances(self):
        return {name: self.instances[name] for name, kind in self.types.items() if kind == "macro"}

    def data_net(self, name):
        cell, pins = self.instances[name]
        cell_type = self.cells[cell]
        pin = cell_type.data_pin if self.types[name] == "flop" else cell_type.enable_pin
        return pins.get(pin, "0"), pin

    def source_names(self, aliases=None):
        """Names of the random sources: input bits, register state and macro outputs."""
        aliases = aliases or {}
        names = [bit for bit in self.inputs]
        for name, kind in self.types.items():
            if kind == "flop":
                names.append("reg:" + aliases.get(name, name))
            elif kind == "macro":
                cell, pins = self.instances[name]
                macro = self.macros[cell]
                names.extend(f"{name}/{pin}" for pin in pins if macro.directions.get(pin) == "OUTPUT")
        return names

    def compare_points(self, ignore=(), aliases=None):
        """Points whose function is compared: register data, clock-gate enables, macro inputs, outputs."""
        aliases = aliases or {}
        points = {}
        for name, kind in self.types.items():
            if kind in ("flop", "gate"):
                net, pin = self.data_net(name)
                points[("reg:" if kind == "flop" else "gate:") + aliases.get(name, name)] = (net, name, pin)
            elif kind == "macro":
                cell, pins = self.instances[name]
                macro = self.macros[cell]
                for pin, net in pins.items():
                    if macro.directions.get(pin) == "INPUT":
                        points[f"pin:{name}/{pin}"] = (net, name, pin)
        for bit in self.outputs:
            points[f"out:{bit}"] = (bit, PORT, bit)
        return {key: value for key, value in points.items()
                if not any(fnmatch.fnmatchcase(key.split(":", 1)[1], pattern) for pattern in ignore)}

    # SIMULATION

    def simulate(self, stimulus, words, aliases=None):
        """Bit-parallel values of every net; stimulus maps source names to word arrays."""
        aliases = aliases or {}
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        values = {"0": zero, "1": one}
        missing = []

        def source(key):
            value = stimulus.get(key)
            if value is None:
                missing.append(key)
                return zero
            return value

        for bit in self.inputs:
            if bit in self.holds:
                values[bit] = one if self.holds[bit] else zero
            else:
                values[bit] = source(bit)
        for name, kind in self.types.items():
            cell, pins = self.instances[name]
            if kind == "flop":
                state = source("reg:" + aliases.get(name, name))
                for pin, polarity in self.cells[cell].output_polarity.items():
                    if pin in pins:
                        values[pins[pin]] = state if polarity else ~state
            elif kind == "macro":
                macro = self.macros[cell]
                for pin, net in pins.items():
                    if macro.directions.get(pin) == "OUTPUT":
                        values[net] = source(f"{name}/{pin}")
            elif kind == "gate":
                for pin in self.cells[cell].outputs:
                    if pin in pins:
                        values[pins[pin]] = zero
            elif kind == "tie":
                for pin, tree in self.cells[cell].outputs.items():
                    if pin in pins:
                        values[pins[pin]] = one if tree[1] else zero
        for net in self.undriven:
            values[net] = zero
        for name in self.order:
            cell, pins = self.instances[name]
            if self.types[name] == "assign":
                values[pins["Y"]] = values[pins["A"]]
                continue
            cell_type = self.cells[cell]
            local = {"__one__": one, "__zero__": zero}
            for pin in cell_type.inputs:
                local[pin] = values[pins[pin]]
            for pin, tree in cell_type.outputs.items():
                if pin in pins:
                    values[pins[pin]] = evaluate(tree, local)
        if missing:
            raise ParseError(f"{self.name}: no stimulus for {len(missing)} sources, first {missing[:5]}")
        return values


def stimulus_for(names, words, seed):
    """Random words for each source name; a name gets the same words whatever other names are asked for."""
    names = sorted(set(names))
    keys = np.array([int.from_bytes(hashlib.blake2b(f"{seed}:{name}".encode(), digest_size=8).digest(), "little")
                     for name in names], dtype=np.uint64)
    # splitmix64 over (name key, word index)
    with np.errstate(over="ignore"):
        state = keys[:, None] + np.arange(1, words + 1, dtype=np.uint64)[None, :] * np.uint64(0x9E3779B97F4A7C15)
        state = (state ^ (state >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        state = (state ^ (state >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        state = state ^ (state >> np.uint64(31))
    return {name: state[index] for index, name in enumerate(names)}


# MITER FOR THE SAT PROOF

class BlifWriter:
    """Combinational model of one or more designs over shared sources, in BLIF."""

    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def source(self, name):
        if name not in self.inputs:
            self.inputs[name] = f"s{len(self.inputs)}"
        return self.inputs[name]

    def names(self, inputs, output, rows):
        self.lines.append(".names " + " ".join(inputs + [output]))
        self.lines.extend(rows)

    def tree(self, node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return self.constant(node[1])
        output = self.fresh()
        if kind == "not":
            self.names([self.tree(node[1], pins)], output, ["0 1"])
            return output
        left, right = self.tree(node[1], pins), self.tree(node[2], pins)
        rows = {"and": ["11 1"], "or": ["1- 1", "-1 1"], "xor": ["10 1", "01 1"]}[kind]
        self.names([left, right], output, rows)
        return output

    def constant(self, value):
        output = f"const{value}"
        if not getattr(self, "_" + output, False):
            setattr(self, "_" + output, True)
            self.names([], output, ["1"] if value else [])
        return output

    def design(self, design, prefix, aliases=None, only=None):
        """Adds one design, or the cells named in only; returns a map from its net names to BLIF signals.
        Sources are written when first read, so that the inputs are the support of what is asked for."""
        aliases = aliases or {}
        signal = {"0": self.constant(0), "1": self.constant(1)}
        sources = {}

        def net(name):
            if name not in signal:
                signal[name] = f"{prefix}{len(signal)}"
                if name in sources:
                    inputs, rows = sources[name]
                    self.names([self.source(i) for i in inputs], signal[name], rows)
            return signal[name]

        for bit in design.inputs:
            if bit in design.holds:
                sources[bit] = ([], ["1"] if design.holds[bit] else [])
            else:
                sources[bit] = ([bit], ["1 1"])
        for name, kind in design.types.items():
            cell, pins = design.instances[name]
            if kind == "flop":
                state = "reg:" + aliases.get(name, name)
                for pin, polarity in design.cells[cell].output_polarity.items():
                    if pin in pins:
                        sources[pins[pin]] = ([state], ["1 1" if polarity else "0 1"])
            elif kind == "macro":
                macro = design.macros[cell]
                for pin, name_net in pins.items():
                    if macro.directions.get(pin) == "OUTPUT":
                        sources[name_net] = ([f"{name}/{pin}"], ["1 1"])
            elif kind == "gate":
                for pin in design.cells[cell].outputs:
                    if pin in pins:
                        sources[pins[pin]] = ([], [])
            elif kind == "tie":
                for pin, tree in design.cells[cell].outputs.items():
                    if pin in pins:
                        sources[pins[pin]] = ([], ["1"] if tree[1] else [])
        for name in design.undriven:
            sources[name] = ([], [])
        for name in design.order:
            if only is not None and name not in only:
                continue
            cell, pins = design.instances[name]
            if design.types[name] == "assign":
                self.names([net(pins["A"])], net(pins["Y"]), ["1 1"])
                continue
            cell_type = design.cells[cell]
            local = {pin: net(pins[pin]) for pin in cell_type.inputs}
            for pin, tree in cell_type.outputs.items():
                if pin in pins:
                    self.names([self.tree(tree, local)], net(pins[pin]), ["1 1"])
        return net

    def text(self, outputs):
        """outputs: list of (name, signal a, signal b, complemented)."""
        body = list(self.lines)
        names = []
        for index, (name, left, right, complemented) in enumerate(outputs):
            output = f"m{index}"
            names.append(output)
            if right is None:
                body.append(f".names {left} {output}")
                body.append("1 1")
                continue
            rows = ["11 1", "00 1"] if complemented else ["10 1", "01 1"]
            body.append(f".names {left} {right} {output}")
            body.extend(rows)
        head = [".model miter", ".inputs " + " ".join(self.inputs.values()), ".outputs " + " ".join(names)]
        return "\n".join(head + body + [".end", ""])


def prove(blif_text, work_dir, abc, conflicts=100000):
    """Proves each miter output constant 0; returns the indices that were not proved."""
    import subprocess
    from pathlib import Path
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    (work_dir / "miter.blif").write_text(blif_text)
    command = (f"read_blif miter.blif; strash; &get -n; &sat -a -z -C {conflicts}; &put; "
               f"write_aiger proved.aig")
    result = subprocess.run([abc, "-c", command], cwd=work_dir, capture_output=True, text=True)
    (work_dir / "abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work_dir / "proved.aig").exists():
        raise ParseError(f"SAT proof failed to run, see {work_dir / 'abc.log'}")
    with open(work_dir / "proved.aig", "rb") as stream:
        header = stream.readline().split()
        if header[0] != b"aig":
            raise ParseError("unexpected AIGER header from the SAT proof")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        for _ in range(latches):
            stream.readline()
        literals = [int(stream.readline()) for _ in range(outputs)]
    return [index for index, literal in enumerate(literals) if literal != 0]


def sat_cube(blif_text, work_dir, abc):
    """Satisfies the single miter output; returns a minimised input cube {input: 0|1}, or None if UNSAT."""
    import subprocess
    from pathlib import Path
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    (work_dir / "cube.blif").write_text(blif_text)
    cex = work_dir / "cube.cex"
    if cex.exists():
        cex.unlink()
    command = "read_blif cube.blif; strash; sat; write_cex -n -m cube.cex"
    result = subprocess.run([abc, "-c", command], cwd=work_dir, capture_output=True, text=True)
    (work_dir / "cube.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ParseError(f"SAT search failed to run, see {work_dir / 'cube.log'}")
    if "UNSATISFIABLE" in result.stdout:
        return None
    if "SATISFIABLE" not in result.stdout or not cex.exists():
        raise ParseError(f"SAT search gave no answer, see {work_dir / 'cube.log'}")
    cube = {}
    for line in cex.read_text().split():
        if "=" in line:
            name, value = line.split("=")
            if value in ("0", "1"):
                cube[name] = int(value)
    return cube


def fanin_cells(design, nets):
    """Combinational cells in the fan-in cones of the nets, up to the sources."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == PORT or design.types[driver[0]] not in ("comb", "assign"):
            continue
        name = driver[0]
        cells.add(name)
        cell, pins = design.instances[name]
        inputs = ["A"] if design.types[name] == "assign" else design.cells[cell].inputs
        stack.extend(pins[pin] for pin in inputs)
    return cells


def cube_stimulus(cube, names, words, seed):
    """Random words for each source with the cube's sources held, followed by one word for each cube
    literal with that literal flipped, so that near misses of the cube are simulated too."""
    literals = sorted(name for name in cube if name in set(names))
    total = words + len(literals)
    stimulus = stimulus_for(names, total, seed)
    ones = np.uint64(2 ** 64 - 1)
    for index, name in enumerate(literals):
        value = np.full(total, ones if cube[name] else np.uint64(0), dtype=np.uint64)
        value[words + index] = ~value[words + index]
        stimulus[name] = value
    return stimulus
