import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_passthrough.py"
CASES = ROOT / "tests" / "cases"


def run(netlist, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--width", "4", *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_netlist_passes():
    code, output = run(CASES / "passthrough_good.v")
    assert code == 0, output
    assert output.startswith("PASS")


@pytest.mark.parametrize("case, message", [
    ("swap", "tex_out[1]: comes from tex_in[2]"),
    ("third", "tex_out[3]: more than 2 flops"),
    ("missing", "tex_out[0]: 1 flops, expected 2"),
    ("parity", "tex_out[3]: inverted"),
    ("gate", "tex_out[1]: passes through spine_gate_1"),
])
def test_broken_netlist_fails(case, message):
    code, output = run(CASES / f"passthrough_{case}.v")
    assert code == 1
    assert message in output
    assert "FAIL" in output


def test_falling_edge_flop_fails(tmp_path):
    text = (CASES / "passthrough_good.v").read_text()
    netlist = tmp_path / "falling.v"
    netlist.write_text(text.replace("DFFHQNx1_ASAP7_75t_R \\stage_q[3]", "DFFLQNx1_ASAP7_75t_R \\stage_q[3]"))
    code, output = run(netlist)
    assert code == 1
    assert "not a rising-edge flop" in output


def test_gated_clock_fails(tmp_path):
    text = (CASES / "passthrough_good.v").read_text()
    netlist = tmp_path / "gated.v"
    netlist.write_text(text.replace("BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));",
                                    "ICGx2_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(scan_in), .SE(scan_en), .GCLK(clk_root));"))
    code, output = run(netlist)
    assert code == 1
    assert "not clocked by clk" in output


def test_stage_order_is_checked():
    code, output = run(CASES / "passthrough_good.v", "--stage-names", "u_tex_south,u_tex_north")
    assert code == 1
    assert "does not belong to u_tex_south" in output


def test_wrong_width_fails():
    code, output = run(CASES / "passthrough_good.v", "--width", "512")
    assert code == 1


def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path / "absent.v")
    assert code == 1
    assert "no netlist" in output


def test_unparsed_netlist_fails(tmp_path):
    text = (CASES / "passthrough_good.v").read_text()
    netlist = tmp_path / "unparsed.v"
    netlist.write_text(text.replace("  assign data_out = stage_qn;", "  always @(posedge clk) data_out <= stage_qn;"))
    code, output = run(netlist)
    assert code == 1
    assert "FAIL" in output


def test_empty_netlist_fails(tmp_path):
    netlist = tmp_path / "empty.v"
    netlist.write_text("// nothing\n")
    code, output = run(netlist)
    assert code == 1
