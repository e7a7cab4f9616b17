import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "spare_report.py"


def macro(name, width, outputs, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY 0.27 ;" if kind == "CORE" else f"  SIZE {width} BY 30 ;"]
    for pin in outputs:
        lines += [f"  PIN {pin}", "    DIRECTION OUTPUT ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}", ""])


LEF = (macro("NAND2x1_ASAP7_75t_R", 0.324, ["Y"]) + macro("SDFHx1_ASAP7_75t_R", 1.35, ["QN"])
       + macro("TIELOx1_ASAP7_75t_R", 0.162, ["L"]) + macro("BUFx4_ASAP7_75t_R", 0.378, ["Y"])
       + macro("blk", 20, [], kind="BLOCK"))

CONFIG = """\
export QAI_SPARE_GROUPS = 2
export QAI_SPARE_CELLS  = nand0 NAND2x1_ASAP7_75t_R \\
                          ff0 SDFHx1_ASAP7_75t_R
export QAI_SPARE_ANCHOR_CELLS = ff1 SDFHx1_ASAP7_75t_R
"""

# Group 000 is anchored and wholly free. Group 001 has its gate and flip-flop taken by _100_.
COMPONENTS = [
    ("spare_000_tie", "TIELOx1_ASAP7_75t_R", 0, 0),
    ("spare_000_nand0", "NAND2x1_ASAP7_75t_R", 1000, 0),
    ("spare_000_ff0", "SDFHx1_ASAP7_75t_R", 2000, 0),
    ("spare_000_ff1", "SDFHx1_ASAP7_75t_R", 4000, 0),
    ("spare_001_tie", "TIELOx1_ASAP7_75t_R", 100000, 0),
    ("spare_001_nand0", "NAND2x1_ASAP7_75t_R", 101000, 0),
    ("spare_001_ff0", "SDFHx1_ASAP7_75t_R", 102000, 0),
    ("u_regs.q_reg", "SDFHx1_ASAP7_75t_R", 10000, 20000),
    ("u_regs.g", "NAND2x1_ASAP7_75t_R", 12000, 20000),
    ("_100_", "NAND2x1_ASAP7_75t_R", 50000, 40000),
    ("ring_buf", "BUFx4_ASAP7_75t_R", 5000, 5000),
    ("scan_out_buffer_0", "BUFx4_ASAP7_75t_R", 6000, 0),
    ("u_block0", "blk", 40000, 0),
    ("u_block1", "blk", 40000, 60000),
    ("FILLER_1", "FILLERxp5_ASAP7_75t_R", 90000, 90000),
]

NETS = """\
    - clk ( PIN clk ) ( spare_000_ff0 CLK ) ( spare_001_ff0 CLK ) ( u_regs.q_reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_buf A ) + USE CLOCK ;
    - ring_leaf ( ring_buf Y ) ( spare_000_ff1 CLK ) + USE CLOCK
      + ROUTED M2 ( 5100 5100 ) ( * 300 )
      NEW M3 ( 5100 300 ) VIA23 ;
    - scan_a ( spare_000_ff0 QN ) ( spare_000_ff1 SI ) + USE SIGNAL ;
    - scan_b ( spare_000_ff1 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out_0 ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - used_q ( spare_001_ff0 QN ) ( _100_ A ) + USE SIGNAL ;
    - used_y ( spare_001_nand0 Y ) ( _100_ B ) + USE SIGNAL ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_nand0 A ) ( spare_000_nand0 B )
      ( spare_000_ff0 D ) ( spare_000_ff1 D ) + USE SIGNAL ;
"""


def layout(components, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN qai_top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"NETS {nets.count('    - ')} ;", nets.rstrip("\n"), "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run(tmp_path, text, config=CONFIG, extra=("--register-block", "qai_top=u_regs", "--clocks", "clk,ring_clk")):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "layout.def").write_text(text)
    (tmp_path / "config.mk").write_text(config)
    command = [sys.executable, str(SCRIPT), "--level", f"qai_top={tmp_path / 'layout.def'}",
               "--config", f"qai_top={tmp_path / 'config.mk'}", "--lef", str(tmp_path / "cells.lef"),
               "--txt", str(tmp_path / "spares.txt"), "--json", str(tmp_path / "spares.json"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_figures(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS))
    assert code == 0, output
    figures = json.loads((tmp_path / "spares.json").read_text())[0]
    assert figures["groups"] == 2 and figures["cells"] == 7 and figures["logic_cells"] == 5
    nand = figures["kinds"]["NAND2"]
    assert (nand["spares"], nand["free"], nand["farthest_cell"]) == (2, 1, "_100_")
    assert abs(nand["farthest_um"] - 89.0) < 0.05
    assert (figures["kinds"]["FF"]["spares"], figures["kinds"]["FF"]["free"]) == (3, 2)
    block = figures["register_block"]
    assert block["cells"] == 2 and block["centroid"] == [11.4, 20.1]
    assert block["flops"]["clk"] == [{"name": "spare_000_ff0", "um": 28.7}]
    assert block["flops"]["ring_clk"] == [{"name": "spare_000_ff1", "um": 26.7}]


def test_group_off_plan_fails(tmp_path):
    code, output = run(tmp_path, layout([c for c in COMPONENTS if c[0] != "spare_001_nand0"],
                                        NETS.replace("( spare_001_nand0 Y ) ", "")))
    assert code == 1 and "spare group 001 differs from the plan" in output


def test_group_count_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS), config=CONFIG.replace("GROUPS = 2", "GROUPS = 3"))
    assert code == 1 and "2 spare groups, and the plan has 3" in output


def test_unread_component_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS).replace("+ PLACED ( 0 0 ) N", "+ UNPLACED"))
    assert code == 1 and "cannot read" in output


def test_unread_net_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS).replace("( spare_000_ff0 QN )", "spare_000_ff0 QN"))
    assert code == 1 and "cannot read the pins of net scan_a" in output


def test_no_spares_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS[7:], nets="    - n ( _100_ A ) ;\n"))
    assert code == 1 and "no spare group" in output


def test_missing_layout_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS))
    (tmp_path / "layout.def").unlink()
    command = [sys.executable, str(SCRIPT), "--level", f"qai_top={tmp_path / 'layout.def'}",
               "--config", f"qai_top={tmp_path / 'config.mk'}", "--lef", str(tmp_path / "cells.lef"),
               "--txt", str(tmp_path / "spares.txt"), "--json", str(tmp_path / "spares.json")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1 and "FAIL spare report" in result.stdout


def test_missing_register_block_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS), extra=("--register-block", "qai_top=u_ring"))
    assert code == 1 and "no cell of u_ring" in output
