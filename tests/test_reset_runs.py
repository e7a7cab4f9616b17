import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import reset_runs  # noqa: E402

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "reset_runs.py"

PASSED = "RESET power-up accesses started: 0\nRESET PASS qai_top: 124 beats\n"
STARTED = ("RESET power-up accesses started: 1\n"
           "RESET ERROR 85000 1 accesses started after the power-up reset, before any ring request\n"
           "FATAL: qai_reset_tb.sv:1302: RESET FAIL qai_top: 1 errors\n")


def test_a_clean_run_passes():
    problems, result, count, fault = reset_runs.judge(PASSED, 0)
    assert (problems, result, count, fault) == ([], "PASS", 0, False)


def test_an_access_from_power_up_fails():
    problems, result, count, fault = reset_runs.judge(STARTED, 1)
    assert result == "FAIL" and count == 1 and fault
    assert "1 power-up accesses" in problems
    assert any(problem.startswith("first error: RESET ERROR 85000") for problem in problems)


def test_runs_without_a_verdict_fail():
    assert reset_runs.judge("", 1)[0] == ["no result (exit 1)"]
    assert reset_runs.judge(PASSED, "timeout")[0] == ["stopped at the time limit"]
    assert reset_runs.judge("RESET PASS qai_top: 124 beats\n", 0)[0] == ["no power-up access count"]
    assert reset_runs.judge(PASSED, 3)[0] == ["RESET PASS qai_top: 124 beats (exit 3)"]


def test_every_combination_runs_and_one_failure_fails_the_list(tmp_path):
    program = tmp_path / "bench.py"
    program.write_text("import sys\n"
                       "print('RESET power-up accesses started: %d' % ('+phase=2' in sys.argv))\n"
                       "print('RESET PASS qai_top')\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--command", f"{sys.executable} {program}",
                             "--cross", "sequence=a,b", "--cross", "phase=1 2", "--out", str(tmp_path / "runs")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "reset runs: 2 passed, 2 failed" in result.stdout
    assert sorted(path.name for path in (tmp_path / "runs").glob("*.log")) == ["a_1.log", "a_2.log", "b_1.log",
                                                                                "b_2.log"]
