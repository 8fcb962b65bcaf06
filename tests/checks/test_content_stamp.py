"""A stage's stamp depends on the content of its inputs and settings, not on the folder of the checkout."""

import subprocess
import sys
from pathlib import Path

STAMP = Path(__file__).resolve().parents[2] / "scripts" / "flow" / "content_stamp.py"

INPUTS = {
    "build/lpm_top/synth/lpm_top.v": "module lpm_top; endmodule\n",
    "flow/lpm_top/floorplan.tcl": "puts floorplan\n",
}
DATABASE = "build/lpm_top/orfs/results/asap7/lpm_top/base/2_floorplan.odb"


def make_checkout(root, changed=None):
    """A project root with the same inputs, one of them changed if asked."""
    for name, text in INPUTS.items():
        path = root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text if name != changed else text + "// changed\n")
    database = root / DATABASE
    database.parent.mkdir(parents=True, exist_ok=True)
    database.write_text("odb\n")


def stamp_of(root, absolute, setting_path=DATABASE):
    """The stamp as make writes it from root: inputs by relative or absolute path, and a
    setting that names a file by its absolute path."""
    files = [str(root / name) if absolute else name for name in INPUTS]
    stamp = root / "build" / "lpm_top" / "stamps" / "floorplan.sha"
    command = [sys.executable, str(STAMP), str(stamp), *files,
               "--setting", f"database={root / setting_path}", "--setting", "outline=--utilization 0.54"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return stamp.read_text()


def test_same_inputs_same_stamp_in_two_checkouts(tmp_path):
    first = tmp_path / "one" / "misc"
    second = tmp_path / "two" / "copy_of_misc"
    make_checkout(first)
    make_checkout(second)
    assert stamp_of(first, absolute=False) == stamp_of(second, absolute=False)
    assert stamp_of(first, absolute=True) == stamp_of(second, absolute=True)


def test_relative_and_absolute_inputs_agree(tmp_path):
    root = tmp_path / "misc"
    make_checkout(root)
    assert stamp_of(root, absolute=False) == stamp_of(root, absolute=True)


def test_changed_content_changes_the_stamp(tmp_path):
    first = tmp_path / "one" / "misc"
    second = tmp_path / "two" / "misc"
    make_checkout(first)
    make_checkout(second, changed="flow/lpm_top/floorplan.tcl")
    assert stamp_of(first, absolute=True) != stamp_of(second, absolute=True)


def test_changed_setting_changes_the_stamp(tmp_path):
    root = tmp_path / "misc"
    make_checkout(root)
    before = stamp_of(root, absolute=False)
    other = "build/lpm_top/orfs/results/asap7/lpm_top/base/3_3_place_gp.odb"
    (root / other).write_text("odb\n")
    assert stamp_of(root, absolute=False, setting_path=other) != before


def test_path_outside_the_root_is_kept(tmp_path):
    root = tmp_path / "misc"
    make_checkout(root)
    outside = tmp_path / "kit" / "cells.lef"
    outside.parent.mkdir(parents=True)
    outside.write_text("LEF\n")
    command = [sys.executable, str(STAMP), "stamp.sha", str(outside), "--show"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert str(outside) in result.stdout
