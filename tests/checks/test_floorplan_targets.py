"""The floorplan and scan target check passes a small good partition and fails each bad one with its miss."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "checks" / "floorplan_targets.py"
CASES = ROOT / "tests" / "cases" / "floorplan"


def run(def_name, config="config.mk", *arguments):
    """(exit code, {figure name: (value, limit, verdict)}, stdout, stderr)."""
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / def_name), "--config", str(CASES / config),
               "--lef", str(CASES / "cells.lef"), *map(str, arguments)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    figures = {}
    for text in done.stdout.splitlines():
        words = text.split()
        if len(words) == 4 and words[3] in ("PASS", "FAIL"):
            figures[words[0]] = (words[1], words[2], words[3])
    return done.returncode, figures, done.stdout, done.stderr


def failing(figures):
    return sorted(name for name, (_, _, verdict) in figures.items() if verdict == "FAIL")


# good case

def test_good_case_passes():
    code, figures, _, _ = run("good.def")
    assert code == 0
    assert not failing(figures)
    assert figures["outline_utilization_pct"] == ("54", "54", "PASS")
    assert figures["band_placed_utilization_pct"] == ("48.6", "45.9..51.9", "PASS")
    # TAP_2 lies in the capture SRAM's halo; taps are allowed there.
    assert figures["keepout_halo_cells"] == ("0", "0", "PASS")
    assert figures["keepout_strip_cells"] == ("0", "0", "PASS")
    assert figures["signal_pins_on_north_edge"] == ("7", "7", "PASS")
    assert figures["clk_core_offset_um"] == ("0.000", "1", "PASS")
    assert figures["sram/u_capture_ram.u_ram/pin_side"] == ("east", "!west,south", "PASS")
    assert figures["sram/g_lane[1].u_bank.u_ram/pin_side"] == ("west", "!south,east", "PASS")
    assert figures["sram/u_partner_ram.u_ram/hold_strip_um"] == ("1.000", ">0", "PASS")
    assert figures["scan_chain_flops"] == ("3", "3", "PASS")
    assert figures["scan_enable_reached"] == ("4", "4", "PASS")
    assert figures["max_routing_layer"] == ("M6", "M1..M6", "PASS")
    assert figures["wire_top_layer"] == ("M6", "M6", "PASS")
    assert "# miss" not in run("good.def")[2]


# utilization

def test_dense_placement():
    code, figures, out, _ = run("util_dense.def")
    assert code == 1
    assert figures["band_placed_utilization_pct"] == ("60.5", "43.7..49.7", "FAIL")
    assert "ends at 67.8%" in out
    assert failing(figures) == ["band_placed_utilization_pct"]


def test_outline_sized_for_another_target():
    code, figures, out, _ = run("good.def", "config.mk", "--outline", CASES / "outline_60.json")
    assert code == 1
    assert figures["outline_utilization_pct"] == ("60", "54", "FAIL")
    assert "sized for 60%, not 54%" in out


def test_outline_missing():
    code, figures, out, _ = run("good.def", "config.mk", "--outline", CASES / "no_such_outline.json")
    assert code == 1
    assert figures["band_placed_utilization_pct"] == ("48.6", "unknown", "FAIL")
    assert "no growth allowance" in out


# keep-outs

def test_cells_in_strip_and_halo():
    code, figures, out, _ = run("keepout.def")
    assert code == 1
    assert figures["keepout_strip_cells"] == ("1", "0", "FAIL")
    assert figures["keepout_halo_cells"] == ("1", "0", "FAIL")
    assert "u_ctl.inv_2 (INVx1_ASAP7_75t_R) in the strip 9.000 1.000 10.000 7.000" in out
    assert "u_ctl.inv_0 (INVx1_ASAP7_75t_R) in the halo of g_lane[1].u_bank.u_ram" in out


def test_halo_not_set():
    code, figures, out, _ = run("good.def", "config_no_halo.mk")
    assert code == 1
    assert figures["keepout_halo_cells"] == ("unknown", "0", "FAIL")
    assert "no plain MACRO_ROWS_HALO_X" in out
    assert figures["sram/u_capture_ram.u_ram/hold_strip_um"][2] == "PASS"


# pins

def test_pin_on_east_edge():
    code, figures, out, _ = run("pin_east.def")
    assert code == 1
    assert figures["signal_pins_on_north_edge"] == ("6", "7", "FAIL")
    assert figures["pins_on_other_edges"] == ("1", "0", "FAIL")
    assert "scan_out on the east edge" in out


def test_clock_off_centre():
    code, figures, out, _ = run("clock_off_centre.def")
    assert code == 1
    assert figures["clk_core_offset_um"] == ("2.000", "1", "FAIL")
    assert "clk_core at x 13.000, the edge's centre at 15.000" in out
    assert failing(figures) == ["clk_core_offset_um"]


# SRAMs

def test_sram_rotated():
    code, figures, out, _ = run("sram_rotated.def")
    assert code == 1
    assert figures["sram/u_capture_ram.u_ram/orient"] == ("E", "N|S|FN|FS", "FAIL")
    assert "turned E, so its M4 pins cross their tracks" in out


def test_sram_pins_face_the_core_edge():
    code, figures, out, _ = run("sram_pins_outward.def")
    assert code == 1
    assert figures["sram/u_capture_ram.u_ram/pin_side"] == ("west", "!west,south", "FAIL")
    assert figures["sram/u_capture_ram.u_ram/pin_room_um"] == ("0.000", ">1", "FAIL")
    assert "pins face the core's west edge" in out


def test_sram_above_south_edge():
    code, figures, out, _ = run("sram_lifted.def")
    assert code == 1
    assert figures["sram/u_partner_ram.u_ram/south_gap_um"] == ("1.000", "0", "FAIL")
    assert "lower edge at y 2.000, the core's south edge at 1.000" in out


def test_srams_overlap():
    code, figures, out, _ = run("sram_overlap.def")
    assert code == 1
    assert figures["sram_overlaps"] == ("1", "0", "FAIL")
    assert "g_lane[0].u_bank.u_ram and u_partner_ram.u_ram overlap" in out


def test_sram_outside_core():
    code, figures, out, _ = run("sram_outside.def")
    assert code == 1
    assert figures["sram/g_lane[1].u_bank.u_ram/outside_core_um"] == ("1.000", "0", "FAIL")
    assert "reaches 1.000 um beyond the core" in out


def test_sram_missing():
    code, figures, out, _ = run("sram_missing.def")
    assert code == 1
    assert figures["sram_count/fakeregfile_128x64"] == ("1", "2", "FAIL")
    assert "1 instances of fakeregfile_128x64, not 2" in out


# scan

def test_chain_broken():
    code, figures, out, _ = run("chain_broken.def")
    assert code == 1
    assert figures["scan_chain_flops"] == ("1", "3", "FAIL")
    assert "the chain stops after u_ctl.busy_q: it reaches no SI and not scan_out" in out
    assert "u_ro.data_q_0 is not on the chain" in out


def test_chain_fork():
    code, figures, out, _ = run("chain_fork.def")
    assert code == 1
    assert figures["scan_chain_flops"] == ("1", "3", "FAIL")
    assert "the chain forks after u_ctl.busy_q to u_lane.sum_q_0, u_ro.data_q_0" in out


def test_plain_flop():
    code, figures, out, _ = run("plain_flop.def")
    assert code == 1
    assert figures["scan_plain_flops"] == ("1", "0", "FAIL")
    assert "u_ro.valid_q is not a scan flop" in out
    assert figures["scan_chain_flops"] == ("3", "3", "PASS")


def test_scan_enable_open_and_inverted():
    code, figures, out, _ = run("scan_enable_open.def")
    assert code == 1
    assert figures["scan_enable_reached"] == ("2", "4", "FAIL")
    assert "u_lane.sum_q_0/SE is not driven from scan_en" in out
    assert "u_lane.u_gate.u_icg/SE gets scan_en inverted" in out


def test_chain_ends_on_synchronizer():
    code, figures, out, _ = run("sync_end.def")
    assert code == 1
    assert figures["scan_chain_end_sync"] == ("1", "0", "FAIL")
    assert "the chain ends on u_regs.sync_meta_q, which matches *sync*meta*" in out
    assert figures["scan_chain_flops"] == ("3", "3", "PASS")


# routing layers

def test_signals_routed_on_m7():
    code, figures, out, _ = run("good.def", "config_m7.mk")
    assert code == 1
    assert figures["max_routing_layer"] == ("M7", "M1..M6", "FAIL")
    assert "config.mk sets MAX_ROUTING_LAYER = M7" in out
    assert failing(figures) == ["max_routing_layer"]


def test_routing_layers_not_set():
    code, figures, out, _ = run("good.def", "config_no_layers.mk")
    assert code == 1
    assert figures["max_routing_layer"] == ("unset", "M1..M6", "FAIL")
    assert figures["min_routing_layer"] == ("unset", "M1..M6", "FAIL")
    assert "sets no MAX_ROUTING_LAYER" in out


def test_pin_on_m7():
    code, figures, out, _ = run("pin_m7.def")
    assert code == 1
    assert figures["pin_top_layer"] == ("M7", "M6", "FAIL")
    assert "M7 used by ro_data[0]" in out


def test_supply_via_to_m7():
    code, figures, _, _ = run("wire_m7.def")
    assert code == 1
    assert figures["wire_top_layer"] == ("M7", "M6", "FAIL")
    assert failing(figures) == ["wire_top_layer"]


# inputs

def test_missing_def():
    code, figures, _, error = run("no_such.def")
    assert code == 1
    assert not figures
    assert "no_such.def" in error


def test_spare_flop_tied_off_stays_outside():
    code, figures, _, _ = run("spare_tied.def")
    assert code == 0
    assert figures["scan_chain_flops"] == ("3", "3", "PASS")
    assert figures["scan_enable_reached"] == ("4", "4", "PASS")
    assert figures["scan_spare_flops_outside"] == ("1", "1", "PASS")


def test_spare_flop_on_scan_enable():
    code, figures, out, _ = run("spare_scan_enable.def")
    assert code == 1
    assert figures["scan_spare_flops_outside"] == ("0", "1", "FAIL")
    assert "spare_c00_sdfhx1_0/SE is driven from scan_en" in out
    assert failing(figures) == ["scan_spare_flops_outside"]
