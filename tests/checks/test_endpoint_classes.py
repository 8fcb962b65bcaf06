"""Failing endpoints are sorted into the speed-grade plan's classes, and a row that does not parse stops the script."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flat" / "endpoint_classes.py"
sys.path.insert(0, str(SCRIPT.parent))

import endpoint_classes  # noqa: E402


def run(args):
    done = subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout, done.stderr


def test_classes_of_known_paths():
    cases = {
        ("ig_valid", "u_ingress.idle_count_q[1]$_SDFFE_PP0P_/D"): "DSP input to register",
        ("u_ingress.ig_ready_q$_SDFF_PP0_/QN", "ig_ready"): "register to DSP output",
        ("xi_valid", "u_xbar_rx.count_q[7]$_SDFFE_PP0P_/D"): "partition ports",
        ("u_seq.port_go_q[1]/QN", "u_band1/sq_go"): "partition ports",
        ("g_lane[0].u_lane.q_im_pair_q[1]$_DFF_P_/QN", "g_lane[0].u_lane.round_im_q[23]$_DFF_P_/D"): "lanes",
        ("u_readout.round_q[1]/QN", "u_readout.ds_a_q[15]/D"): "readout and phase generator",
        ("u_capture_ram.u_ram/rd_out[3]", "u_own_stream.word_q[3]/D"): "SRAM reads and writes",
        ("u_ctl.go_q/QN", "g_lane[0].u_bank.u_read_gate.u_icg/ENA"): "clock-gate enables",
        ("u_seq.port_round_q[5]/QN", "u_band1_scan_lockup/D"): "scan lockup latches and rst_n",
        ("u_xbar_tx.data_q[3]/QN", "u_xbar.g_dest[7].data_q[3]/D"): "crossbar and spine",
    }
    for (start, end), expected in cases.items():
        assert endpoint_classes.class_of(start, end) == expected, (start, end)


def test_flat_rows_across_levels(tmp_path):
    session = tmp_path / "func_ss.txt"
    session.write_text(
        "design\tlpm_top\n"
        "failing\tsetup\t-12.50\ttop\tu_band3\tu_readout.ro_addr_q[4]/QN\tu_band3/u_ro_port.addr_q[4]/D\n"
        "failing\tsetup\t-3.00\ttop\ttop\tu_readout.round_q[1]/QN\tu_readout.ds_a_q[15]/D\n"
        "failing\thold\t-1.00\ttop\ttop\tu_readout.round_q[1]/QN\tu_readout.ds_a_q[15]/D\n")
    code, out, _ = run(["--flat", str(session), "--label", "case"])
    assert code == 0
    assert "2 with slack under 0 ps" in out
    assert "partition ports                           1     -12.5" in out
    assert "readout and phase generator               1      -3.0" in out


def test_bad_slack_stops(tmp_path):
    table = tmp_path / "sta.tsv"
    table.write_text("slack\tmax\tsetup\t0\tfast\tu_a/D\tu_b/QN\n")
    code, _, err = run(["--tsv", str(table)])
    assert code != 0
    assert "does not parse" in err


def test_no_rows_stops(tmp_path):
    table = tmp_path / "sta.tsv"
    table.write_text("sdc\tcreate_clock\n")
    code, _, err = run(["--tsv", str(table)])
    assert code != 0
    assert "no setup rows" in err
