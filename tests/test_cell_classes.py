import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "cell_classes.py"

COMPONENTS = [
    ("FILLER_0_1", "FILLER_ASAP7_75t_R"),
    ("FILLER_0_2", "DECAPx4_ASAP7_75t_R"),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R"),
    ("PHY_EDGE_ROW_0_Left_2", "TAPCELL_ASAP7_75t_R"),
    ("u_ram_3", "TIEHIx1_ASAP7_75t_L"),
    ("u_ram", "fakeregfile_64x64"),
    ("u_slice0", "qai_slice"),
    ("u_a.q_reg", "SDFHx1_ASAP7_75t_R"),
    ("u_a.q2_reg", "SDFHx1_ASAP7_75t_R"),
    ("u_b.q_reg\\[0\\]", "SDFHx2_ASAP7_75t_L"),
    ("_100_", "INVx1_ASAP7_75t_R"),
    ("hold1", "BUFx2_ASAP7_75t_R"),
    ("hold2", "HB1xp67_ASAP7_75t_R"),
    ("hold3", "HB1xp67_ASAP7_75t_R"),
    ("hold4", "BUFx2_ASAP7_75t_R"),
    ("hold5", "BUFx2_ASAP7_75t_R"),
    ("hold6", "HB2xp67_ASAP7_75t_R"),
    ("hold7", "BUFx2_ASAP7_75t_R"),
    ("hold8", "BUFx2_ASAP7_75t_R"),
    ("scan_en_buffer_0_0", "BUFx4_ASAP7_75t_R"),
    ("scan_out_buffer_0", "BUFx4_ASAP7_75t_R"),
    ("clk_trunk_root_buf", "BUFx4_ASAP7_75t_R"),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R"),
    ("rebuffer9", "BUFx2_ASAP7_75t_R"),
    ("remap10", "INVx1_ASAP7_75t_R"),
    ("input1", "BUFx2_ASAP7_75t_R"),
    ("output2", "BUFx2_ASAP7_75t_R"),
    ("spare_000_tie", "TIELOx1_ASAP7_75t_R"),
    ("spare_000_nand0", "NAND2x1_ASAP7_75t_R"),
    ("spare_000_ff0", "SDFHx1_ASAP7_75t_R"),
]

PINS = """\
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 500 ) E ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
"""

NETS = [
    "- clk ( PIN clk ) ( clk_trunk_root_buf A ) + USE CLOCK ;",
    "- clk_trunk_root ( clk_trunk_root_buf Y ) ( clkbuf_0_clk A ) + USE CLOCK ;",
    "- clknet_0 ( clkbuf_0_clk Y ) ( u_a.q_reg CLK ) ( u_a.q2_reg CLK )\n"
    "      ( u_b.q_reg\\[0\\] CLK ) ( u_ram rclk ) + USE CLOCK\n"
    "      + ROUTED M2 ( 100 200 ) ( 300 * )\n"
    "      NEW M3 ( 300 200 ) ( * 400 ) ;",
    "- scan_en ( PIN scan_en ) ( scan_en_buffer_0_0 A ) + USE SIGNAL ;",
    "- scan_en_0_0 ( scan_en_buffer_0_0 Y ) ( u_a.q_reg SE ) ( u_a.q2_reg SE ) ( u_b.q_reg\\[0\\] SE ) + USE SIGNAL ;",
    "- tie_1 ( u_ram_3 H ) ( u_ram wen_in ) + USE SIGNAL ;",
    "- q_a ( u_a.q_reg QN ) ( hold1 A ) ( scan_out_buffer_0 A ) + USE SIGNAL ;",
    "- scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;",
    "- hold_net1 ( hold1 Y ) ( u_ram wdata_in[0] ) + USE SIGNAL ;",
    "- q_a2 ( u_a.q2_reg QN ) ( hold2 A ) + USE SIGNAL ;",
    "- hold_net2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;",
    "- hold_net3 ( hold3 Y ) ( u_a.q_reg SI ) + USE SIGNAL ;",
    "- d_in ( PIN d_in ) ( input1 A ) + USE SIGNAL ;",
    "- net1 ( input1 Y ) ( hold4 A ) + USE SIGNAL ;",
    "- hold_net4 ( hold4 Y ) ( _100_ A ) + USE SIGNAL ;",
    "- slice_out ( u_slice0 data_out[0] ) ( hold5 A ) + USE SIGNAL ;",
    "- hold_net5 ( hold5 Y ) ( u_a.q2_reg D ) + USE SIGNAL ;",
    "- inverted ( _100_ Y ) ( hold6 A ) + USE SIGNAL ;",
    "- hold_net6 ( hold6 Y ) ( u_b.q_reg\\[0\\] D ) + USE SIGNAL ;",
    "- q_b ( u_b.q_reg\\[0\\] QN ) ( hold7 A ) + USE SIGNAL ;",
    "- hold_net7 ( hold7 Y ) ( output2 A ) + USE SIGNAL ;",
    "- q_out ( output2 Y ) ( PIN q_out ) + USE SIGNAL ;",
    "- scan_in[0] ( PIN scan_in[0] ) ( hold8 A ) + USE SIGNAL ;",
    "- hold_net8 ( hold8 Y ) ( u_slice0 scan_in[0] ) ( u_b.q_reg\\[0\\] SI ) + USE SIGNAL ;",
]

NETLIST = """\
module qai_top(clk, scan_en, scan_in, scan_out, d_in, q_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d_in;
  output q_out;
  wire q_a, q_a2, q_b, n1, n2;
  fakeregfile_64x64 u_ram (
    .rclk(clk),
    .wdata_in({ n1 })
  );
  qai_slice u_slice0 (
    .clk(clk),
    .data_out(n2)
  );
  DFFHQNx1_ASAP7_75t_R \\u_a.q_reg  (.CLK(clk), .D(n2), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R \\u_a.q2_reg  (.CLK(clk), .D(n2), .QN(q_a2));
  DFFHQNx2_ASAP7_75t_L \\u_b.q_reg[0]  (.CLK(clk), .D(n1), .QN(q_b));
  INVx1_ASAP7_75t_R _100_ (.A(d_in), .Y(n1));
  INVx1_ASAP7_75t_R _101_ (.A(n1), .Y(q_out));
endmodule
"""


def layout(components=COMPONENTS, nets=NETS, pins=PINS, design="qai_top"):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 10000 ) ;", f"COMPONENTS {len(components)} ;"]
    for position, (name, master) in enumerate(components):
        lines.append(f"    - {name} {master} + PLACED ( {position * 540} 270 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(pins.rstrip("\n"))
    lines.append(f"NETS {len(nets)} ;")
    lines += ["    " + net for net in nets]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run(tmp_path, text=None, netlist=NETLIST, *options):
    (tmp_path / "layout.def").write_text(layout() if text is None else text)
    (tmp_path / "netlist.v").write_text(netlist)
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "layout.def"),
               "--netlist", str(tmp_path / "netlist.v"), "--json", str(tmp_path / "cells.json"), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_classes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    counts = json.loads((tmp_path / "cells.json").read_text())
    assert counts["classes"] == {
        "synthesized": 4, "scan": 2, "clock": 2, "hold": 8, "repair": 2, "port": 2,
        "tap_tie": 3, "spare": 3, "macro": 2, "unclassified": 0, "physical": 2,
    }
    assert counts["placed"] == 28 and counts["components"] == 30
    assert counts["prefixes"]["spare/SDFH"] == 1
    assert counts["prefixes"]["synthesized/scan flops SDF*"] == 3
    assert counts["prefixes"]["repair/remap*"] == 1
    assert counts["prefixes"]["tap_tie/PHY_EDGE_ROW_*"] == 1
    assert counts["synthesized_not_in_layout"] == 1
    assert counts["clock_cells_off_clock_nets"] == 0


def test_hold_path_classes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    hold = json.loads((tmp_path / "cells.json").read_text())["hold"]
    assert hold["classes"] == {"regfile": 1, "scan": 3, "input_port": 1, "slice_pin": 1, "other": 2}
    assert hold["chains"] == 7
    assert hold["longest_chain"] == 2
    assert hold["other_sinks"] == {"SDFH D": 1, "output port": 1}


def test_table(tmp_path):
    code, output = run(tmp_path, None, NETLIST, "--level", "qai_top")
    assert code == 0, output
    assert "hold repair                               8" in output
    assert "chains 7, longest 2 buffers" in output


def test_unclassified_name_fails(tmp_path):
    code, output = run(tmp_path, layout(components=COMPONENTS + [("mystery7", "BUFx2_ASAP7_75t_R")]))
    assert code == 1, output
    assert "unclassified: mystery7 (BUFx2_ASAP7_75t_R)" in output
    assert output.splitlines()[-1] == "FAIL cell classes qai_top: 1 unclassified instances"
    assert json.loads((tmp_path / "cells.json").read_text())["unclassified"] == ["mystery7"]


def test_repair_names():
    sys.path.insert(0, str(SCRIPT.parent))
    import cell_classes

    for name in ["max_cap65801", "max_length12", "load_slew3", "split4"]:
        assert cell_classes.classify(name, "BUFx2_ASAP7_75t_R", set())[0] == "repair", name
    assert cell_classes.classify("max_capacity", "BUFx2_ASAP7_75t_R", set())[0] == "unclassified"


def test_broken_net_fails(tmp_path):
    nets = [net.replace("( hold4 Y )", "( hold4 Y") for net in NETS]
    code, output = run(tmp_path, layout(nets=nets))
    assert code == 1, output
    assert "cannot read" in output and "hold_net4" in output


def test_unterminated_section_fails(tmp_path):
    code, output = run(tmp_path, layout().replace("END COMPONENTS\n", ""))
    assert code == 1, output
    assert output.startswith("FAIL cell classes")


def test_component_count_fails(tmp_path):
    code, output = run(tmp_path, layout().replace("COMPONENTS 30 ;", "COMPONENTS 31 ;"))
    assert code == 1, output
    assert "COMPONENTS declares 31 and holds 30" in output


def test_missing_section_fails(tmp_path):
    code, output = run(tmp_path, layout(pins="").replace("\n\nNETS", "\nNETS"))
    assert code == 1, output
    assert "has no PINS section" in output


def test_missing_file_fails(tmp_path):
    (tmp_path / "netlist.v").write_text(NETLIST)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "none.def"),
                             "--netlist", str(tmp_path / "netlist.v")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "no DEF" in result.stdout


def test_other_level_fails(tmp_path):
    code, output = run(tmp_path, None, NETLIST, "--level", "qai_slice")
    assert code == 1, output
    assert "DEF holds qai_top" in output
