#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

TOP = "qai_top"
SLICE = "qai_slice"
SLICE_INSTANCE = re.compile(r"u_slice[0-7]$")

# Ports that carry a register under another name. The netlist keeps only the register.
PORT_ALIASES = {
    (SLICE, "u_window.head_data"): "u_queue.data_q[0]",     # qai_slice_queue: head_data = data_q[0]
    (TOP, "u_ring.ack_sync"): "u_ring.u_sync_ack.sync_q",   # qai_sync: sync_out = sync_q
    (TOP, "u_ring.core_ready_sync"): "u_ring.u_sync_ready.sync_q",
}

# The merge window's fold is combinational. The netlist variant of the fold monitor reads the
# registered fold_event one edge later, with the head of the input queue kept from the edge before.
FOLD_MONITOR_STATE = """  // Netlist variant: fold_event is the registered fold, so the head is kept for one edge.
  logic [63:0] head_before [8];
"""

FOLD_MONITOR = """  `define WATCH_FOLDS(number) \\
    always @(posedge clk) begin \\
      if (receiving && dut.u_slice``number.u_window.fold_event) begin \\
        folds++; \\
        folded_beats += head_before[number][48:46] + 1; \\
        for (int i = 0; i < bursts[number].size(); i++) begin \\
          if (bursts[number][i] == head_before[number]) begin \\
            bursts[number].delete(i); \\
            break; \\
          end \\
        end \\
      end \\
      head_before[number] = dut.u_slice``number.u_window.head_data; \\
    end
"""


# The directed power-up states force RTL registers. A release on a netlist's flip-flop would give it
# back its unknown value, so the netlist variant keeps QAI_RESET_POWERUP but has no deposit.
POWERUP_STUB = """  task automatic deposit_powerup();
    $fatal(1, "RESET FAIL qai_top: +powerup=%s needs the RTL, the netlist has no directed power-up state", powerup);
  endtask
"""


class BindingError(Exception):
    pass


# SYNTHESIS REGISTER REPORTS
# One line a register bit: source name, fate, instance, pin, polarity. Units kept as hierarchy
# are written with a slash, the rest with dots.
def split_indices(name):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    return match.group(1), tuple(int(index) for index in re.findall(r"\[(\d+)\]", match.group(2)))


def read_registers(path):
    registers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            raise BindingError(f"{path}:{number}: cannot read {line!r}")
        base, indices = split_indices(fields[0].replace("/", "."))
        registers.setdefault(base, {})[indices] = {
            "fate": fields[1], "instance": fields[2], "pin": fields[3], "polarity": fields[4]}
    if not registers:
        raise BindingError(f"{path} lists no register")
    return registers


# NETLISTS
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def read_instances(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise BindingError(f"{path} holds no module {module}")
    instances = {}
    for cell, name, pins in INSTANCE.findall(match.group(1)):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = (cell, set(re.findall(r"\.(\w+)\s*\(", pins)))
    if not instances:
        raise BindingError(f"{path}: module {module} has no instance")
    return instances


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# RTL DECLARATIONS
# Packed dimensions are taken from the RTL where a register has more than one, because the
# report numbers its bits flat.
class Rtl:
    def __init__(self, folder):
        self.files = {}
        for path in sorted(Path(folder).glob("*.sv")):
            for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
                self.files[name] = path.read_text()
        if TOP not in self.files or SLICE not in self.files:
            raise BindingError(f"{folder} holds no {TOP} or {SLICE}")

    def module_of(self, module, instance):
        text = self.files[module]
        for candidate in re.findall(rf"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?{instance}\s*\(", text):
            if candidate in self.files:
                return candidate
        raise BindingError(f"no instance {instance} in module {module}")

    def packed_dimensions(self, module, path):
        *instances, signal = path.split(".")
        for instance in instances:
            module = self.module_of(module, instance)
        declaration = re.search(
            rf"\b(?:logic|reg|bit)\b(?:\s+signed)?\s*((?:\[[^\]]*\]\s*)*){signal}\s*(?:\[[^\]]*\]\s*)*[;,=)]",
            self.files[module])
        if not declaration:
            return None
        return re.findall(r"\[([^\]]*)\]", declaration.group(1))


# BINDING
class Binder:
    def __init__(self, args):
        self.rtl = Rtl(args.rtl)
        self.registers = {TOP: read_registers(args.registers), SLICE: read_registers(args.slice_registers)}
        self.instances = {TOP: read_instances(args.netlist, TOP)}
        if args.slice_netlist:
            self.instances[SLICE] = read_instances(args.slice_netlist, SLICE)
        self.accepted_removed = set(args.accept_removed or [])
        self.unbound = []
        self.removed = []
        self.notes = []

    def bits(self, unit, path):
        """Bits of one register, MSB first, as (instance, pin, inverted) or None for a removed bit."""
        if (unit, path) in PORT_ALIASES:
            target = PORT_ALIASES[(unit, path)]
            self.notes.append(f"alias {path} = {target} ({unit})")
            path = target
        base, select = split_indices(path)
        found = self.registers[unit].get(base)
        if not found:
            self.unbound.append(f"{path} ({unit}): no register of that name in the synthesis report")
            return None
        chosen = {indices[len(select):]: entry for indices, entry in found.items() if indices[:len(select)] == select}
        if not chosen or len({len(indices) for indices in chosen}) != 1 or len(next(iter(chosen))) > 1:
            self.unbound.append(f"{path} ({unit}): bits {sorted(found)} cannot be read as one vector")
            return None
        order = sorted(chosen, reverse=True)
        if order and order[0] and [indices[0] for indices in order] != list(range(order[0][0], order[-1][0] - 1, -1)):
            self.unbound.append(f"{path} ({unit}): bits {sorted(chosen)} are not contiguous")
            return None
        result = []
        for indices in order:
            entry = chosen[indices]
            bit_name = base + "".join(f"[{index}]" for index in select + indices)
            result.append(self.bind_bit(unit, bit_name, entry))
        return result, (order[0][0] if order[0] else None), (order[-1][0] if order[0] else None)

    def bind_bit(self, unit, bit_name, entry):
        if entry["fate"] == "removed":
            return self.missing(unit, bit_name, "removed by synthesis")
        if entry["fate"] != "kept":
            self.unbound.append(f"{bit_name} ({unit}): fate {entry['fate']}")
            return None
        instances = self.instances.get(unit)
        if instances is None:
            self.unbound.append(f"{bit_name} ({unit}): no netlist given for {unit}")
            return None
        instance = entry["instance"]
        if entry["pin"] != "QN" or entry["polarity"] != "inverted":
            self.unbound.append(f"{bit_name} ({unit}): report gives pin {entry['pin']} {entry['polarity']}")
            return None
        if instance not in instances:
            return self.missing(unit, bit_name, f"instance {instance} is not in the netlist")
        if "QN" not in instances[instance][1]:
            self.unbound.append(f"{bit_name} ({unit}): {instance} ({instances[instance][0]}) has no pin QN")
            return None
        return instance, "QN", True

    def missing(self, unit, bit_name, reason):
        if bit_name in self.accepted_removed:
            self.removed.append(f"{bit_name} ({unit}): {reason}, read as 0")
        else:
            self.unbound.append(f"{bit_name} ({unit}): {reason}")
        return None

    def expression(self, hierarchy, unit, path):
        """A netlist expression for a register, bits concatenated MSB first, with its width and range."""
        unbound = len(self.unbound)
        bound = self.bits(unit, path)
        if bound is None or len(self.unbound) > unbound:
            return None
        bits, high, low = bound
        terms = []
        for bit in bits:
            if bit is None:
                terms.append("1'b0")
                continue
            instance, pin, inverted = bit
            terms.append(f"{'~' if inverted else ''}{hierarchy}.{reference(instance)}.{pin}")
        text = terms[0] if len(terms) == 1 else "{" + ", ".join(terms) + "}"
        return text, len(terms), high, low


def fail_if_unbound(binder, what):
    for line in dict.fromkeys(binder.notes):
        print(f"{what}: {line}")
    for line in dict.fromkeys(binder.removed):
        print(f"{what}: ACCEPTED MISSING {line}")
    if binder.unbound:
        for line in dict.fromkeys(binder.unbound):
            print(f"{what}: UNBOUND {line}", file=sys.stderr)
        raise BindingError(f"{what}: {len(dict.fromkeys(binder.unbound))} names cannot be bound")


# COPY ASSERTION NAMES
def copy_map(args):
    binder = Binder(args)
    copy = binder.expression("dut", TOP, "ddy_copy_q")
    active = binder.expression("dut", TOP, "u_steer.ddy_active_q")
    idle = binder.expression("dut", TOP, "u_steer.idle_q")
    pushes = []
    for port in (3, 2, 1, 0):
        valid = binder.expression("dut", TOP, f"u_arb{port}.out_valid")
        running = binder.expression("dut", TOP, f"u_port{port}.rst_n_q")
        if valid and running:
            pushes.append(f"({valid[0]}) & ({running[0]})")
    fail_if_unbound(binder, "ddy copy names")
    if binder.removed:
        raise BindingError("ddy copy names: the copy assertion takes no missing register")
    for name, value in (("ddy_active_q", active), ("idle_q", idle)):
        if value[1] != 1:
            raise BindingError(f"ddy copy names: {name} has {value[1]} bits")
    lines = [
        f"// Written by scripts/netlist_bindings.py from {Path(args.netlist).name} and {Path(args.registers).name}.",
        f"`define QAI_DDY_BINDING \"the netlist {Path(args.netlist).name} and {Path(args.registers).name}\"",
        f"`define QAI_DDY_STAGES {copy[1]}",
        f"`define QAI_DDY_COPY {copy[0]}",
        f"`define QAI_DDY_ACTIVE ({active[0]})",
        f"`define QAI_DDY_IDLE ({idle[0]})",
        "`define QAI_DDY_PUSH {" + ", \\\n                      ".join(pushes) + "}",
    ]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"ddy copy names: {copy[1]} stages, written to {args.output}")


# RESET TESTBENCH
# The netlist variant expands the slice macros of the checks header, swaps in the fold monitor
# above and replaces every dut reference by a signal assigned from the netlist's registers.
DEFINE = re.compile(r"^\s*`define\s+(\w+)\((\w+)\)((?:.*\\\n)*.*)$", re.M)


def read_macros(text):
    return {name: (parameter, body.replace("\\\n", "\n")) for name, parameter, body in DEFINE.findall(text)}


def expand(text, macros):
    pattern = re.compile(r"^([ \t]*)`(" + "|".join(macros) + r")\(([^()]*)\)[ \t]*$", re.M)
    for _ in range(10):
        changed = False

        def substitute(match):
            nonlocal changed
            changed = True
            indent, name, argument = match.group(1), match.group(2), match.group(3).strip()
            parameter, body = macros[name]
            body = body.replace(f"``{parameter}", argument)
            body = re.sub(rf"\b{parameter}\b", argument, body)
            lines = [line.rstrip() for line in textwrap.dedent(body.strip("\n")).split("\n")]
            return "\n".join(indent + line if line else line for line in lines).strip("\n")

        text = pattern.sub(substitute, text)
        if not changed:
            return text
    raise BindingError("macros nest too deep")


def packed_range(binder, unit, path, width, high, low):
    dimensions = binder.rtl.packed_dimensions(unit, path)
    if not dimensions or len(dimensions) < 2:
        return "" if high is None else f"[{high}:{low}]"
    product = 1
    for dimension in dimensions:
        bounds = dimension.split(":")
        if len(bounds) != 2 or not all(re.fullmatch(r"\s*\d+\s*", bound) for bound in bounds):
            binder.unbound.append(f"{path} ({unit}): packed dimensions {dimensions} are not numbers")
            return None
        product *= abs(int(bounds[0]) - int(bounds[1])) + 1
    if product != width:
        binder.unbound.append(f"{path} ({unit}): {width} bits against packed dimensions {dimensions}")
        return None
    return "".join(f"[{dimension.strip()}]" for dimension in dimensions)


def reset_bench(args):
    binder = Binder(args)
    bench = Path(args.bench).read_text()
    checks = Path(args.checks).read_text()

    slice_macros = {name: value for name, value in read_macros(checks).items() if name.startswith("SLICE_")}
    bench = expand(bench, slice_macros)

    watch = re.search(r"^  `define WATCH_FOLDS\(number\).*?^    end\n", bench, re.M | re.S)
    if not watch:
        raise BindingError(f"{args.bench}: no WATCH_FOLDS macro")
    bench = bench[:watch.start()] + FOLD_MONITOR_STATE + bench[watch.end():]
    bench = expand(bench, {"WATCH_FOLDS": read_macros(FOLD_MONITOR)["WATCH_FOLDS"]})
    binder.notes.append("u_window.fold read as u_window.fold_event one edge later (fold monitor)")

    # Chains 32 to 35 end on the top's own flops without an AND gate, so only bits 31 to 0 are 0 in
    # func mode. The RTL ties all 36 to 0.
    bench, count = re.subn(r"(`EXPECT_(?:CLEAR|KNOWN)\()scan_out\)", r"\1scan_out[31:0])", bench)
    if count == 0:
        raise BindingError(f"{args.bench}: no scan_out check found")
    binder.notes.append(f"scan_out checked on bits 31 to 0 only ({count} checks), chains 32 to 35 are not gated")

    if args.rtl_names:
        fail_if_unbound(binder, "reset bench names")
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(bench)
        print(f"reset bench names: RTL names kept, written to {args.output}")
        return

    bench, count = re.subn(r'^[ \t]*`include "qai_reset_powerup\.svh"\n', POWERUP_STUB, bench, flags=re.M)
    if count != 1:
        raise BindingError(f"{args.bench}: {count} includes of qai_reset_powerup.svh, expected one")
    binder.notes.append("directed power-up states left out, +powerup other than x stops the run")

    declarations = []
    signals = {}
    for path in sorted(set(re.findall(r"\bdut\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)", bench))):
        head, _, rest = path.partition(".")
        if SLICE_INSTANCE.match(head) and rest:
            if head not in binder.instances[TOP] or binder.instances[TOP][head][0] != SLICE:
                binder.unbound.append(f"{head}: not an instance of {SLICE} in the netlist")
                continue
            unit, hierarchy, local = SLICE, f"dut.{head}", rest
        else:
            unit, hierarchy, local = TOP, "dut", path
        bound = binder.expression(hierarchy, unit, local)
        if bound is None:
            continue
        text, width, high, low = bound
        name = "gate_" + path.replace(".", "_")
        packed = packed_range(binder, unit, local, width, high, low)
        if packed is None:
            continue
        declarations.append(f"  logic {packed + ' ' if packed else ''}{name};")
        declarations.append(f"  assign {name} = {text};")
        signals[path] = name
    fail_if_unbound(binder, "reset bench names")

    for path in sorted(signals, key=len, reverse=True):
        bench = re.sub(rf"\bdut\.{re.escape(path)}\b(?!\.)", signals[path], bench)
    left = sorted(set(re.findall(r"\bdut\.[\w.]+", bench)))
    if left:
        raise BindingError(f"reset bench names: references left after binding: {', '.join(left)}")

    instance_end = re.search(r"^  qai_top dut \(.*?^  \);\n", bench, re.M | re.S)
    if not instance_end:
        raise BindingError(f"{args.bench}: no qai_top dut instance")
    block = ["", "  // NETLIST REGISTERS", f"  // From {Path(args.netlist).name} and the synthesis reports, each register at the"
             " pin and polarity that they give.", *declarations]
    bench = bench[:instance_end.end()] + "\n".join(block) + "\n" + bench[instance_end.end():]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(bench)
    print(f"reset bench names: {len(signals)} registers bound, written to {args.output}")


def main():
    parser = argparse.ArgumentParser(description="Bind RTL register names of the benches to a netlist.")
    parser.add_argument("mode", choices=("copy-map", "reset-bench"))
    parser.add_argument("--rtl", required=True, help="RTL folder of the netlist")
    parser.add_argument("--registers", required=True, help="synthesis register report of the top")
    parser.add_argument("--slice-registers", required=True, help="synthesis register report of the slice")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--slice-netlist", help="netlist of the slice")
    parser.add_argument("--bench", help="reset testbench (reset-bench)")
    parser.add_argument("--checks", help="its checks header (reset-bench)")
    parser.add_argument("--accept-removed", action="append", metavar="BIT",
                        help="a register bit that synthesis or the layout removed, read as 0 instead of failing")
    parser.add_argument("--rtl-names", action="store_true",
                        help="reset-bench: make the netlist variant's changes but keep the RTL names, to run it on the RTL")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.mode == "copy-map":
            copy_map(args)
        else:
            if not args.bench or not args.checks or not args.slice_netlist:
                raise BindingError("reset-bench needs --bench, --checks and --slice-netlist")
            reset_bench(args)
    except BindingError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
