"""The own reports pass on a good case and fail on a bad one."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "checks"
CASES = ROOT / "tests" / "cases"
LEF = str(CASES / "cells.lef")


def run(script, *arguments):
    """(exit code, {figure name: (value, verdict)}, stderr)."""
    done = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)
    figures = {}
    for text in done.stdout.splitlines():
        words = text.split()
        if len(words) == 4 and words[3] in ("PASS", "FAIL"):
            figures[words[0]] = (words[1], words[3])
    return done.returncode, figures, done.stderr


# cells per level

BAND_DEF = CASES / "band_placed_good.def"
TOP_DEF = CASES / "top_placed_good.def"
SMALL_PLAN = ("--planned-band", 10, "--planned-top", 4, "--planned-placed", 73)


def count_cells(band, top, band_def=BAND_DEF, top_def=TOP_DEF, plan=SMALL_PLAN):
    return run("cell_count.py", "--band", band, "--top", top, "--band-def", band_def, "--top-def", top_def, *plan)


def test_cell_count_good():
    code, figures, _ = count_cells(CASES / "band_synth_good.v", CASES / "top_synth_good.v")
    assert code == 0
    assert figures["band_cells"] == ("10", "PASS")
    assert figures["top_cells"] == ("4", "PASS")
    assert figures["all_levels_cells"] == ("84", "PASS")
    assert figures["band_instances"] == ("8", "PASS")
    assert figures["placed_band_instances"] == ("8", "PASS")
    # 8 standard cells and 1 SRAM a partition (2 taps, fill and decap out), 1 cell at the top
    assert figures["all_levels_placed_cells"] == ("73", "PASS")
    assert figures["all_levels_placed_cells_deviation_pct"] == ("+0.0", "PASS")


def test_cell_count_plan_by_default():
    done = subprocess.run([sys.executable, str(SCRIPTS / "cell_count.py"), "--band", str(CASES / "band_synth_good.v"),
                           "--top", str(CASES / "top_synth_good.v"), "--band-def", str(BAND_DEF),
                           "--top-def", str(TOP_DEF)], capture_output=True, text=True, timeout=60)
    limits = {words[0]: words[2] for words in map(str.split, done.stdout.splitlines()) if len(words) == 4}
    assert done.returncode == 1
    assert limits["band_cells"] == "16700"
    assert limits["top_cells"] == "20100"
    assert limits["all_levels_cells"] == "153700"
    assert limits["all_levels_placed_cells"] == "192000"
    assert limits["band_cells_deviation_pct"] == "25"


def test_cell_count_bloated_partition():
    code, figures, _ = count_cells(CASES / "band_synth_bloated.v", CASES / "top_synth_good.v")
    assert code == 1
    assert figures["band_cells"] == ("16", "FAIL")
    assert figures["band_cells_deviation_pct"] == ("+60.0", "FAIL")
    assert figures["top_cells"] == ("4", "PASS")
    assert figures["all_levels_placed_cells"] == ("73", "PASS")


def test_cell_count_bloated_placed_partition():
    # three hold buffers more in each partition: 8 x 12 + 1 = 97, 33% over 73
    code, figures, _ = count_cells(CASES / "band_synth_good.v", CASES / "top_synth_good.v",
                                   band_def=CASES / "band_placed_hold_heavy.def")
    assert code == 1
    assert figures["band_cells"] == ("10", "PASS")
    assert figures["all_levels_placed_cells"] == ("97", "FAIL")
    assert figures["all_levels_placed_cells_deviation_pct"] == ("+32.9", "FAIL")


def test_cell_count_missing_partition():
    code, figures, _ = count_cells(CASES / "band_synth_good.v", CASES / "top_synth_seven_bands.v")
    assert code == 1
    assert figures["band_instances"] == ("7", "FAIL")


def test_cell_count_missing_placed_partition():
    code, figures, _ = count_cells(CASES / "band_synth_good.v", CASES / "top_synth_good.v",
                                   top_def=CASES / "top_placed_seven_bands.def")
    assert code == 1
    assert figures["placed_band_instances"] == ("7", "FAIL")


def test_cell_count_missing_file():
    code, figures, error = count_cells(CASES / "no_such_netlist.v", CASES / "top_synth_good.v")
    assert code == 1
    assert not figures
    assert "no_such_netlist.v" in error


def test_cell_count_missing_def():
    code, figures, error = count_cells(CASES / "band_synth_good.v", CASES / "top_synth_good.v",
                                       top_def=CASES / "no_such_layout.def")
    assert code == 1
    assert not figures
    assert "no_such_layout.def" in error


def test_cell_count_unplaced_cell():
    code, figures, error = count_cells(CASES / "band_synth_good.v", CASES / "top_synth_good.v",
                                       band_def=CASES / "band_placed_unplaced.def")
    assert code == 1
    assert not figures
    assert "hold12 is not placed" in error


# SLVT share

def test_slvt_share_good_netlist():
    code, figures, _ = run("slvt_share.py", CASES / "band_synth_good.v")
    assert code == 0
    assert figures["slvt_share_pct"] == ("25.0", "PASS")


def test_slvt_share_good_def():
    code, figures, _ = run("slvt_share.py", CASES / "band_placed_good.def")
    assert code == 0
    assert figures["slvt_share_pct"] == ("25.0", "PASS")


def test_slvt_share_heavy():
    code, figures, _ = run("slvt_share.py", CASES / "band_synth_slvt_heavy.v")
    assert code == 1
    assert figures["slvt_share_pct"] == ("50.0", "FAIL")


# partition utilization

def test_utilization_good():
    code, figures, _ = run("utilization.py", CASES / "band_placed_good.def", "--lef", LEF)
    assert code == 0
    assert figures["band_utilization_pct"] == ("54.0", "PASS")


def test_utilization_sparse():
    code, figures, _ = run("utilization.py", CASES / "band_placed_sparse.def", "--lef", LEF)
    assert code == 1
    assert figures["band_utilization_pct"] == ("24.0", "FAIL")


def test_utilization_dense():
    code, figures, _ = run("utilization.py", CASES / "band_placed_hold_heavy.def", "--lef", LEF)
    assert code == 1
    assert figures["band_utilization_pct"] == ("60.0", "FAIL")


def test_utilization_without_rows():
    code, figures, error = run("utilization.py", CASES / "band_placed_no_rows.def", "--lef", LEF)
    assert code == 1
    assert not figures
    assert "no ROW" in error


# channels

def test_channels_good():
    code, figures, _ = run("channels.py", CASES / "top_placed_good.def", "--lef", LEF)
    assert code == 0
    assert figures["channel_width_um"] == ("12.00", "PASS")
    assert len([name for name in figures if name.startswith("channel/")]) == 6


def test_channels_wide():
    code, figures, _ = run("channels.py", CASES / "top_placed_wide_channel.def", "--lef", LEF)
    assert code == 1
    assert figures["channel/u_band1/u_band2_um"] == ("15.50", "FAIL")
    assert figures["channel_width_um"] == ("15.50", "FAIL")


def test_channels_overlap():
    code, figures, _ = run("channels.py", CASES / "top_placed_overlap.def", "--lef", LEF)
    assert code == 1
    assert figures["channel/u_band5/u_band6_um"] == ("-2.00", "FAIL")


def test_channels_no_partitions():
    code, figures, error = run("channels.py", CASES / "band_placed_good.def", "--lef", LEF)
    assert code == 1
    assert not figures
    assert "0 placed instances" in error


# hold buffers

def test_hold_buffers_good():
    code, figures, _ = run("hold_buffers.py", CASES / "band_placed_good.def", "--lef", LEF)
    assert code == 0
    assert figures["hold_buffer_area_pct"] == ("9.09", "PASS")


def test_hold_buffers_heavy():
    code, figures, _ = run("hold_buffers.py", CASES / "band_placed_hold_heavy.def", "--lef", LEF)
    assert code == 1
    assert figures["hold_buffer_area_pct"] == ("28.57", "FAIL")


def test_hold_buffers_unknown_cell():
    code, figures, error = run("hold_buffers.py", CASES / "band_placed_good.def", "--lef", CASES / "no_such.lef")
    assert code == 1
    assert not figures
