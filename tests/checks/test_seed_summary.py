"""A seed's summary line reads the overflow, wire and slacks of a global route log, and a log without its congestion report fails."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "flow" / "seed_summary.py"
TABLE = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M1                   0             0            0.00%             0 /  0 /  0
M2              687580        173351           25.21%             1 /  0 /  6
M4              718042        282134           39.29%             1 /  0 /  7
M6              452818        183730           40.57%             1 /  0 /  1
---------------------------------------------------------------------------------------
Total          5068859        932874           18.40%             3 /  0 / 14
"""
OVER = "[INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.\n"
WIRE = "[INFO GRT-0018] Total wirelength: 586284 um\n"
FIGURES = {"slack_slow": {"setup_wns_ps": -2.0, "hold_wns_ps": 21.3},
           "slack_fast": {"setup_wns_ps": 150.0, "hold_wns_ps": -5.0}}


def run(tmp_path, log_text):
    """(exit code, stdout, stderr)."""
    log = tmp_path / "5_1_grt.log"
    log.write_text(log_text)
    figures = tmp_path / "figures.json"
    figures.write_text(json.dumps(FIGURES))
    done = subprocess.run([sys.executable, str(SCRIPT), "2", str(log), str(figures)],
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout, done.stderr


def test_overflow_read(tmp_path):
    code, out, _ = run(tmp_path, OVER + TABLE + WIRE)
    assert code == 0
    assert out.strip() == ("seed 2: overflow 14 edges, 14 tracks (M2:6 M4:7 M6:1), wire 586284 um, "
                           "setup SS -2.0 ps, hold SS +21.3 ps, hold FF -5.0 ps")


def test_no_overflow(tmp_path):
    clean = TABLE.replace("1 /  0 /  6", "0 /  0 /  0").replace("1 /  0 /  7", "0 /  0 /  0") \
                 .replace("1 /  0 /  1", "0 /  0 /  0")
    code, out, _ = run(tmp_path, clean + WIRE)
    assert code == 0
    assert out.startswith("seed 2: overflow 0 edges, 0 tracks (none), wire 586284 um")


def test_log_without_report_fails(tmp_path):
    code, out, error = run(tmp_path, WIRE)
    assert code == 1
    assert out == ""
    assert "no GRT-0096" in error
