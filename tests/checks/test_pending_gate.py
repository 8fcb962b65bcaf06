"""The pending gate passes only misses that the pending list names."""

import subprocess
import sys
from pathlib import Path

GATE = Path(__file__).resolve().parents[2] / "scripts" / "checks" / "pending_gate.py"


def run_gate(tmp_path, report_lines, code, pending_rows):
    pending = tmp_path / "pending"
    pending.write_text("".join(row + "\n" for row in pending_rows))
    body = "".join(f"print({line!r})\n" for line in report_lines) + f"raise SystemExit({code})\n"
    report = tmp_path / "report.py"
    report.write_text(body)
    command = [sys.executable, str(GATE), "--pending", str(pending), "--", sys.executable, str(report)]
    return subprocess.run(command, capture_output=True, text=True)


def test_listed_miss_passes(tmp_path):
    result = run_gate(tmp_path, ["width 14 12 FAIL"], 1, ["width  over by 2 um"])
    assert result.returncode == 0


def test_unlisted_miss_fails(tmp_path):
    result = run_gate(tmp_path, ["width 14 12 FAIL"], 1, ["other  a row"])
    assert result.returncode == 1
    assert "NOT PENDING" in result.stdout


def test_signoff_rows_do_not_cover_own_figures(tmp_path):
    result = run_gate(tmp_path, ["width 14 12 FAIL"], 1, ["lpm_top:width  a sign-off row"])
    assert result.returncode == 1


def test_crash_fails(tmp_path):
    result = run_gate(tmp_path, ["width 10 12 PASS"], 2, [])
    assert result.returncode == 1


def test_silent_report_fails(tmp_path):
    result = run_gate(tmp_path, [], 0, [])
    assert result.returncode == 1
    assert "no figure" in result.stdout


def test_failure_without_figure_fails(tmp_path):
    result = run_gate(tmp_path, ["width 10 12 PASS"], 1, [])
    assert result.returncode == 1
