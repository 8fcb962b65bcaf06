"""The global router's final overflow is read from its final congestion report, and a log without one fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flow" / "grt_overflow.py"
CASES = ROOT / "tests" / "cases" / "grt"


def run(log):
    done = subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout, done.stderr


def test_final_report_after_intermediate_overflow():
    # The last GRT-9038 line reads 1 track on 1 edge; the final report reads none.
    code, out, _ = run(CASES / "top_route_5.log")
    assert code == 0
    assert "final congestion report: overflow 0 tracks on 0 gcell edges" in out
    assert "95% of what detailed routing can fill" in out
    assert "after incremental routes" not in out


def test_final_overflow_with_its_edges():
    code, out, _ = run(CASES / "band_overflow.log")
    assert code == 0
    assert "final congestion report: overflow 2429 tracks on 2349 gcell edges (max H / max V 8 / 5)" in out
    assert "after incremental routes: overflow 2429 tracks on 2349 gcell edges" in out


def test_missing_final_report_fails():
    code, out, err = run(CASES / "top_no_final_report.log")
    assert code == 1
    assert out == ""
    assert "no final congestion report" in err


def test_report_without_total_row_fails():
    code, out, err = run(CASES / "top_no_total_row.log")
    assert code == 1
    assert out == ""
    assert "no Total row" in err


def test_missing_log_fails(tmp_path):
    code, out, err = run(tmp_path / "grt.log")
    assert code == 1
    assert out == ""
    assert "missing" in err
