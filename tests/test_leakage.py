import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "leakage.py"

CONDITIONS = {"SS": (0.63, 100), "TT": (0.70, 25), "FF": (0.77, 0)}
VIEW = {"SS": "slow", "TT": "typ", "FF": "fast"}


def liberty(folder, name, voltage, temperature):
    path = folder / name
    path.write_text(f"library ({path.stem}) {{\n  leakage_power_unit : \"1pW\";\n  nom_temperature : {temperature};\n"
                    f"  nom_voltage : {voltage};\n  default_operating_conditions : PVT;\n  cell (X) {{\n  }}\n}}\n")
    return path


def session(folder, level, corner, instances, design=None, extra_library=None):
    voltage, temperature = CONDITIONS[corner]
    libraries = [liberty(folder, f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib", voltage, temperature)
                 for vt in ("RVT", "LVT")]
    libraries.append(liberty(folder, "fakeregfile_64x64.lib", 0.7, 25))
    if level == "qai_top":
        libraries.append(liberty(folder, f"qai_slice_{VIEW[corner]}.lib", voltage, temperature))
    if extra_library:
        libraries.append(extra_library)
    total = sum(watts for _, _, _, watts in instances) if design is None else design
    lines = [f"leakage {level} corner {corner}", "[liberty]"]
    lines += [f"{path.stem}\t{path}" for path in libraries]
    lines += ["[design]", f"netlist\t/layout/{level}.v", f"parasitics\t/layout/{level}.spef",
              "unannotated drivers\t3", "partially unannotated drivers\t0", "[power]", f"design leakage W\t{total:.6e}",
              "[instances]"]
    lines += [f"{name}\t{master}\t{library}\t{watts:.6e}" for name, master, library, watts in instances]
    lines += ["[end]", f"instances\t{len(instances)}"]
    path = folder / f"{level}_{corner}.rpt"
    path.write_text("\n".join(lines) + "\n")
    return path


def slice_cells(scale):
    return [
        ("u_a.q_reg\\[0\\]", "SDFHx1_ASAP7_75t_R", "seq", 2e-9 * scale),
        ("_100_", "INVx1_ASAP7_75t_L", "simple", 1e-9 * scale),
        ("hold1", "BUFx2_ASAP7_75t_R", "invbuf", 1e-10 * scale),
        ("u_ram", "fakeregfile_64x64", "fakeregfile_64x64", 1.289e-4),
        ("FILLER_0_1", "DECAPx1_ASAP7_75t_R", "-", 0.0),
    ]


def top_cells(scale):
    return [
        ("u_b.q_reg", "SDFHx1_ASAP7_75t_R", "seq", 3e-9 * scale),
        ("rebuffer9", "BUFx2_ASAP7_75t_R", "invbuf", 5e-10 * scale),
        ("u_slice0", "qai_slice", "qai_slice", 0.0),
        ("u_slice1", "qai_slice", "qai_slice", 0.0),
        ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R", "-", 0.0),
    ]


def sessions(folder, changes=None):
    changes = changes or {}
    paths = []
    for scale, corner in ((10.0, "SS"), (1.0, "TT"), (0.5, "FF")):
        for level, cells in (("qai_slice", slice_cells(scale)), ("qai_top", top_cells(scale))):
            arguments = changes.get((level, corner), {})
            paths.append(session(folder, level, corner, arguments.pop("instances", cells), **arguments))
    return paths


SYNTH_SLICE = "module qai_slice(a);\n  input a;\n  DFFHQNx1_ASAP7_75t_R \\u_a.q_reg[0]  (.D(a));\n" \
              "  INVx1_ASAP7_75t_L _100_ (.A(a));\n  fakeregfile_64x64 u_ram (.a(a));\nendmodule\n"
SYNTH_TOP = "module qai_top(a);\n  input a;\n  DFFHQNx1_ASAP7_75t_R \\u_b.q_reg  (.D(a));\n" \
            "  qai_slice u_slice0 (.a(a));\n  qai_slice u_slice1 (.a(a));\nendmodule\n"


def run(tmp_path, reports, synth=True):
    command = [sys.executable, str(SCRIPT), "--run", "leakage-test", "--txt", str(tmp_path / "leakage.txt"),
               "--json", str(tmp_path / "leakage.json")]
    if synth:
        (tmp_path / "slice.v").write_text(SYNTH_SLICE)
        (tmp_path / "top.v").write_text(SYNTH_TOP)
        command += ["--synth", f"qai_slice={tmp_path / 'slice.v'}", "--synth", f"qai_top={tmp_path / 'top.v'}"]
    result = subprocess.run(command + [str(path) for path in reports], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def rows(tmp_path):
    table = json.loads((tmp_path / "leakage.json").read_text())["rows"]
    return {(row["level"], row["corner"]): row for row in table}


def test_levels_and_corners(tmp_path):
    code, output = run(tmp_path, sessions(tmp_path))
    assert code == 0, output
    table = rows(tmp_path)
    slice_tt = table[("qai_slice", "TT")]
    assert abs(slice_tt["standard_rvt_mw"] - 2.1e-6) < 1e-12
    assert abs(slice_tt["standard_lvt_mw"] - 1e-6) < 1e-12
    assert abs(slice_tt["register_files_mw"] - 0.1289) < 1e-9
    assert slice_tt["cells"] == 3 and slice_tt["register_files"] == 1
    assert not slice_tt["register_files_estimate"]
    assert table[("qai_slice", "SS")]["register_files_estimate"]
    top_ss = table[("qai_top own cells", "SS")]
    assert abs(top_ss["total_mw"] - 3.5e-5) < 1e-12
    combined = table[("qai_top with 2 slices", "FF")]
    assert abs(combined["total_mw"] - (1.75e-6 + 2 * (0.1289 + 1.55e-6))) < 1e-9
    assert combined["cells"] == 2 + 2 * 3
    assert (combined["voltage_v"], combined["temperature_c"]) == (0.77, 0.0)
    text = (tmp_path / "leakage.txt").read_text()
    assert "run leakage-test" in text
    assert "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib         0.63   100  PVT" in text


def test_cell_classes(tmp_path):
    code, output = run(tmp_path, sessions(tmp_path))
    assert code == 0, output
    classes = json.loads((tmp_path / "leakage.json").read_text())["sessions"]["qai_top TT"]["classes_mw"]
    assert set(classes) == {"synthesized", "repair", "macro"}
    assert abs(classes["repair"] - 5e-7) < 1e-15


def test_unparsed_line_fails(tmp_path):
    reports = sessions(tmp_path)
    reports[0].write_text(reports[0].read_text().replace("[power]\n", "[power]\ntotal 1\n"))
    code, output = run(tmp_path, reports)
    assert code == 1
    assert "unparsed line 'total 1'" in output
    assert not (tmp_path / "leakage.txt").exists()


def test_truncated_report_fails(tmp_path):
    reports = sessions(tmp_path)
    text = reports[1].read_text()
    reports[1].write_text(text[:text.index("[end]")])
    code, output = run(tmp_path, reports)
    assert code == 1
    assert "sections" in output


def test_no_instances_fails(tmp_path):
    code, output = run(tmp_path, sessions(tmp_path, {("qai_slice", "TT"): {"instances": [], "design": 1e-9}}))
    assert code == 1
    assert "no instances" in output


def test_unlinked_cell_fails(tmp_path):
    cells = slice_cells(1.0) + [("_101_", "NAND2x1_ASAP7_75t_R", "-", 0.0)]
    code, output = run(tmp_path, sessions(tmp_path, {("qai_slice", "TT"): {"instances": cells}}))
    assert code == 1
    assert "have no Liberty cell" in output and "_101_ (NAND2x1_ASAP7_75t_R)" in output


def test_sum_mismatch_fails(tmp_path):
    code, output = run(tmp_path, sessions(tmp_path, {("qai_top", "FF"): {"design": 1e-6}}))
    assert code == 1
    assert "instances add up to" in output


def test_library_of_another_corner_fails(tmp_path):
    other = liberty(tmp_path, "asap7sc7p5t_AO_RVT_FF_nldm_211120.lib", 0.77, 0)
    code, output = run(tmp_path, sessions(tmp_path, {("qai_slice", "SS"): {"extra_library": other}}))
    assert code == 1
    assert "corner SS read asap7sc7p5t_AO_RVT_FF_nldm_211120.lib" in output


def test_slice_view_with_leakage_fails(tmp_path):
    cells = top_cells(1.0)
    cells[2] = ("u_slice0", "qai_slice", "qai_slice", 1e-6)
    code, output = run(tmp_path, sessions(tmp_path, {("qai_top", "TT"): {"instances": cells}}))
    assert code == 1
    assert "count twice" in output


def test_missing_session_fails(tmp_path):
    code, output = run(tmp_path, sessions(tmp_path)[:-1])
    assert code == 1
    assert "no report of qai_top FF" in output


def test_missing_file_fails(tmp_path):
    code, output = run(tmp_path, sessions(tmp_path) + [tmp_path / "none.rpt"], synth=False)
    assert code == 1
    assert "no session report" in output
