#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# MUTANTS
# Each entry is the change that the draw describes, applied to one line of one module. The
# mutated module gets a name of its own, and only the instance named in 'instance' of module
# 'parent' uses it, so that other instances of the same module stay as they are.
MUTANTS = {
    "slice2": {
        "text": "rtl/qai_pipe_ctrl.sv:29: u_deriv.u_ctrl.valid_in[0] stuck at 1 in 'valid_in[stage-1] & advance'",
        "module": "qai_pipe_ctrl", "line": 29,
        "old": ".enable   (valid_in[stage-1] & advance),",
        "new": ".enable   (((stage == 1) ? 1'b1 : valid_in[stage-1]) & advance),",
        "parent": "qai_deriv", "instance": "u_ctrl",
    },
    "slice16": {
        "text": "rtl/qai_w_store.sv:26: u_deriv.u_ctrl.rst_n inverted in '~rst_n', in u_w_store.g_entry[3].u_gate.in_reset",
        "module": "qai_w_store", "line": 26,
        "old": ".in_reset (~rst_n),",
        "new": ".in_reset ((pixel == 3) ? rst_n : ~rst_n),",
    },
    "slice30": {
        "text": "rtl/qai_pipe_ctrl.sv:29: u_plane_eval.u_ctrl.valid_in[1] stuck at 1 in 'valid_in[stage-1] & advance'",
        "module": "qai_pipe_ctrl", "line": 29,
        "old": ".enable   (valid_in[stage-1] & advance),",
        "new": ".enable   (((stage == 2) ? 1'b1 : valid_in[stage-1]) & advance),",
        "parent": "qai_plane_eval", "instance": "u_ctrl",
    },
    "slice95": {
        "text": "rtl/qai_deriv.sv:45: u_deriv.u_base_gate.in_reset stuck at 0",
        "module": "qai_deriv", "line": 45,
        "old": ".in_reset (~rst_n),",
        "new": ".in_reset (1'b0),",
    },
    "top98": {
        "text": "rtl/qai_w_store.sv:26: u_slice3.u_deriv.u_ctrl.rst_n stuck at 1 in '~rst_n', in u_slice3.u_w_store.g_entry[3].u_gate.in_reset",
        "module": "qai_w_store", "line": 26,
        "old": ".in_reset (~rst_n),",
        "new": ".in_reset ((pixel == 3) ? ~1'b1 : ~rst_n),",
    },
    "top108": {
        "text": "rtl/qai_sequencer.sv:64: u_slice4.u_deriv.u_ctrl.rst_n stuck at 1 in '~rst_n', in u_slice4.u_sequencer.u_pending_gate.in_reset",
        "module": "qai_sequencer", "line": 64,
        "old": ".in_reset (~rst_n),",
        "new": ".in_reset (~1'b1),",
    },
}

# CONTROL CHANGES
# Each of these changes valid data on purpose. A proof setup that does not find a counterexample
# for them is broken.
CONTROLS = {
    "slice2_control": {
        "text": "control: stage 1 of the derivative unit loads only in reset",
        "module": "qai_pipe_ctrl", "line": 29,
        "old": ".enable   (valid_in[stage-1] & advance),",
        "new": ".enable   ((stage == 1) ? 1'b0 : valid_in[stage-1] & advance),",
        "parent": "qai_deriv", "instance": "u_ctrl",
    },
    "slice30_control": {
        "text": "control: stage 2 of the plane evaluation loads in every cycle, also while advance is low",
        "module": "qai_pipe_ctrl", "line": 29,
        "old": ".enable   (valid_in[stage-1] & advance),",
        "new": ".enable   ((stage == 2) ? 1'b1 : valid_in[stage-1] & advance),",
        "parent": "qai_plane_eval", "instance": "u_ctrl",
    },
    "slice95_control": {
        "text": "control: the pixel 0 register of the derivative unit loads in every cycle",
        "module": "qai_deriv", "line": 45,
        "old": ".in_reset (~rst_n),",
        "new": ".in_reset (1'b1),",
    },
    "slice16_control": {
        "text": "control: entry 2 of the w store loads in every cycle out of reset",
        "module": "qai_w_store", "line": 26,
        "old": ".in_reset (~rst_n),",
        "new": ".in_reset ((pixel == 2) ? rst_n : ~rst_n),",
    },
    "top98_control": {
        "text": "control: entry 3 of the w store loads only in reset",
        "module": "qai_w_store", "line": 25,
        "old": ".enable   (write_en & (write_pixel == pixel)),",
        "new": ".enable   (write_en & (write_pixel == pixel) & (pixel != 3)),",
    },
    "top108_control": {
        "text": "control: the pending row of the sequencer loads only in reset",
        "module": "qai_sequencer", "line": 63,
        "old": ".enable   (issue_row_valid),",
        "new": ".enable   (1'b0),",
    },
}

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS) + sorted(CONTROLS))
    parser.add_argument("--suffix", default="_mutant")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("files", nargs="+", help="RTL files, without the package")
    args = parser.parse_args()

    mutant = MUTANTS.get(args.mutant) or CONTROLS[args.mutant]
    texts = {}
    for name in args.files:
        path = args.rtl / name
        texts[path.stem] = path.read_text()
    names = [name for text in texts.values() for name in MODULE.findall(text)]

    # APPLY THE CHANGE
    # The line must hold the old text exactly once, so that a changed RTL file stops the run.
    source = texts[mutant["module"]].split("\n")
    line = source[mutant["line"] - 1]
    if line.count(mutant["old"]) != 1:
        sys.exit(f"{mutant['module']}.sv:{mutant['line']}: expected '{mutant['old']}', found '{line.strip()}'")
    source[mutant["line"] - 1] = line.replace(mutant["old"], mutant["new"])
    mutated = "\n".join(source)

    # RENAME
    def rename(text):
        return re.sub(r"\b(" + "|".join(names) + r")\b", lambda match: match.group(1) + args.suffix, text)

    body = []
    if "parent" in mutant:
        # The mutated module is kept beside the unchanged one, under a name of its own.
        variant = mutant["module"] + args.suffix + "_changed"
        body.append(re.sub(r"\bmodule\s+" + mutant["module"] + args.suffix + r"\b", "module " + variant, rename(mutated), count=1))
        parent = rename(texts[mutant["parent"]])
        pattern = re.compile(r"\b" + mutant["module"] + args.suffix + r"\b(\s*(?:#\s*\([^;]*?\))?\s*)" + mutant["instance"] + r"\b", re.S)
        parent, count = pattern.subn(lambda match: variant + match.group(1) + mutant["instance"], parent)
        if count != 1:
            sys.exit(f"instance {mutant['instance']} of {mutant['module']} not found once in {mutant['parent']}")
        texts[mutant["parent"]] = None
        body.append(parent)
        body.extend(rename(text) for key, text in texts.items() if text is not None and key != mutant["parent"])
    else:
        texts[mutant["module"]] = mutated
        body.extend(rename(text) for text in texts.values())

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f"// {mutant['text']}\n" + "\n".join(body))


if __name__ == "__main__":
    main()
