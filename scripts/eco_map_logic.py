import re
import subprocess
from collections import defaultdict
from pathlib import Path

import numpy as np

from eco_map_netlist import ParseError, open_text, plain_name, read_verilog
from eco_map_sim import PORT, BlifWriter, cube_stimulus, fanin_cells, prove, sat_cube

SPARE_CELLS = {
    "INV": "INVx2_ASAP7_75t_R",
    "BUF": "BUFx2_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AOI21": "AOI21x1_ASAP7_75t_R",
    "OAI21": "OAI21x1_ASAP7_75t_R",
    "XOR2": "XOR2x1_ASAP7_75t_R",
    "XNOR2": "XNOR2x1_ASAP7_75t_R",
}
CELL_KIND = {cell: kind for kind, cell in SPARE_CELLS.items()}


# CLOCK DOMAINS

def clock_root(design, net, limit=200):
    """Port at the root of a clock net, whether a clock gate is on the way, and the inversion parity."""
    gated = False
    inverted = False
    for _ in range(limit):
        driver = design.driver.get(net)
        if driver is None:
            return None, gated, inverted
        name, pin = driver
        if name == PORT:
            return pin, gated, inverted
        kind = design.types[name]
        cell, pins = design.instances[name]
        if kind == "gate":
            gated = True
            net = pins[design.cells[cell].clock_pin]
            continue
        if kind == "assign":
            net = pins["A"]
            continue
        if kind == "comb" and len(design.cells[cell].inputs) == 1:
            tree = design.cells[cell].outputs[pin]
            inverted ^= tree[0] == "not"
            net = pins[design.cells[cell].inputs[0]]
            continue
        return None, gated, inverted
    raise ParseError(f"clock trace from {net} does not end")


# SIGNATURES

class Signatures:
    """Index of the base design's nets by their simulated words, in both polarities."""

    def __init__(self, values, nets, min_ones):
        self.index = defaultdict(list)
        self.min_ones = min_ones
        self.total = None
        for net in nets:
            words = values.get(net)
            if words is None:
                continue
            if self.total is None:
                self.total = words.size * 64
            ones = self.ones(words)
            if ones < min_ones or ones > self.total - min_ones:
                continue
            self.index[words.tobytes()].append(net)

    @staticmethod
    def ones(words):
        return int(np.unpackbits(words.view(np.uint8)).sum())

    def informative(self, words):
        ones = self.ones(words)
        return self.min_ones <= ones <= words.size * 64 - self.min_ones

    def lookup(self, words):
        same = self.index.get(words.tobytes(), [])
        inverse = self.index.get((~words).tobytes(), [])
        return [(net, False) for net in same] + [(net, True) for net in inverse]


# CUT OF THE CHANGED CONES

def cut_cones(new_design, new_values, signatures, roots, new_register_nets, refused):
    """Walks back from the root nets until nets with a base equivalent; returns leaves and residual cells."""
    leaves = {}             # net -> ('match', candidates) | ('register', name) | ('const', value)
    residual = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("0", "1"):
            leaves[net] = ("const", int(net))
            continue
        if net in new_register_nets:
            leaves[net] = ("register", new_register_nets[net])
            continue
        driver = new_design.driver.get(net)
        if driver is None:
            leaves[net] = ("const", 0)
            continue
        name, pin = driver
        kind = PORT if name == PORT else new_design.types[name]
        if kind == "tie":
            cell, _ = new_design.instances[name]
            leaves[net] = ("const", new_design.cells[cell].outputs[pin][1])
            continue
        words = new_values[net]
        candidates = [c for c in signatures.lookup(words) if (net, c[0]) not in refused]
        if candidates and signatures.informative(words):
            leaves[net] = ("match", candidates)
            continue
        if kind in ("comb", "assign"):
            residual.append(name)
            cell, pins = new_design.instances[name]
            inputs = ["A"] if kind == "assign" else new_design.cells[cell].inputs
            stack.extend(pins[p] for p in inputs)
            continue
        raise ParseError(f"net {net} of the patched netlist (driven by {name}/{pin}, {kind}) "
                         f"has no equivalent in the base")
    return leaves, residual


def confirm_matches(new_design, base_design, pairs, work_dir, abc):
    """SAT proof of each (new net, base net, complemented) pair; returns the pairs not proved."""
    if not pairs:
        return []
    writer = BlifWriter()
    new_signal = writer.design(new_design, "a")
    base_signal = writer.design(base_design, "b")
    outputs = [(f"{a}={b}", new_signal(a), base_signal(b), complemented) for a, b, complemented in pairs]
    failed = prove(writer.text(outputs), work_dir, abc)
    return [pairs[index] for index in failed]


# RESIDUAL LOGIC AS A MODULE

def _verilog_expression(tree, pins):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({_verilog_expression(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({_verilog_expression(tree[1], pins)} {operator} {_verilog_expression(tree[2], pins)})"


def residual_module(new_design, residual, leaf_inputs, outputs, inputs, extra=()):
    """leaf_inputs: new net -> (port name, complemented); outputs: port name -> new net, or None where
    an extra assign drives the port."""
    wire = {}

    def name_of(net):
        if net not in wire:
            wire[net] = f"w{len(wire)}"
        return wire[net]

    body = []
    for net, (port, complemented) in sorted(leaf_inputs.items(), key=lambda item: item[1][0]):
        body.append(f"  assign {name_of(net)} = {'~' if complemented else ''}{port};")
    for name in residual:
        cell, pins = new_design.instances[name]
        if new_design.types[name] == "assign":
            body.append(f"  assign {name_of(pins['Y'])} = {name_of(pins['A'])};")
            continue
        cell_type = new_design.cells[cell]
        local = {pin: name_of(pins[pin]) for pin in cell_type.inputs}
        for pin, tree in cell_type.outputs.items():
            if pin in pins:
                body.append(f"  assign {name_of(pins[pin])} = {_verilog_expression(tree, local)};")
    for port, net in outputs.items():
        if net is not None:
            body.append(f"  assign {port} = {name_of(net)};")
    body.extend(extra)
    ports = list(inputs) + list(outputs)
    lines = [f"module eco_patch ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {w};" for w in sorted(wire.values(), key=lambda text: int(text[1:]))]
    return "\n".join(lines + body + ["endmodule", ""])


def spare_liberty(library_paths, out_path, kinds, areas=None):
    """Run-time Liberty with only the spare cell types, cut from the kit's files; areas may replace
    the cells' areas, to steer the mapper away from scarce types."""
    wanted = {SPARE_CELLS[kind] for kind in kinds}
    header = None
    cells = {}
    for path in library_paths:
        with open_text(path) as stream:
            text = stream.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if first is None:
            continue
        if header is None and "INVBUF" in Path(path).name:
            header = text[:first.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        cells[name] = text[match.start():index + 1]
                        break
    missing = wanted - set(cells)
    if header is None or missing:
        raise ParseError(f"spare cells {sorted(missing)} or the library header not found in the Liberty files")
    for kind, area in (areas or {}).items():
        name = SPARE_CELLS[kind]
        if name in cells:
            cells[name] = re.sub(r"area\s*:\s*[0-9.eE+-]+\s*;?", f"area : {area:.5f};", cells[name], count=1)
    Path(out_path).write_text(header + "\n".join(cells[name] for name in sorted(cells)) + "\n}\n")


def map_residual(module_text, library_paths, work_dir, yosys, kinds, areas=None):
    """Maps the residual module onto the spare cell types; returns gates, output drivers and the log."""
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    liberty = work_dir / "spare_cells.lib"
    spare_liberty(library_paths, liberty, kinds, areas)
    (work_dir / "eco_patch.v").write_text(module_text)
    best = None
    scripts = {
        "delay": "abc -liberty spare_cells.lib",
        "area": "abc -liberty spare_cells.lib -script +strash;dch,-f;map,-a;topo;",
        "area_plain": "abc -liberty spare_cells.lib -script +strash;&get,-n;&dch,-f;&nf,-R,1000;&put;",
    }
    for label, abc_command in scripts.items():
        script = "\n".join([
            "read_verilog eco_patch.v",
            "hierarchy -top eco_patch",
            "proc; opt; techmap; opt -fast",
            abc_command,
            "opt_clean -purge",
            f"write_verilog -noattr -noexpr mapped_{label}.v",
        ]) + "\n"
        (work_dir / f"map_{label}.ys").write_text(script)
        result = subprocess.run([yosys, "-q", "-s", f"map_{label}.ys"], cwd=work_dir, capture_output=True,
                                text=True)
        (work_dir / f"map_{label}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            continue
        mapped = read_mapped(work_dir / f"mapped_{label}.v")
        count = sum((areas or {}).get(kind, 1.0) for _, kind, _ in mapped[0])
        if best is None or count < best[0]:
            best = (count, label, mapped)
    if best is None:
        raise ParseError(f"mapping of the residual logic failed, see {work_dir}/map_*.log")
    return best[2], best[1]


def read_mapped(path):
    """Gates (name, kind, {pin: net}) and a resolver of assigned nets from the mapped module."""
    netlist = read_verilog(path)
    alias = {}
    for target, source in netlist.assigns:
        alias[target] = source

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # Buffers from the mapper become wires: long nets get their own buffers when the spares are placed.
    for instance in netlist.instances.values():
        if CELL_KIND.get(instance.cell) == "BUF":
            alias[instance.pins["Y"]] = instance.pins["A"]
    gates = []
    for name, instance in netlist.instances.items():
        kind = CELL_KIND.get(instance.cell)
        if kind is None:
            raise ParseError(f"{path}: mapped cell {instance.cell} is no spare type")
        if kind == "BUF":
            continue
        gates.append((plain_name(name), kind, {pin: resolve(net) for pin, net in instance.pins.items()}))
    outputs = {bit: resolve(bit) for bit in netlist.outputs}
    return gates, outputs, netlist.inputs


# RESUBSTITUTION ON THE OLD DATA NET

class Divisors:
    """Literals for resubstitution: base nets and new register outputs, in both polarities."""

    def __init__(self):
        self.labels = []        # (kind, reference, complemented)
        self.rows = []

    def add(self, kind, reference, words):
        self.labels.append((kind, reference, False))
        self.rows.append(words)
        self.labels.append((kind, reference, True))
        self.rows.append(~words)

    def matrix(self):
        return np.array(self.rows, dtype=np.uint64)


def _empty(words):
    return not words.any()


def _cover(matrix, labels, must_one, must_zero, limit, conjunction):
    """Greedy AND (or OR) of at most limit literals that is 1 on must_one and 0 on must_zero."""
    if conjunction:
        keep = np.all((matrix & must_one) == must_one, axis=1)
        remaining = must_zero.copy()
    else:
        keep = ~np.any(matrix & must_zero, axis=1)
        remaining = must_one.copy()
    indices = np.nonzero(keep)[0]
    if indices.size == 0 or _empty(remaining):
        return None
    rows = matrix[indices]
    chosen = []
    for _ in range(limit):
        left = (rows & remaining) if conjunction else (~rows & remaining)
        counts = np.unpackbits(left.view(np.uint8), axis=1).sum(axis=1)
        best = int(np.argmin(counts))
        chosen.append(int(indices[best]))
        remaining = left[best]
        if _empty(remaining):
            return [labels[i] for i in chosen]
    return None


def resubstitute(target, old, divisors, limit=5):
    """Forms target = old' OP (l1 op l2 op ...) over the divisors; returns (op, old complemented, op2, literals)."""
    matrix = divisors.matrix()
    labels = divisors.labels
    options = []
    for complemented in (False, True):
        base = ~old if complemented else old
        # target = base | X: X is free where base is 1
        if _empty(base & ~target):
            must_one, must_zero = target & ~base, ~target & ~base
            for conjunction in (True, False):
                found = _cover(matrix, labels, must_one, must_zero, limit, conjunction)
                if found:
                    options.append(("or", complemented, "and" if conjunction else "or", found))
        # target = base & X: X is free where base is 0
        if _empty(target & ~base):
            must_one, must_zero = target & base, ~target & base
            for conjunction in (True, False):
                found = _cover(matrix, labels, must_one, must_zero, limit, conjunction)
                if found:
                    options.append(("and", complemented, "and" if conjunction else "or", found))
        if not complemented:
            difference = target ^ base
            for conjunction in (True, False):
                found = _cover(matrix, labels, difference, ~difference, limit, conjunction)
                if found:
                    options.append(("xor", False, "and" if conjunction else "or", found))
    if not options:
        return None
    return min(options, key=lambda option: len(option[3]))


def resub_expression(option, old_port, literal_port):
    """Verilog expression of a resubstitution, with ports from old_port and literal_port(label)."""
    operation, complemented, inner, literals = option
    joiner = " & " if inner == "and" else " | "
    terms = [("~" if label[2] else "") + literal_port(label) for label in literals]
    inner_text = "(" + joiner.join(terms) + ")"
    old_text = ("~" if complemented else "") + old_port
    symbol = {"or": "|", "and": "&", "xor": "^"}[operation]
    return f"({old_text} {symbol} {inner_text})"


class ResubSearch:
    """Resubstitution of changed points, refined with SAT counterexamples until it is proved."""

    def __init__(self, new_design, base_design, source_names, new_values, base_values, register_literals,
                 work_dir, abc, words=16, seed=0):
        self.new = new_design
        self.base = base_design
        self.names = source_names
        self.words = words
        self.seed = seed
        self.work_dir = work_dir
        self.abc = abc
        self.register_literals = register_literals
        self.sets = [(new_values, base_values)]
        self.count = 0

    def _query(self, new_nets, base_nets):
        """Writer holding the fan-in cones of the given nets of both designs."""
        writer = BlifWriter()
        new_signal = writer.design(self.new, "a", only=fanin_cells(self.new, new_nets))
        base_signal = writer.design(self.base, "b", only=fanin_cells(self.base, base_nets))
        return writer, new_signal, base_signal

    @staticmethod
    def _gate(writer, kind, inputs):
        output = writer.fresh()
        rows = {"and": ["1" * len(inputs) + " 1"],
                "or": ["-" * i + "1" + "-" * (len(inputs) - i - 1) + " 1" for i in range(len(inputs))],
                "xor": ["10 1", "01 1"], "not": ["0 1"]}[kind]
        writer.names(inputs, output, rows)
        return output

    def _nets(self, old_net, option):
        new_nets, base_nets = [], [old_net]
        for kind, reference, _ in option[3]:
            if kind == "base":
                base_nets.append(reference)
            elif kind == "register":
                new_nets.append(self.register_literals[reference])
            else:
                new_nets.extend(self.register_literals[name] for name in reference)
        return new_nets, base_nets

    def _expression(self, writer, new_signal, base_signal, old_net, option):
        operation, complemented, inner, literals = option
        terms = []
        for kind, reference, inverted in literals:
            if kind == "base":
                signal = base_signal(reference)
            elif kind == "register":
                signal = new_signal(self.register_literals[reference])
            else:
                signal = self._gate(writer, "xor", [new_signal(self.register_literals[name]) for name in reference])
            terms.append(self._gate(writer, "not", [signal]) if inverted else signal)
        inner_signal = self._gate(writer, inner, terms) if len(terms) > 1 else terms[0]
        old_signal = base_signal(old_net)
        if complemented:
            old_signal = self._gate(writer, "not", [old_signal])
        return self._gate(writer, operation, [old_signal, inner_signal])

    def _solve(self, writer, left, right, blocked=()):
        terms = [self._gate(writer, "xor", [left, right])]
        for cube in blocked:
            literals = []
            for name, value in cube.items():
                signal = writer.source(name)
                literals.append(signal if value else self._gate(writer, "not", [signal]))
            if literals:
                inside = self._gate(writer, "and", literals) if len(literals) > 1 else literals[0]
                terms.append(self._gate(writer, "not", [inside]))
        output = self._gate(writer, "and", terms) if len(terms) > 1 else terms[0]
        self.count += 1
        cube = sat_cube(writer.text([("cube", output, None, False)]), self.work_dir, self.abc)
        if cube is None:
            return None
        label = {signal: name for name, signal in writer.inputs.items()}
        return {label[signal]: value for signal, value in cube.items() if signal in label}

    def _simulate(self, cube):
        stimulus = cube_stimulus(cube, self.names, self.words, f"{self.seed}.{self.count}")
        words = len(next(iter(stimulus.values())))
        self.sets.append((self.new.simulate(stimulus, words), self.base.simulate(stimulus, words)))

    def _words(self, kind, reference):
        parts = []
        for new_values, base_values in self.sets:
            if kind == "base":
                parts.append(base_values[reference])
            elif kind == "new":
                parts.append(new_values[reference])
            elif kind == "register":
                parts.append(new_values[self.register_literals[reference]])
            else:
                parts.append(new_values[self.register_literals[reference[0]]] ^
                             new_values[self.register_literals[reference[1]]])
        return np.concatenate(parts)

    def search(self, new_net, old_net, divisor_labels, cubes=6, rounds=12):
        """Returns a proved option for new_net in terms of old_net and the divisors, or None."""
        self.sets = self.sets[:1]
        self.outcome = "no difference cube"
        found = []
        for _ in range(cubes):
            writer, new_signal, base_signal = self._query([new_net], [old_net])
            cube = self._solve(writer, new_signal(new_net), base_signal(old_net), found)
            if cube is None:
                break
            found.append(cube)
            self._simulate(cube)
        for _ in range(rounds):
            divisors = Divisors()
            seen = set()
            for kind, reference in divisor_labels:
                words = self._words(kind, reference)
                if not words.any() or not (~words).any():
                    continue
                fingerprint = words.tobytes()
                if fingerprint in seen or (~words).tobytes() in seen:
                    continue
                seen.add(fingerprint)
                divisors.add(kind, reference, words)
            option = resubstitute(self._words("new", new_net), self._words("base", old_net), divisors)
            if option is None:
                self.outcome = f"no form found with {len(divisors.labels) // 2} divisors"
                return None
            new_nets, base_nets = self._nets(old_net, option)
            writer, new_signal, base_signal = self._query([new_net] + new_nets, base_nets)
            expression = self._expression(writer, new_signal, base_signal, old_net, option)
            cube = self._solve(writer, new_signal(new_net), expression)
            if cube is None:
                self.outcome = "proved"
                return option
            self._simulate(cube)
        self.outcome = f"not proved after {rounds} counterexamples"
        return None
