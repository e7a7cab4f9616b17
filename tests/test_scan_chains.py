import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_scan_chains.py"

NETLIST = """\
module qai_slice (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [2:0] d;
  wire q0, q1, q2, se;
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R \\a[0]  (.CLK(clk), .D(d[0]), .SE(se), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R \\a[1]  (.CLK(clk), .D(d[1]), .SE(se), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L \\b[0]  (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(q1), .Y(scan_out[0]));
  BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(q2), .Y(scan_out[1]));
endmodule
"""

CHAINS = """\
chain 0 scan_in[0] scan_out[0] 2
a[0]
a[1]
chain 1 scan_in[1] scan_out[1] 1
b[0]
"""


def run(tmp_path, netlist=NETLIST, chains=CHAINS):
    (tmp_path / "netlist.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chains)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "netlist.v"), str(tmp_path / "chains.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_chains_pass(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "chain 0: 2 flops, not inverting" in output
    assert "chain 1: 1 flops, inverting" in output


def test_wrong_order_fails(tmp_path):
    code, output = run(tmp_path, chains=CHAINS.replace("a[0]\na[1]", "a[1]\na[0]"))
    assert code == 1
    assert "SI of a[1]" in output


def test_cut_chain_fails(tmp_path):
    code, output = run(tmp_path, netlist=NETLIST.replace(".SI(q0)", ".SI(1'b0)"))
    assert code == 1


def test_inverter_in_chain_fails(tmp_path):
    netlist = NETLIST.replace(".A(q2), .Y(scan_out[1])", ".A(q2), .Y(scan_out_n)").replace(
        "endmodule", "  wire scan_out_n;\n  INVx1_ASAP7_75t_R extra (.A(scan_out_n), .Y(scan_out[1]));\nendmodule")
    code, output = run(tmp_path, netlist=netlist)
    assert code == 1
    assert "parity" in output


def test_unlisted_flop_fails(tmp_path):
    code, output = run(tmp_path, chains="chain 0 scan_in[0] scan_out[0] 2\na[0]\na[1]\n")
    assert code == 1
    assert "on no chain" in output


def test_length_mismatch_fails(tmp_path):
    code, output = run(tmp_path, chains=CHAINS.replace("scan_out[0] 2", "scan_out[0] 3"))
    assert code == 1


def test_scan_gate_passes(tmp_path):
    netlist = NETLIST.replace(".A(q2), .Y(scan_out[1])", ".A(q2), .Y(gated)").replace(
        "endmodule", "  wire gated;\n  AND2x2_ASAP7_75t_R gate (.A(gated), .B(se), .Y(scan_out[1]));\nendmodule")
    code, output = run(tmp_path, netlist=netlist)
    assert code == 0, output
    assert "chain 1: 1 flops, inverting" in output


def test_gate_on_other_signal_fails(tmp_path):
    netlist = NETLIST.replace(".A(q2), .Y(scan_out[1])", ".A(q2), .Y(gated)").replace(
        "endmodule", "  wire gated;\n  AND2x2_ASAP7_75t_R gate (.A(gated), .B(d[0]), .Y(scan_out[1]));\nendmodule")
    code, output = run(tmp_path, netlist=netlist)
    assert code == 1
    assert "scan_out[1] comes from" in output
