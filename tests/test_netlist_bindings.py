import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import netlist_bindings  # noqa: E402

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "netlist_bindings.py"

REPORT = """# source\tfate\tinstance\tpin\tpolarity\tdetail
ddy_copy_q[0]\tkept\tddy_copy_q[0]$_DFF_P_\tQN\tinverted\t-
ddy_copy_q[1]\tkept\tddy_copy_q[1]$_DFF_P_\tQN\tinverted\t-
u_steer.ddy_active_q\tkept\tu_steer.ddy_active_q$_DFFE_PP_\tQN\tinverted\t-
u_steer.idle_q\tkept\tu_steer.idle_q$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[0]\tkept\tu_steer.credit_q[0]$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[1]\tkept\tu_steer.credit_q[1]$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[2]\tkept\tu_steer.credit_q[2]$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[3]\tkept\tu_steer.credit_q[3]$_DFF_P_\tQN\tinverted\t-
u_steer.seq_q[0]\tkept\tu_steer.seq_q[0]$_DFF_P_\tQN\tinverted\t-
u_steer.seq_q[1]\tremoved\t-\t-\t-\tunused
u_steer.head_q\tkept\tu_steer.head_q$_DFF_P_\tQ\tsame\t-
"""

FLOP = " DFFHQNx1_ASAP7_75t_R \\{name}  (.CLK(clk),\n    .QN({net}));\n"
NAMES = ["ddy_copy_q[0]$_DFF_P_", "ddy_copy_q[1]$_DFF_P_", "u_steer.ddy_active_q$_DFFE_PP_", "u_steer.idle_q$_DFF_P_",
         "u_steer.credit_q[0]$_DFF_P_", "u_steer.credit_q[1]$_DFF_P_", "u_steer.credit_q[2]$_DFF_P_",
         "u_steer.credit_q[3]$_DFF_P_", "u_steer.seq_q[0]$_DFF_P_"]
for port in range(4):
    REPORT += (f"u_arb{port}.out_valid\tkept\tu_arb{port}.out_valid$_DFF_P_\tQN\tinverted\t-\n"
               f"u_port{port}.rst_n_q\tkept\tu_port{port}.rst_n_q$_DFF_P_\tQN\tinverted\t-\n")
    NAMES += [f"u_arb{port}.out_valid$_DFF_P_", f"u_port{port}.rst_n_q$_DFF_P_"]


def write_design(folder, names=NAMES):
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    (rtl / "qai_top.sv").write_text("module qai_top;\n  logic [1:0] ddy_copy_q;\n  qai_steer u_steer ();\nendmodule\n")
    (rtl / "qai_steer.sv").write_text("module qai_steer;\n  logic [1:0][1:0] credit_q;\n  logic idle_q;\nendmodule\n")
    (rtl / "qai_slice.sv").write_text("module qai_slice;\nendmodule\n")
    (folder / "top.registers").write_text(REPORT)
    (folder / "slice.registers").write_text("rst_q\tkept\trst_q$_DFF_P_\tQN\tinverted\t-\n")
    flops = "".join(FLOP.format(name=name, net=f"n{number}") for number, name in enumerate(names))
    (folder / "top.v").write_text(f"module qai_top (clk);\n input clk;\n{flops}endmodule\n")


def binder(folder, accept=None):
    args = argparse.Namespace(rtl=folder / "rtl", registers=folder / "top.registers",
                              slice_registers=folder / "slice.registers", netlist=folder / "top.v",
                              slice_netlist=None, accept_removed=accept)
    return netlist_bindings.Binder(args)


def copy_map(folder, *more):
    return subprocess.run([sys.executable, str(SCRIPT), "copy-map", "--rtl", str(folder / "rtl"),
                           "--registers", str(folder / "top.registers"), "--slice-registers",
                           str(folder / "slice.registers"), "--netlist", str(folder / "top.v"),
                           "--output", str(folder / "names" / "qai_ddy_map.svh"), *more],
                          capture_output=True, text=True)


def test_registers_read_through_inverted_qn(tmp_path):
    write_design(tmp_path)
    bound = binder(tmp_path)
    text, width, high, low = bound.expression("dut", "qai_top", "ddy_copy_q")
    assert text == "{~dut.\\ddy_copy_q[1]$_DFF_P_ .QN, ~dut.\\ddy_copy_q[0]$_DFF_P_ .QN}"
    assert (width, high, low) == (2, 1, 0)
    text, width, _, _ = bound.expression("dut", "qai_top", "u_steer.idle_q")
    assert text == "~dut.\\u_steer.idle_q$_DFF_P_ .QN"
    assert width == 1
    text, width, high, low = bound.expression("dut", "qai_top", "u_steer.credit_q")
    assert netlist_bindings.packed_range(bound, "qai_top", "u_steer.credit_q", width, high, low) == "[1:0][1:0]"
    assert bound.unbound == []


def test_unknown_names_and_instances_fail(tmp_path):
    write_design(tmp_path, [name for name in NAMES if not name.startswith("ddy_copy_q[1]")])
    bound = binder(tmp_path)
    assert bound.expression("dut", "qai_top", "ddy_copy_q") is None
    assert bound.expression("dut", "qai_top", "u_steer.idle") is None
    assert bound.expression("dut", "qai_top", "u_steer.head_q") is None
    assert any("ddy_copy_q[1]$_DFF_P_ is not in the netlist" in line for line in bound.unbound)
    assert any(line.startswith("u_steer.idle (") for line in bound.unbound)
    assert any("report gives pin Q same" in line for line in bound.unbound)


def test_removed_bits_fail_unless_accepted(tmp_path):
    write_design(tmp_path)
    assert binder(tmp_path).expression("dut", "qai_top", "u_steer.seq_q") is None
    bound = binder(tmp_path, accept=["u_steer.seq_q[1]"])
    text, _, _, _ = bound.expression("dut", "qai_top", "u_steer.seq_q")
    assert text == "{1'b0, ~dut.\\u_steer.seq_q[0]$_DFF_P_ .QN}"
    assert bound.unbound == [] and len(bound.removed) == 1


def test_copy_names_from_the_netlist(tmp_path):
    write_design(tmp_path)
    result = copy_map(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "names" / "qai_ddy_map.svh").read_text()
    assert text.startswith("// Written by scripts/netlist_bindings.py")
    assert '`define QAI_DDY_BINDING "the netlist top.v and top.registers"' in text
    assert "`define QAI_DDY_STAGES 2" in text
    assert "(~dut.\\u_arb3.out_valid$_DFF_P_ .QN) & (~dut.\\u_port3.rst_n_q$_DFF_P_ .QN)" in text


def test_copy_names_stop_on_an_unbound_name(tmp_path):
    write_design(tmp_path, [name for name in NAMES if name != "u_arb2.out_valid$_DFF_P_"])
    result = copy_map(tmp_path)
    assert result.returncode == 1
    assert "UNBOUND u_arb2.out_valid (qai_top)" in result.stderr
    assert not (tmp_path / "names" / "qai_ddy_map.svh").exists()


def test_copy_names_take_no_missing_register(tmp_path):
    write_design(tmp_path, [name for name in NAMES if name != "u_steer.idle_q$_DFF_P_"])
    result = copy_map(tmp_path, "--accept-removed", "u_steer.idle_q")
    assert result.returncode == 1
    assert "takes no missing register" in result.stderr


BENCH = """module qai_reset_tb;
  qai_top dut (
    .clk (clk)
  );

  `define WATCH_FOLDS(number) \\
    always @(posedge clk) begin \\
      if (dut.u_slice``number.u_window.fold) folds++; \\
    end

  initial begin
    `EXPECT_CLEAR(scan_out)
    if (dut.u_steer.idle_q !== 1'b1) failures++;
  end

  string powerup = "";

`ifdef QAI_RESET_POWERUP
  `include "qai_reset_powerup.svh"
`endif
endmodule
"""


def reset_bench(folder, bench, *more):
    (folder / "qai_reset_tb.sv").write_text(bench)
    (folder / "checks.svh").write_text("`define EXPECT_CLEAR(name) if (name !== '0) failures++;\n")
    (folder / "slice.v").write_text("module qai_slice (clk);\n input clk;\n DFFHQNx1_ASAP7_75t_R \\rst_q$_DFF_P_  "
                                    "(.CLK(clk),\n    .QN(a));\nendmodule\n")
    return subprocess.run([sys.executable, str(SCRIPT), "reset-bench", "--rtl", str(folder / "rtl"),
                           "--registers", str(folder / "top.registers"), "--slice-registers",
                           str(folder / "slice.registers"), "--netlist", str(folder / "top.v"),
                           "--slice-netlist", str(folder / "slice.v"), "--bench", str(folder / "qai_reset_tb.sv"),
                           "--checks", str(folder / "checks.svh"), "--output", str(folder / "out" / "qai_reset_tb.sv"),
                           *more], capture_output=True, text=True)


def test_netlist_bench_has_no_power_up_deposit(tmp_path):
    write_design(tmp_path)
    result = reset_bench(tmp_path, BENCH)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out" / "qai_reset_tb.sv").read_text()
    assert "qai_reset_powerup.svh" not in text
    assert "task automatic deposit_powerup();" in text and "needs the RTL" in text
    assert "assign gate_u_steer_idle_q = ~dut.\\u_steer.idle_q$_DFF_P_ .QN;" in text
    assert "`EXPECT_CLEAR(scan_out[31:0])" in text


def test_bench_with_rtl_names_keeps_the_power_up_states(tmp_path):
    write_design(tmp_path)
    result = reset_bench(tmp_path, BENCH, "--rtl-names")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out" / "qai_reset_tb.sv").read_text()
    assert '`include "qai_reset_powerup.svh"' in text
    assert "dut.u_steer.idle_q" in text


def test_netlist_bench_needs_the_power_up_include(tmp_path):
    write_design(tmp_path)
    result = reset_bench(tmp_path, BENCH.replace('  `include "qai_reset_powerup.svh"\n', ""))
    assert result.returncode == 1
    assert "0 includes of qai_reset_powerup.svh" in result.stderr


def test_netlist_bench_stops_on_an_unbound_name(tmp_path):
    write_design(tmp_path)
    result = reset_bench(tmp_path, BENCH.replace("dut.u_steer.idle_q", "dut.u_steer.busy_q"))
    assert result.returncode == 1
    assert "UNBOUND u_steer.busy_q (qai_top): no register of that name" in result.stderr
    assert not (tmp_path / "out" / "qai_reset_tb.sv").exists()
