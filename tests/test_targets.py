import importlib.util
import os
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


# FLAT TIMING PARASITICS
spec = importlib.util.spec_from_file_location("flat_timing", ROOT / "scripts" / "flat_timing.py")
flat_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_timing)

FLAT_TOP = CASES / "targets_flat_top.spef"
FLAT_SLICE = CASES / "targets_flat_slice.spef"


def stitched(tmp_path, top=FLAT_TOP, block=FLAT_SLICE):
    output = tmp_path / "flat.spef"
    instances, joined = flat_timing.stitch(flat_timing.Spef(top), flat_timing.Spef(block), "qai_slice", output)
    spef = flat_timing.Spef(output)
    return instances, joined, spef, {net["name"]: net for net in spef.nets}


def reached(net, start):
    edges = {}
    for words in net["*RES"]:
        edges.setdefault(words[1], []).append(words[2])
        edges.setdefault(words[2], []).append(words[1])
    seen, todo = {start}, [start]
    while todo:
        for node in edges.get(todo.pop(), []):
            if node not in seen:
                seen.add(node)
                todo.append(node)
    return seen


def test_flat_stitch_joins_nets_across_the_slice_edge(tmp_path):
    instances, joined, spef, nets = stitched(tmp_path)
    assert instances == ["u_slice0"] and joined == 2
    names = {name: index for index, name in spef.names.items()}
    into, out_of = nets[names["feed"]], nets[names["back"]]
    load = names["u_slice0/u_in"] + ":A"
    driver = names["u_slice0/u_out"] + ":Y"
    assert [words[1] for words in into["*CONN"]] == [names["u_drive"] + ":Y", load]
    assert load in reached(into, names["u_drive"] + ":Y")
    assert names["u_take"] + ":A" in reached(out_of, driver)
    assert into["total"] == pytest.approx(0.006) and out_of["total"] == pytest.approx(0.005)
    assert not any(word.startswith(names["u_slice0"] + ":") for net in spef.nets
                   for part in ("*CONN", "*CAP", "*RES") for words in net[part] for word in words)
    assert names["u_slice0/inner"] in nets


@pytest.mark.parametrize("where, old, new, message", [
    ("block", "*C_UNIT 1 PF", "*C_UNIT 1 FF", "units"),
    ("top", "4 *3:1 *4:2 0.0005", "4 *3:1 *5:b 0.0005", "is on no net"),
    ("block", "2 *2:2 y 13", "2 *2:2 z 13", "neither a port"),
    ("top", "*D_NET *1 0.001", "*D_NET *1 0.001 extra", "unparsed"),
    ("top", "*D qai_slice", "*D qai_other", "no pin of a qai_slice"),
])
def test_flat_stitch_fails_on_bad_input(tmp_path, where, old, new, message):
    source = {"top": FLAT_TOP, "block": FLAT_SLICE}[where]
    text = source.read_text()
    assert old in text
    bad = tmp_path / source.name
    bad.write_text(text.replace(old, new))
    with pytest.raises(ValueError) as error:
        stitched(tmp_path, **{where: bad})
    assert message in str(error.value)


def test_flat_inputs_refuse_a_spef_older_than_its_netlist(tmp_path, monkeypatch):
    files = {}
    for name in ("TOP_NETLIST", "SLICE_NETLIST", "TOP_SPEF", "SLICE_SPEF"):
        files[name] = tmp_path / name.lower()
        files[name].write_text("x\n")
        monkeypatch.setenv(f"TARGETS_{name}", str(files[name]))
    assert flat_timing.inputs() == files
    os.utime(files["TOP_SPEF"], (1, 1))
    with pytest.raises(ValueError, match="older than"):
        flat_timing.inputs()
    monkeypatch.setenv("TARGETS_SLICE_SPEF", str(tmp_path / "missing.spef"))
    with pytest.raises(ValueError, match="missing or empty"):
        flat_timing.inputs()
