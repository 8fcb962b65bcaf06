"""The flat timing and SRAM clock gate reports pass on good sessions and fail on negative, missing or unparsed slack."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLAT = ROOT / "scripts" / "flat"
GATE = ROOT / "scripts" / "checks" / "pending_gate.py"
CASES = ROOT / "tests" / "cases" / "flat"
ENABLES = " ".join([
    "u_capture_ram.u_gate.u_icg/ENA", "u_partner_ram.u_gate.u_icg/ENA",
    "g_lane[0].u_bank.u_write_gate.u_icg/ENA", "g_lane[0].u_bank.u_read_gate.u_icg/ENA",
    "g_lane[1].u_bank.u_write_gate.u_icg/ENA", "g_lane[1].u_bank.u_read_gate.u_icg/ENA",
])


def figures_of(text):
    """{figure name: (value, verdict)} of a report's output."""
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[3] in ("PASS", "FAIL"):
            figures[words[0]] = (words[1], words[3])
    return figures


def run(command):
    return subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=60)


def timing(tmp_path, *sessions):
    """(exit code, figures, stderr) of the flat timing report on session files of the cases."""
    command = [sys.executable, FLAT / "timing_report.py", *[CASES / name for name in sessions],
               "--out", tmp_path / "flat_timing.txt"]
    done = run(command)
    return done.returncode, figures_of(done.stdout), done.stderr


def gates(tmp_path, ss, ff, enables=ENABLES):
    """(exit code, figures, stderr) of the SRAM clock gate report on through-slack files of the cases."""
    command = [sys.executable, FLAT / "sram_gate_report.py", "--ss", CASES / ss, "--ff", CASES / ff,
               "--enables", enables, "--out", tmp_path / "sram_gates.txt"]
    done = run(command)
    return done.returncode, figures_of(done.stdout), done.stderr


def gated(tmp_path, pending_rows, report):
    """The pending gate around a report command, with a pending list of its own."""
    pending = tmp_path / "pending"
    pending.write_text("".join(row + "\n" for row in pending_rows))
    return run([sys.executable, GATE, "--pending", pending, "--", sys.executable, *report])


# flat timing

def test_timing_good(tmp_path):
    code, figures, _ = timing(tmp_path, "session_func_ss_good.txt", "session_func_ff_good.txt")
    assert code == 0
    assert figures["flat_setup_slack_ps"] == ("35.05", "PASS")
    assert figures["flat_hold_slack_ps"] == ("8.93", "PASS")
    assert figures["flat_hold_slack_ps_func_ff"] == ("8.93", "PASS")
    assert all(verdict == "PASS" for _, verdict in figures.values())
    assert (tmp_path / "flat_timing.txt").read_text().rstrip().endswith("flat_hold_slack_ps_func_ff 8.93 0 PASS")


def test_timing_negative_slack_fails(tmp_path):
    code, figures, _ = timing(tmp_path, "session_func_ss_negative.txt", "session_func_ff_good.txt")
    assert code == 1
    assert figures["flat_setup_slack_ps"] == ("-39.60", "FAIL")
    assert figures["flat_hold_slack_ps"] == ("-3.10", "FAIL")
    assert figures["flat_setup_slack_ps_func_ss"] == ("-39.60", "FAIL")
    assert figures["flat_hold_slack_ps_func_ff"] == ("8.93", "PASS")


def test_timing_unconstrained_fails(tmp_path):
    code, figures, _ = timing(tmp_path, "session_func_ss_unconstrained.txt")
    assert code == 1
    assert figures["flat_setup_slack_ps"] == ("none", "FAIL")
    assert figures["flat_setup_slack_ps_func_ss"] == ("none", "FAIL")
    assert figures["flat_hold_slack_ps"] == ("28.03", "PASS")


def test_timing_missing_figure_fails(tmp_path):
    code, figures, error = timing(tmp_path, "session_func_ss_no_hold.txt")
    assert code == 1
    assert not figures
    assert "lacks hold_wns_ps" in error


def test_timing_unparsed_slack_fails(tmp_path):
    code, figures, error = timing(tmp_path, "session_func_ss_unparsed.txt")
    assert code == 1
    assert not figures
    assert "setup_wns_ps '35.05ps' does not parse" in error


def test_timing_missing_session_fails(tmp_path):
    code, figures, error = timing(tmp_path, "session_func_ss_good.txt", "no_such_session.txt")
    assert code == 1
    assert not figures
    assert "no_such_session.txt is missing" in error


def test_timing_gate_fails_unlisted_miss(tmp_path):
    report = [FLAT / "timing_report.py", CASES / "session_func_ss_negative.txt", "--out", tmp_path / "out.txt"]
    done = gated(tmp_path, ["flat_top_offset_ps  another miss"], report)
    assert done.returncode == 1
    assert "pending_gate: flat_setup_slack_ps missed, NOT PENDING" in done.stdout


def test_timing_gate_passes_listed_misses(tmp_path):
    report = [FLAT / "timing_report.py", CASES / "session_func_ss_negative.txt", "--out", tmp_path / "out.txt"]
    rows = [f"{name}  listed" for name in ("flat_setup_slack_ps", "flat_hold_slack_ps",
                                           "flat_setup_slack_ps_func_ss", "flat_hold_slack_ps_func_ss")]
    done = gated(tmp_path, rows, report)
    assert done.returncode == 0
    assert "pending_gate: flat_setup_slack_ps missed, pending" in done.stdout


def test_timing_gate_fails_missing_session(tmp_path):
    report = [FLAT / "timing_report.py", CASES / "no_such_session.txt", "--out", tmp_path / "out.txt"]
    done = gated(tmp_path, [], report)
    assert done.returncode == 1
    assert "pending_gate: the report printed no figure" in done.stdout


# SRAM clock gates' enables

def test_gates_good(tmp_path):
    code, figures, _ = gates(tmp_path, "sram_gates_ss_good.txt", "sram_gates_ff_good.txt")
    assert code == 0
    assert figures == {
        "sram_gate_setup_slack_ps_ss": ("270.1", "PASS"),
        "sram_gate_hold_slack_ps_ss": ("197.4", "PASS"),
        "sram_gate_setup_slack_ps_ff": ("522.1", "PASS"),
        "sram_gate_hold_slack_ps_ff": ("98.3", "PASS"),
    }
    report = (tmp_path / "sram_gates.txt").read_text()
    assert "u_partner_ram.u_gate.u_icg/ENA" in report
    assert "     270.1     222.2     522.1     113.0" in report


def test_gates_setup_negative_fails(tmp_path):
    code, figures, _ = gates(tmp_path, "sram_gates_ss_setup_negative.txt", "sram_gates_ff_good.txt")
    assert code == 1
    assert figures["sram_gate_setup_slack_ps_ss"] == ("-12.4", "FAIL")
    assert figures["sram_gate_hold_slack_ps_ff"] == ("98.3", "PASS")


def test_gates_hold_negative_fails(tmp_path):
    code, figures, _ = gates(tmp_path, "sram_gates_ss_good.txt", "sram_gates_ff_hold_negative.txt")
    assert code == 1
    assert figures["sram_gate_hold_slack_ps_ff"] == ("-2.5", "FAIL")
    assert figures["sram_gate_setup_slack_ps_ss"] == ("270.1", "PASS")


def test_gates_unparsed_line_fails(tmp_path):
    code, figures, error = gates(tmp_path, "sram_gates_ss_unparsed.txt", "sram_gates_ff_good.txt")
    assert code == 1
    assert not figures
    assert "sram_gates_ss_unparsed.txt:8: does not parse" in error


def test_gates_missing_line_fails(tmp_path):
    code, figures, error = gates(tmp_path, "sram_gates_ss_incomplete.txt", "sram_gates_ff_good.txt")
    assert code == 1
    assert not figures
    assert "lacks hold of g_lane[1].u_bank.u_read_gate.u_icg/ENA" in error


def test_gates_missing_file_fails(tmp_path):
    code, figures, error = gates(tmp_path, "sram_gates_ss_good.txt", "no_such_gates.txt")
    assert code == 1
    assert not figures
    assert "no_such_gates.txt is missing" in error


def test_gates_corner_swapped_fails(tmp_path):
    code, figures, error = gates(tmp_path, "sram_gates_ff_good.txt", "sram_gates_ss_good.txt")
    assert code == 1
    assert not figures
    assert "is not '# func at SS (...)'" in error


def test_gates_enable_not_timed_fails(tmp_path):
    code, figures, error = gates(tmp_path, "sram_gates_ss_good.txt", "sram_gates_ff_good.txt",
                                 enables=ENABLES + " g_lane[2].u_bank.u_read_gate.u_icg/ENA")
    assert code == 1
    assert not figures
    assert "lacks setup of g_lane[2].u_bank.u_read_gate.u_icg/ENA" in error


def test_gates_gate_fails_unlisted_miss(tmp_path):
    report = [FLAT / "sram_gate_report.py", "--ss", CASES / "sram_gates_ss_setup_negative.txt",
              "--ff", CASES / "sram_gates_ff_good.txt", "--enables", ENABLES, "--out", tmp_path / "out.txt"]
    done = gated(tmp_path, [], report)
    assert done.returncode == 1
    assert "pending_gate: sram_gate_setup_slack_ps_ss missed, NOT PENDING" in done.stdout


def test_gates_gate_fails_unparsed_line(tmp_path):
    report = [FLAT / "sram_gate_report.py", "--ss", CASES / "sram_gates_ss_unparsed.txt",
              "--ff", CASES / "sram_gates_ff_good.txt", "--enables", ENABLES, "--out", tmp_path / "out.txt"]
    done = gated(tmp_path, [], report)
    assert done.returncode == 1
    assert "pending_gate: the report printed no figure" in done.stdout
