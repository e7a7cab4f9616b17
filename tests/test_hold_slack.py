import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_slack.py"

ROOTS = """\
hold1 output_port HB1xp67_ASAP7_75t_R
hold2 output_port HB1xp67_ASAP7_75t_R,HB1xp67_ASAP7_75t_R
hold3 input_port HB4xp67_ASAP7_75t_R
hold4 other HB1xp67_ASAP7_75t_R,HB2xp67_ASAP7_75t_R,HB1xp67_ASAP7_75t_R
"""

FAST = """\
hold1 75.6
hold2 82.5
hold3 5.9
hold4 untimed
"""

SLOW = """\
hold1 140.0
hold2 152.6
hold3 39.0
hold4 40.1
"""


def run(tmp_path, fast=FAST, slow=SLOW, roots=ROOTS, sessions=None):
    (tmp_path / "roots.txt").write_text(roots)
    (tmp_path / "fast.txt").write_text(fast)
    (tmp_path / "slow.txt").write_text(slow)
    sessions = sessions or [f"FF_func={tmp_path / 'fast.txt'}", f"SS_func={tmp_path / 'slow.txt'}"]
    command = [sys.executable, str(SCRIPT), "summary", "--roots", str(tmp_path / "roots.txt")]
    for session in sessions:
        command += ["--slack", session]
    return subprocess.run(command, capture_output=True, text=True)


def test_summary_counts_chains_and_cells(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    output = next(line for line in lines if line.startswith("output ports") and "/" not in line)
    assert output.split()[2:4] == ["2", "3"]
    kept = next(line for line in lines if line.startswith("output ports") and "/" in line)
    assert kept.split()[2:] == ["2", "/", "3", "2", "/", "3", "2", "/", "3"]
    inputs = next(line for line in lines if line.startswith("input ports") and "/" in line)
    assert inputs.split()[2:] == ["0", "/", "0", "0", "/", "0", "0", "/", "0"]
    # An untimed chain is counted as such and never as one with slack to spare.
    other = next(line for line in lines if line.startswith("other") and "/" in line)
    assert other.split()[1:] == ["0", "/", "0", "0", "/", "0", "0", "/", "0"]
    assert "untimed chains in FF_func: 1" in lines
    assert "untimed chains in SS_func: 0" in lines
    masters = next(line for line in lines if line.startswith("other") and "longest" in line)
    assert masters.split(None, 1)[1] == "HB1xp67_ASAP7_75t_R 2, HB2xp67_ASAP7_75t_R 1; longest 3"


def test_missing_chain_fails(tmp_path):
    result = run(tmp_path, fast="hold1 75.6\nhold2 82.5\nhold3 5.9\n")
    assert result.returncode == 1
    assert "no slack for 1 chains" in result.stderr


def test_unparsed_slack_fails(tmp_path):
    result = run(tmp_path, fast=FAST.replace("5.9", "met"))
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_unknown_class_fails(tmp_path):
    result = run(tmp_path, roots=ROOTS.replace(" other ", " clock "))
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_roots_line_without_masters_fails(tmp_path):
    result = run(tmp_path, roots=ROOTS.replace(" input_port HB4xp67_ASAP7_75t_R", " input_port"))
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_session_without_file_fails(tmp_path):
    result = run(tmp_path, sessions=["FF_func"])
    assert result.returncode == 1
    assert "expected SESSION=FILE" in result.stderr
