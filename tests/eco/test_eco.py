"""The ECO stage's change reader refuses what a metal-only change may not do, and its cell guard fails on an added, moved, removed or resized cell."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "eco"
CASES = ROOT / "tests" / "cases" / "eco"
LAYPNR = os.environ.get("PNR_EXE", "/usr/local/bin/laypnr")


def read(case):
    """(exit code, output) of the change reader on a description."""
    done = subprocess.run(["tclsh", str(HERE / "read_case.tcl"), str(CASES / case)],
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout


def test_clone_is_read():
    code, out = read("clone.tcl")
    assert code == 0, out
    assert "metal_only 1" in out
    assert out.count("step ") == 7
    assert "step connect spare_c01_nand2_1 Y y_clone" in out


@pytest.mark.parametrize("case, says", [
    ("create_cell.tcl", 'invalid command name "create_instance"'),
    ("move_cell.tcl", 'invalid command name "place_inst"'),
    ("move_odb.tcl", 'invalid command name "ord::get_db_block"'),
    ("size_metal_only.tcl", "refused: the change is declared metal-only"),
    ("undeclared.tcl", "eco_disconnect before eco_metal_only"),
])
def test_refused(case, says):
    code, out = read(case)
    assert code == 1
    assert out.startswith("refused:")
    assert says in out


def test_size_where_declared():
    code, out = read("size_declared.tcl")
    assert code == 0, out
    assert "step size u_inv INVx2_ASAP7_75t_R" in out


def guard(case, tmp_path):
    """(exit code, log) of the cell guard after the edit that case names."""
    env = dict(os.environ, LPM_GUARD_CASE=case, LPM_GUARD_DIR=str(tmp_path),
               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    done = subprocess.run([LAYPNR, "-exit", str(HERE / "guard_case.tcl")], env=env,
                          capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


@pytest.mark.parametrize("case", ["none", "resize_listed"])
def test_guard_passes(case, tmp_path):
    code, log = guard(case, tmp_path)
    assert code == 0, log
    assert "guard passed" in log
    assert "test: 4 cells, 0 changed" in log


@pytest.mark.parametrize("case, says", [
    ("move", "moved u_inv"),
    ("add", "added u_new"),
    ("remove", "removed u_inv"),
    ("resize", "resized u_inv: INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R"),
])
def test_guard_fails(case, says, tmp_path):
    code, log = guard(case, tmp_path)
    assert code != 0
    assert says in log
    assert "FLW-0301" in log
    assert "guard passed" not in log
