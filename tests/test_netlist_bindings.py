import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import netlist_bindings  # noqa: E402

REPORT = """# source\tfate\tinstance\tpin\tpolarity\tdetail
ddy_copy_q[0]\tkept\tddy_copy_q[0]$_DFF_P_\tQN\tinverted\t-
ddy_copy_q[1]\tkept\tddy_copy_q[1]$_DFF_P_\tQN\tinverted\t-
u_steer.idle_q\tkept\tu_steer.idle_q$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[0]\tkept\tu_steer.credit_q[0]$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[1]\tkept\tu_steer.credit_q[1]$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[2]\tkept\tu_steer.credit_q[2]$_DFF_P_\tQN\tinverted\t-
u_steer.credit_q[3]\tkept\tu_steer.credit_q[3]$_DFF_P_\tQN\tinverted\t-
u_steer.seq_q[0]\tkept\tu_steer.seq_q[0]$_DFF_P_\tQN\tinverted\t-
u_steer.seq_q[1]\tremoved\t-\t-\t-\tunused
"""

NETLIST = """module qai_top (clk);
 input clk;
 SDFHx1_ASAP7_75t_R spare_001_ff0 (.CLK(clk),
    .QN(a));
 SDFHx1_ASAP7_75t_R spare_001_ff1 (.CLK(clk),
    .QN(b));
 SDFHx1_ASAP7_75t_R \\u_steer.idle_q$_DFF_P_  (.CLK(clk),
    .QN(c));
 SDFHx1_ASAP7_75t_R \\u_steer.credit_q[0]$_DFF_P_  (.CLK(clk),
    .QN(d));
 SDFHx1_ASAP7_75t_R \\u_steer.credit_q[1]$_DFF_P_  (.CLK(clk),
    .QN(e));
 SDFHx1_ASAP7_75t_R \\u_steer.credit_q[2]$_DFF_P_  (.CLK(clk),
    .QN(f));
 SDFHx1_ASAP7_75t_R \\u_steer.credit_q[3]$_DFF_P_  (.CLK(clk),
    .QN(g));
 SDFHx1_ASAP7_75t_R \\u_steer.seq_q[0]$_DFF_P_  (.CLK(clk),
    .QN(h));
endmodule
"""


def setup(tmp_path, map_entries, accept=None):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    (rtl / "qai_top.sv").write_text("module qai_top;\n  logic [1:0] ddy_copy_q;\n  qai_steer u_steer ();\nendmodule\n")
    (rtl / "qai_steer.sv").write_text("module qai_steer;\n  logic [1:0][1:0] credit_q;\n  logic idle_q;\nendmodule\n")
    (rtl / "qai_slice.sv").write_text("module qai_slice;\nendmodule\n")
    (tmp_path / "top.registers").write_text(REPORT)
    (tmp_path / "slice.registers").write_text("rst_q\tkept\trst_q$_DFF_P_\tQN\tinverted\t-\n")
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "map.json").write_text(json.dumps(map_entries))
    args = argparse.Namespace(rtl=rtl, change_registers=tmp_path / "top.registers",
                              slice_registers=tmp_path / "slice.registers", map=tmp_path / "map.json",
                              netlist=tmp_path / "top.v", slice_netlist=None, accept_removed=accept)
    return netlist_bindings.Binder(args)


MAP = {"ddy_copy_q[0]$_DFF_P_": {"instance": "spare_001_ff0", "pin": "QN", "inverted": True},
       "ddy_copy_q[1]$_DFF_P_": {"instance": "spare_001_ff1", "pin": "QN", "inverted": False}}


def test_changed_registers_follow_the_map(tmp_path):
    binder = setup(tmp_path, MAP)
    text, width, high, low = binder.expression("dut", "qai_top", "ddy_copy_q")
    assert text == "{dut.spare_001_ff1.QN, ~dut.spare_001_ff0.QN}"
    assert (width, high, low) == (2, 1, 0)
    assert binder.unbound == []


def test_base_registers_read_through_inverted_qn(tmp_path):
    binder = setup(tmp_path, MAP)
    text, width, _, _ = binder.expression("dut", "qai_top", "u_steer.idle_q")
    assert text == "~dut.\\u_steer.idle_q$_DFF_P_ .QN"
    assert width == 1
    text, width, high, low = binder.expression("dut", "qai_top", "u_steer.credit_q")
    assert netlist_bindings.packed_range(binder, "qai_top", "u_steer.credit_q", width, high, low) == "[1:0][1:0]"


def test_unknown_names_and_instances_fail(tmp_path):
    wrong = dict(MAP)
    wrong["ddy_copy_q[1]$_DFF_P_"] = {"instance": "spare_009_ff0", "pin": "QN", "inverted": True}
    binder = setup(tmp_path, wrong)
    assert binder.expression("dut", "qai_top", "ddy_copy_q") is None
    assert binder.expression("dut", "qai_top", "u_steer.idle") is None
    assert any("spare_009_ff0" in line for line in binder.unbound)
    assert any(line.startswith("u_steer.idle (") for line in binder.unbound)


def test_removed_bits_fail_unless_accepted(tmp_path):
    binder = setup(tmp_path, MAP)
    assert binder.expression("dut", "qai_top", "u_steer.seq_q") is None
    assert any("removed by synthesis" in line for line in binder.unbound)
    (tmp_path / "accepted").mkdir()
    binder = setup(tmp_path / "accepted", MAP, accept=["u_steer.seq_q[1]"])
    text, _, _, _ = binder.expression("dut", "qai_top", "u_steer.seq_q")
    assert text == "{1'b0, ~dut.\\u_steer.seq_q[0]$_DFF_P_ .QN}"
    assert binder.unbound == [] and len(binder.removed) == 1


def test_map_entries_need_pin_and_polarity(tmp_path):
    path = tmp_path / "map.json"
    path.write_text(json.dumps({"ddy_copy_q[0]$_DFF_P_": "spare_001_ff0"}))
    try:
        netlist_bindings.read_map(path)
    except netlist_bindings.BindingError as error:
        assert "lacks instance, pin or inverted" in str(error)
    else:
        raise AssertionError("a map in the old format was read")


def test_map_entries_may_carry_more_fields(tmp_path):
    path = tmp_path / "map.json"
    path.write_text(json.dumps({"ddy_copy_q[0]$_DFF_P_": {"instance": "spare_001_ff0", "pin": "QN", "inverted": True,
                                                          "clock": "clk"}}))
    entry = netlist_bindings.read_map(path)["ddy_copy_q[0]$_DFF_P_"]
    assert entry == {"instance": "spare_001_ff0", "pin": "QN", "inverted": True}

