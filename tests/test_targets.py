import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_targets.py"
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "targets_good"

GOOD_INPUTS = {
    "--slice-netlist": GOOD / "slice.v",
    "--top-netlist": GOOD / "top.v",
    "--slice-config": GOOD / "slice_config.mk",
    "--slice-floorplan-mk": GOOD / "slice_floorplan.mk",
    "--slice-limits": GOOD / "slice_limits.toml",
    "--slice-floorplan": GOOD / "slice_floorplan.rpt",
    "--top-config": GOOD / "top_config.mk",
    "--top-floorplan-mk": GOOD / "top_floorplan.mk",
    "--top-limits": GOOD / "top_limits.toml",
    "--top-layout": GOOD / "top_layout.rpt",
    "--slice-signoff": GOOD / "slice_signoff.json",
    "--top-signoff": GOOD / "top_signoff.json",
    "--slice-clock": GOOD / "slice_clock.rpt",
    "--top-clock": GOOD / "top_clock.rpt",
}
GOOD_FLAT = [GOOD / "flat_SS_func.rpt", GOOD / "flat_FF_func.rpt"]


def run(flat=GOOD_FLAT, **changes):
    inputs = dict(GOOD_INPUTS)
    for option, value in changes.items():
        inputs["--" + option.replace("_", "-")] = value
    command = [sys.executable, str(SCRIPT), "--passthrough-width", "4"]
    for option, value in inputs.items():
        if value is not None:
            command += [option, str(value)]
    command += ["--flat", *map(str, flat)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def failed_targets(output):
    return [line.split()[1] for line in output.splitlines() if line.startswith("FAIL  ")]


def test_good_inputs_pass():
    code, output = run()
    assert code == 0, output
    assert output.splitlines()[-1].startswith("PASS targets")
    assert not failed_targets(output)


@pytest.mark.parametrize("changes, target, figure", [
    ({"slice_netlist": CASES / "targets_slvt.v"}, "slvt/qai_slice", "1 SLVT of 3"),
    ({"slice_netlist": CASES / "targets_rvt_low.v"}, "rvt/qai_slice", "RVT 0.0%"),
    ({"slice_floorplan": CASES / "targets_utilization.rpt"}, "utilization/qai_slice", "60.00%"),
    ({"top_layout": CASES / "targets_channels.rpt"}, "channels/qai_top", "13.00 um"),
    ({"top_netlist": CASES / "targets_passthrough.v"}, "passthrough/qai_top", "1 of 4 bits"),
    ({"slice_signoff": CASES / "targets_ir_slice.json"}, "ir/qai_slice", "1.12%"),
    ({"top_signoff": CASES / "targets_ir_not_run.json"}, "ir", "no ir check"),
    ({"top_limits": CASES / "targets_ir_shares.toml"}, "ir/shares", "3.5%"),
    ({"slice_clock": CASES / "targets_clock_far.rpt"}, "port_clock/qai_slice/fast", "34.2 ps"),
    ({"top_clock": CASES / "targets_clock_corner.rpt"}, "port_clock/qai_top", "not reported at slow"),
    ({"flat": [CASES / "targets_flat_far.rpt"]}, "port_clock/flat/SS/func", "u_slice3 farthest 41.4 ps"),
    ({"flat": [CASES / "targets_flat_incomplete.rpt"]}, "port_clock/flat/FF/func", "incomplete run"),
    ({"flat": [CASES / "targets_flat_slice.rpt"]}, "port_clock/flat", "7 slices"),
    ({"top_signoff": CASES / "targets_no_such_report.json"}, "ir", "missing input"),
    ({"flat": []}, "port_clock/flat", "no flat timing report"),
])
def test_bad_input_fails(changes, target, figure):
    code, output = run(**changes)
    assert code == 1, output
    assert output.splitlines()[-1].startswith("FAIL targets")
    lines = [line for line in output.splitlines() if line.startswith("FAIL  ") and line.split()[1] == target]
    assert lines, output
    assert figure in lines[0], output
