"""The top's per-corner stage figures merge into one figures.json, and a missing or disagreeing corner fails."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flow" / "stage_figures.py"

CELLS = {"cells": 29459.0, "hold_buffers": 2375.0}


def corner_figures(corner, setup, hold, shift_hold, cells=CELLS):
    return {"stage": "6_final.odb", "cells": dict(cells),
            f"slack_{corner}": {"setup_wns_ps": setup, "setup_tns_ps": 0.0, "hold_wns_ps": hold, "hold_tns_ps": 0.0},
            f"shift_{corner}": {"setup_wns_ps": 567.7, "hold_wns_ps": shift_hold, "hold_tns_ps": 0.0}}


def write(folder, corner, figures):
    (folder / f"figures_{corner}.json").write_text(json.dumps(figures) + "\n")


def run(folder, *corners):
    done = subprocess.run([sys.executable, str(SCRIPT), str(folder), *corners],
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout, done.stderr


def test_two_corners_merge(tmp_path):
    write(tmp_path, "slow", corner_figures("slow", 22.86, 32.13, 32.13))
    write(tmp_path, "fast", corner_figures("fast", 214.73, 9.96, 9.96))
    code, out, _ = run(tmp_path, "slow", "fast")
    assert code == 0
    assert "setup 22.9 ps at slow, hold 10.0 ps at fast, shift hold 10.0 ps at fast" in out
    merged = json.loads((tmp_path / "figures.json").read_text())
    assert merged["slack_slow"]["setup_wns_ps"] == 22.86
    assert merged["slack_fast"]["hold_wns_ps"] == 9.96
    assert merged["cells"] == CELLS
    # numbers as the stage scripts write them, on one line
    assert '"hold_wns_ps": 9.96' in (tmp_path / "figures.json").read_text()
    assert len((tmp_path / "figures.json").read_text().splitlines()) == 1


def test_missing_corner_fails(tmp_path):
    write(tmp_path, "slow", corner_figures("slow", 22.86, 32.13, 32.13))
    code, out, err = run(tmp_path, "slow", "fast")
    assert code == 1
    assert out == ""
    assert "no figures of corner fast" in err
    assert not (tmp_path / "figures.json").exists()


def test_corner_without_its_slack_fails(tmp_path):
    write(tmp_path, "slow", corner_figures("slow", 22.86, 32.13, 32.13))
    write(tmp_path, "fast", corner_figures("slow", 214.73, 9.96, 9.96))
    code, _, err = run(tmp_path, "slow", "fast")
    assert code == 1
    assert "has no slack_fast" in err


def test_disagreeing_cells_fail(tmp_path):
    write(tmp_path, "slow", corner_figures("slow", 22.86, 32.13, 32.13))
    write(tmp_path, "fast", corner_figures("fast", 214.73, 9.96, 9.96, cells={"cells": 1.0, "hold_buffers": 0.0}))
    code, _, err = run(tmp_path, "slow", "fast")
    assert code == 1
    assert "cells differs between corners" in err
