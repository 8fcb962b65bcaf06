"""The spare-cell report passes a level with complete, tied clusters in reach of every cell, and fails each kind of miss."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "checks" / "spare_cells.py"

# name: (inputs, outputs)
CELLS = {
    "SDFHx1": (["CLK", "D", "SE", "SI"], ["QN"]),
    "NAND2x1": (["A", "B"], ["Y"]),
    "NOR2x1": (["A", "B"], ["Y"]),
    "INVx1": (["A"], ["Y"]),
    "BUFx2": (["A"], ["Y"]),
    "AO22x1": (["A1", "A2", "B1", "B2"], ["Y"]),
    "AOI21x1": (["A1", "A2", "B"], ["Y"]),
    "OAI21x1": (["A1", "A2", "B"], ["Y"]),
    "XOR2x1": (["A", "B"], ["Y"]),
    "TIELOx1": ([], ["L"]),
}
CLUSTER = [("sdfhx1", "SDFHx1"), ("nand2x1", "NAND2x1"), ("nor2x1", "NOR2x1"), ("invx1", "INVx1"),
           ("invx1", "INVx1"), ("bufx2", "BUFx2"), ("ao22x1", "AO22x1"), ("aoi21x1", "AOI21x1"),
           ("oai21x1", "OAI21x1"), ("xor2x1", "XOR2x1")]


def write_lef(path):
    lines = ["VERSION 5.8 ;", "SITE core_site", "  SIZE 0.5 BY 1.0 ;", "END core_site"]
    for name, (inputs, outputs) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", "  SIZE 1.0 BY 1.0 ;"]
        for pin in inputs:
            lines += [f"  PIN {pin}", "    DIRECTION INPUT ;", f"  END {pin}"]
        for pin in outputs:
            lines += [f"  PIN {pin}", "    DIRECTION OUTPUT ;", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {name}"]
    path.write_text("\n".join(lines) + "\n")


def cluster_parts(index, x, y, drop=(), untie=(), drive=()):
    """(components, nets) of one cluster at (x, y) um."""
    prefix = f"spare_c{index:02d}"
    components = [f"- {prefix}_tielo_0 TIELOx1 + FIXED ( {x * 1000} {y * 1000} ) N"]
    tied = []
    nets = []
    for number, (kind, cell) in enumerate(CLUSTER):
        if kind in drop:
            continue
        name = f"{prefix}_{kind}_{number}"
        components.append(f"- {name} {cell} + FIXED ( {(x + number % 4) * 1000} {(y + number // 4) * 1000} ) N")
        for pin in CELLS[cell][0]:
            if (kind, pin) not in untie:
                tied.append(f"( {name} {pin} )")
        if kind in drive:
            nets.append(f"- driven_{name} ( {name} {CELLS[cell][1][0]} ) ( logic_0 A )")
    nets.append(f"- {prefix}_tielo_net_0 ( {prefix}_tielo_0 L ) {' '.join(tied)}")
    return components, nets


def write_def(path, clusters, logic, with_nets=True):
    """clusters: [(x, y, options)], logic: [(x, y)] of plain cells."""
    components = []
    nets = []
    for index, (x, y, options) in enumerate(clusters):
        parts, wires = cluster_parts(index, x, y, **options)
        components += parts
        nets += wires
    for number, (x, y) in enumerate(logic):
        components.append(f"- logic_{number} INVx1 + PLACED ( {x * 1000} {y * 1000} ) N")
    lines = ["VERSION 5.8 ;", "DESIGN lpm_band ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 200000 ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    {text} ;" for text in components]
    lines.append("END COMPONENTS")
    if with_nets:
        lines.append(f"NETS {len(nets)} ;")
        lines += [f"    {text} ;" for text in nets]
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, clusters, logic, change=None, **options):
    lef = tmp_path / "cells.lef"
    design = tmp_path / "level.def"
    write_lef(lef)
    write_def(design, clusters, logic, **options)
    command = [sys.executable, str(SCRIPT), str(design), "--lef", str(lef), "--level", "band"]
    if change is not None:
        description = tmp_path / "change.tcl"
        description.write_text(change)
        command += ["--change", str(description)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    figures = {}
    for text in done.stdout.splitlines():
        words = text.split()
        if len(words) == 4:
            figures[words[0]] = (words[1], words[3])
    return done.returncode, figures


# 2 clusters of 10 spares and 11 ties+spares in all; 400 logic cells within
# 37 um of one of them: 20 spares of 422 placed cells is 4.7%
GOOD_CLUSTERS = [(25, 20, {}), (75, 20, {})]
GOOD_LOGIC = [(x, y) for x in range(0, 100, 5) for y in range(10, 30)]


def test_good_level(tmp_path):
    code, figures = run(tmp_path, GOOD_CLUSTERS, GOOD_LOGIC)
    assert code == 0
    assert figures["band_spare_clusters"] == ("2", "PASS")
    assert figures["band_spare_share_pct"] == ("4.74", "PASS")
    assert figures["band_spare_clusters_incomplete"] == ("0", "PASS")
    assert figures["band_spare_pins_miswired"] == ("0", "PASS")
    assert figures["band_spare_reach_um"][1] == "PASS"


def test_cell_out_of_reach(tmp_path):
    code, figures = run(tmp_path, GOOD_CLUSTERS, GOOD_LOGIC + [(150, 60)])
    assert code == 1
    assert figures["band_spare_reach_um"][1] == "FAIL"
    assert float(figures["band_spare_reach_um"][0]) > 40


def test_too_few_spares(tmp_path):
    many = [(x, y) for x in range(0, 100) for y in range(10, 30)]
    code, figures = run(tmp_path, GOOD_CLUSTERS, many)
    assert code == 1
    assert figures["band_spare_share_pct"][1] == "FAIL"


def test_cluster_without_xor(tmp_path):
    code, figures = run(tmp_path, [(25, 20, {"drop": ("xor2x1",)}), (75, 20, {})], GOOD_LOGIC)
    assert code == 1
    assert figures["band_spare_clusters_incomplete"] == ("1", "FAIL")


def test_untied_input_and_driving_output(tmp_path):
    clusters = [(25, 20, {"untie": (("nand2x1", "B"),)}), (75, 20, {"drive": ("bufx2",)})]
    code, figures = run(tmp_path, clusters, GOOD_LOGIC)
    assert code == 1
    assert figures["band_spare_pins_miswired"] == ("2", "FAIL")


def test_no_nets_section_fails(tmp_path):
    code, figures = run(tmp_path, GOOD_CLUSTERS, GOOD_LOGIC, with_nets=False)
    assert code == 1
    assert figures == {}


# A change that wires the NAND2 of cluster 0 (input B off its tie, output driving)
USED_CLUSTERS = [(25, 20, {"untie": (("nand2x1", "B"),), "drive": ("nand2x1",)}), (75, 20, {})]


def test_change_names_the_wired_spare(tmp_path):
    change = "eco_connect spare_c00_nand2x1_1 B some_net\neco_connect spare_c00_nand2x1_1 Y other_net\n"
    code, figures = run(tmp_path, USED_CLUSTERS, GOOD_LOGIC, change=change)
    assert code == 0
    assert figures["band_spare_pins_miswired"] == ("0", "PASS")
    assert figures["band_spares_in_use"] == ("1", "PASS")
    assert figures["band_spare_clusters_incomplete"] == ("0", "PASS")


def test_wired_spare_missing_from_the_change(tmp_path):
    code, figures = run(tmp_path, USED_CLUSTERS, GOOD_LOGIC, change="eco_metal_only 1\n")
    assert code == 1
    assert figures["band_spare_pins_miswired"] == ("2", "FAIL")


def test_change_names_a_spare_left_tied(tmp_path):
    change = "eco_connect spare_c01_nor2x1_2 A some_net\n"
    code, figures = run(tmp_path, GOOD_CLUSTERS, GOOD_LOGIC, change=change)
    assert code == 1
    assert figures["band_spare_pins_miswired"] == ("1", "FAIL")
