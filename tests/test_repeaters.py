import json
import math
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "repeaters.py"

COMPONENTS = [
    ("u_tex_north.stage_q\\[0\\]", "SDFHx1_ASAP7_75t_R"),
    ("u_tex_south.stage_q\\[0\\]", "SDFHx1_ASAP7_75t_R"),
    ("u_steer.q_reg", "SDFHx1_ASAP7_75t_R"),
    ("u_port0.q_reg", "SDFHx1_ASAP7_75t_R"),
    ("u_ring.q_reg", "SDFHx1_ASAP7_75t_R"),
    ("u_bcast.q_reg", "SDFHx1_ASAP7_75t_R"),
    ("u_regs.q_reg", "SDFHx1_ASAP7_75t_R"),
    ("_200_", "INVx1_ASAP7_75t_R"),
    ("_201_", "INVx1_ASAP7_75t_R"),
    ("u_slice0", "qai_slice"),
    ("rebuffer1", "BUFx4_ASAP7_75t_R"),
    ("rebuffer2", "BUFx2_ASAP7_75t_R"),
    ("hold1", "HB1xp67_ASAP7_75t_R"),
    ("load_slew3", "BUFx2_ASAP7_75t_R"),
    ("rebuffer4", "BUFx3_ASAP7_75t_R"),
    ("input1", "BUFx2_ASAP7_75t_R"),
    ("rebuffer5", "BUFx2_ASAP7_75t_L"),
    ("split6", "BUFx2_ASAP7_75t_R"),
    ("rebuffer7", "BUFx2_ASAP7_75t_R"),
    ("rebuffer8", "BUFx2_ASAP7_75t_R"),
    ("FILLER_0_1", "DECAPx1_ASAP7_75t_R"),
]

PINS = """\
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
"""

NETS = [
    "- clk ( PIN clk ) ( u_tex_north.stage_q\\[0\\] CLK ) ( u_tex_south.stage_q\\[0\\] CLK ) + USE CLOCK\n"
    "      + ROUTED M4 ( 0 0 ) ( 20000 * ) ;",
    "- q_north ( u_tex_north.stage_q\\[0\\] QN ) ( _200_ A ) + USE SIGNAL\n"
    "      + ROUTED M2 ( 0 0 ) ( 0 3000 ) ;",
    "- tex_mid ( _200_ Y ) ( rebuffer1 A ) + USE SIGNAL\n"
    "      + ROUTED M3 ( 0 0 ) ( 0 100000 )\n"
    "      NEW M5 ( 0 100000 ) ( 50000 * )\n"
    "      NEW M2 ( 0 0 ) VIA23\n"
    "      NEW M4 TAPER ( 10 10 ) RECT ( 1 2 3 4 ) ;",
    "- tex_mid_1 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL\n"
    "      + ROUTED M5 ( 50000 100000 ) ( * 300000 ) ;",
    "- tex_mid_2 ( rebuffer2 Y ) ( hold1 A ) + USE SIGNAL\n"
    "      + ROUTED M3 ( 50000 300000 ) ( * 310000 ) VIA34 ( * 320000 ) ;",
    "- tex_mid_3 ( hold1 Y ) ( u_tex_south.stage_q\\[0\\] D ) + USE SIGNAL ;",
    "- quad_q ( u_steer.q_reg QN ) ( load_slew3 A ) + USE SIGNAL\n"
    "      + ROUTED M6 ( 0 0 ) ( 40000 0 ) ;",
    "- quad_0 ( load_slew3 Y ) ( u_slice0 quad_data\\[0\\] ) + USE SIGNAL ;",
    "- beat_0 ( u_slice0 beat_data\\[0\\] ) ( rebuffer4 A ) + USE SIGNAL\n"
    "      + ROUTED M7 ( 0 0 ) ( 0 25000 ) ;",
    "- beat_0_1 ( rebuffer4 Y ) ( u_port0.q_reg D ) + USE SIGNAL ;",
    "- ring_in_valid ( PIN ring_in_valid ) ( input1 A ) + USE SIGNAL ;",
    "- net1 ( input1 Y ) ( rebuffer5 A ) + USE SIGNAL ;",
    "- net2 ( rebuffer5 Y ) ( u_ring.q_reg D ) + USE SIGNAL ;",
    "- plane_q ( u_bcast.q_reg QN ) ( split6 A ) + USE SIGNAL ;",
    "- plane_0 ( split6 Y ) ( u_slice0 plane_data\\[0\\] ) + USE SIGNAL ;",
    "- q_south ( u_tex_south.stage_q\\[0\\] QN ) ( rebuffer7 A ) + USE SIGNAL ;",
    "- regs_q ( u_regs.q_reg QN ) ( _201_ A ) + USE SIGNAL ;",
    "- chain ( rebuffer7 Y ) ( u_steer.q_reg SI ) + USE SIGNAL ;",
    "- regs_n ( _201_ Y ) ( rebuffer8 A ) + USE SIGNAL ;",
    "- regs_n_1 ( rebuffer8 Y ) ( u_bcast.q_reg D ) + USE SIGNAL ;",
]

NETLIST = """\
module qai_top(clk, ring_in_valid);
  input clk;
  input ring_in_valid;
  DFFHQNx1_ASAP7_75t_R \\u_tex_north.stage_q[0]  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_tex_south.stage_q[0]  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_steer.q_reg  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_port0.q_reg  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_ring.q_reg  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_bcast.q_reg  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_regs.q_reg  (.CLK(clk));
  INVx1_ASAP7_75t_R _200_ (.A(clk));
  INVx1_ASAP7_75t_R _201_ (.A(clk));
  qai_slice u_slice0 (.clk(clk));
endmodule
"""

LEF = """\
MACRO qai_slice
  CLASS BLOCK ;
  PIN quad_data[0]
    DIRECTION INPUT ;
  END quad_data[0]
  PIN plane_data[0]
    DIRECTION INPUT ;
  END plane_data[0]
  PIN beat_data[0]
    DIRECTION OUTPUT ;
  END beat_data[0]
END qai_slice
"""


def liberty(resistance=2.0, intrinsic=10.0, capacitance=0.5, units='pulling_resistance_unit : "1kohm";'):
    loads = [1.0, 2.0, 4.0]
    row = ", ".join(f"{intrinsic + resistance * load:g}" for load in loads)
    table = (f'index_1 ("20, 40");\n          index_2 ("1, 2, 4");\n'
             f'          values ( "{row}", "{row}" );')
    return f"""library (test) {{
  capacitive_load_unit (1,ff);
  {units}
  time_unit : "1ps";
  nom_temperature : 100;
  nom_voltage : 0.63;
  cell (BUFx2_ASAP7_75t_R) {{
    pin (A) {{
      direction : input;
      capacitance : {capacitance};
    }}
    pin (Y) {{
      direction : output;
      function : "A";
      timing () {{
        related_pin : "A";
        cell_rise (delay_template) {{
          {table}
        }}
        cell_fall (delay_template) {{
          {table}
        }}
      }}
    }}
  }}
}}
"""


RC = "\n".join(f"set_layer_rc -layer M{number} -resistance 5E-02 -capacitance 2E-01" for number in range(1, 8))
RC_OVERRIDE = "# correlation\nset_layer_rc -layer M5 -resistance 2E-02\n"


def layout(components=COMPONENTS, nets=NETS, pins=PINS, design="qai_top"):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    lines += ["END COMPONENTS", pins.rstrip("\n"), f"NETS {len(nets)} ;"]
    lines += ["    " + net for net in nets]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run(tmp_path, text=None, lef=LEF, lib=None, extra=()):
    (tmp_path / "top.def").write_text(layout() if text is None else text)
    (tmp_path / "top.v").write_text(NETLIST)
    if lef is not None:
        (tmp_path / "slice.lef").write_text(lef)
    (tmp_path / "buffers.lib").write_text(liberty() if lib is None else lib)
    (tmp_path / "rc.tcl").write_text(RC)
    (tmp_path / "wire_rc.tcl").write_text(RC_OVERRIDE)
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "top.def"), "--netlist", str(tmp_path / "top.v"),
               "--slice-lef", str(tmp_path / "slice.lef"), "--liberty", str(tmp_path / "buffers.lib"),
               "--buffer", "BUFx2_ASAP7_75t_R", "--slew", "40", "--rc", str(tmp_path / "rc.tcl"),
               "--rc", str(tmp_path / "wire_rc.tcl"), "--run", "repeaters-test",
               "--txt", str(tmp_path / "repeaters.txt"), "--json", str(tmp_path / "repeaters.json"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def result(tmp_path):
    return json.loads((tmp_path / "repeaters.json").read_text())


def test_classes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    classes = result(tmp_path)["classes"]
    assert {key: entry["repeaters"] for key, entry in classes.items()} == {
        "texture": 2, "ring": 1, "attribute": 1, "plane": 1, "quad": 1, "other": 2, "clock": 0}
    assert classes["other"]["detail"] == {"scan": 1, "u_regs": 1}
    assert classes["texture"]["trees_with_repeaters"] == 1
    assert classes["texture"]["trees"] == 2
    assert classes["clock"]["trees"] == 1
    assert result(tmp_path)["repeaters"] == 8


def test_routed_lengths(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    classes = result(tmp_path)["classes"]
    texture = classes["texture"]
    assert texture["layers_um"] == {"M1": 0.0, "M2": 0.0, "M3": 110.0, "M4": 10.0, "M5": 250.0, "M6": 0.0, "M7": 0.0}
    assert texture["routed_um"] == 370.0
    assert texture["routed_um_all_trees"] == 373.0
    assert classes["quad"]["layers_um"]["M6"] == 40.0
    assert classes["attribute"]["layers_um"]["M7"] == 25.0
    assert classes["clock"]["routed_um_all_trees"] == 20.0


def test_spacing(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    data = result(tmp_path)
    buffer = data["buffers"]["BUFx2_ASAP7_75t_R"]
    assert abs(buffer["drive_kohm"] - 2.0) < 1e-9 and abs(buffer["intrinsic_ps"] - 10.0) < 1e-9
    m2 = data["spacing"]["M2"]
    assert m2["r_ohm_per_um"] == 50.0 and m2["c_ff_per_um"] == 0.2
    expected = math.sqrt((10.0 + 2.0 * 0.5) / (0.38 * 0.05 * 0.2))
    assert abs(m2["buffers"]["BUFx2_ASAP7_75t_R"]["spacing_um"] - expected) < 1e-6
    m5 = data["spacing"]["M5"]["buffers"]["BUFx2_ASAP7_75t_R"]["spacing_um"]
    assert abs(m5 - math.sqrt(11.0 / (0.38 * 0.02 * 0.2))) < 1e-6
    assert "texture bus" in (tmp_path / "repeaters.txt").read_text()


def test_unknown_wiring_fails(tmp_path):
    nets = [net.replace("VIA34", "STRANGE") for net in NETS]
    code, output = run(tmp_path, layout(nets=nets))
    assert code == 1, output
    assert "cannot read 'STRANGE' in the wiring of net tex_mid_2" in output
    assert not (tmp_path / "repeaters.txt").exists()


def test_no_repeaters_fails(tmp_path):
    components = [(name, master) for name, master in COMPONENTS]
    nets = [net for net in NETS if "rebuffer" not in net and "load_slew" not in net and "split" not in net]
    components = [(name, master) for name, master in components
                  if not name.startswith(("rebuffer", "load_slew", "split"))]
    code, output = run(tmp_path, layout(components=components, nets=nets))
    assert code == 1, output
    assert "no setup or electrical repair buffer" in output


def test_slice_pin_missing_from_abstract_fails(tmp_path):
    code, output = run(tmp_path, lef=LEF.replace("beat_data[0]", "other[0]"))
    assert code == 1, output
    assert "u_slice0/beat_data[0] is not in the slice's abstract" in output


def test_missing_abstract_fails(tmp_path):
    code, output = run(tmp_path, lef=None)
    assert code == 1, output
    assert "no LEF" in output


def test_net_count_fails(tmp_path):
    code, output = run(tmp_path, layout().replace(f"NETS {len(NETS)} ;", f"NETS {len(NETS) + 1} ;"))
    assert code == 1, output
    assert f"NETS declares {len(NETS) + 1} and holds {len(NETS)}" in output


def test_other_units_fail(tmp_path):
    code, output = run(tmp_path, lib=liberty(units='pulling_resistance_unit : "1ohm";'))
    assert code == 1, output
    assert "expected fF, kohm and ps" in output
