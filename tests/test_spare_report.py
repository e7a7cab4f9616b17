import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "spare_report.py"

LEF = """\
MACRO NAND2x1_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
"""


def layout(components):
    lines = ["VERSION 5.8 ;", "DESIGN qai_top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


COMPONENTS = [
    ("spare_000_tie", "TIELOx1_ASAP7_75t_R", 0, 0),
    ("spare_000_nand0", "NAND2x1_ASAP7_75t_R", 162, 0),
    ("spare_001_tie", "TIELOx1_ASAP7_75t_R", 100000, 0),
    ("spare_001_nand0", "NAND2x1_ASAP7_75t_R", 100162, 0),
    ("_100_", "NAND2x1_ASAP7_75t_R", 30000, 40000),
    ("FILLER_1", "FILLERxp5_ASAP7_75t_R", 90000, 90000),
]


def run(tmp_path, text, group_size=2):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "layout.def").write_text(text)
    command = [sys.executable, str(SCRIPT), "--level", f"qai_top={tmp_path / 'layout.def'}",
               "--lef", str(tmp_path / "cells.lef"), "--group-size", str(group_size),
               "--txt", str(tmp_path / "spares.txt"), "--json", str(tmp_path / "spares.json")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_figures(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS))
    assert code == 0, output
    figures = json.loads((tmp_path / "spares.json").read_text())[0]
    assert figures["groups"] == 2 and figures["cells"] == 4 and figures["logic_cells"] == 1
    assert abs(figures["farthest_um"] - 50.0) < 0.2


def test_short_group_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS[:3]))
    assert code == 1 and "do not hold 2 cells" in output


def test_unread_line_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS).replace("+ PLACED ( 0 0 ) N", "+ UNPLACED"))
    assert code == 1 and "cannot read" in output


def test_no_spares_fails(tmp_path):
    code, output = run(tmp_path, layout(COMPONENTS[4:]))
    assert code == 1 and "no spare group" in output
