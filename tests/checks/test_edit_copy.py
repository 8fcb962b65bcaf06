"""The mutants' checked edit replaces one line that holds the expected text, and refuses anything else."""

import subprocess
import sys
from pathlib import Path

EDIT = Path(__file__).resolve().parents[2] / "tests" / "mutants" / "edit_copy.py"

SOURCE = "module m;\n  assign a = b;\n  assign c = d;\nendmodule\n"


def run_edit(tmp_path, line, old, new, source=SOURCE):
    rtl = tmp_path / "m.sv"
    rtl.write_text(source)
    out = tmp_path / "copy" / "m.sv"
    command = [sys.executable, str(EDIT), "--file", str(rtl), "--line", str(line), "--old", old,
               "--new", new, "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True), out


def test_one_line_replaced(tmp_path):
    result, out = run_edit(tmp_path, 2, "  assign a = b;", "  assign a = 1'b0;")
    assert result.returncode == 0
    assert out.read_text() == "module m;\n  assign a = 1'b0;\n  assign c = d;\nendmodule\n"


def test_other_text_on_the_line_refused(tmp_path):
    result, out = run_edit(tmp_path, 3, "  assign a = b;", "  assign a = 1'b0;")
    assert result.returncode == 1
    assert "holds" in result.stderr
    assert not out.exists()


def test_indentation_counts(tmp_path):
    result, _ = run_edit(tmp_path, 2, "assign a = b;", "assign a = 1'b0;")
    assert result.returncode == 1


def test_text_on_two_lines_refused(tmp_path):
    source = "module m;\n  assign a = b;\n  assign a = b;\nendmodule\n"
    result, _ = run_edit(tmp_path, 2, "  assign a = b;", "  assign a = 1'b0;", source)
    assert result.returncode == 1
    assert "lines [2, 3]" in result.stderr


def test_no_change_refused(tmp_path):
    result, _ = run_edit(tmp_path, 2, "  assign a = b;", "  assign a = b;")
    assert result.returncode == 1
