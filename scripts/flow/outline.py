#!/usr/bin/env python3
"""Size a partition's outline from its synthesized netlist and write it as a make include.

The core holds the standard cells after scan and after the estimated growth of
the clock tree and repair, plus the macros, at the target utilization. The
partition is nearly square: with four partitions a row, 12 um channels and a
40 um spine, a 2:1 die needs the partition's width to exceed its height by
about 11 um (4 w + 36 = 2 (2 h + 40)).
"""

import argparse
import json
import math
import pathlib
import sys

import cell_mix


def scan_growth(masters, sizes, plain_prefix, scan_prefix):
    """Area that swapping each plain flop for its scan twin adds."""
    growth = 0.0
    for master, count in masters.items():
        if not master.startswith(plain_prefix):
            continue
        twin = master.replace(plain_prefix, scan_prefix, 1)
        if twin not in sizes:
            raise SystemExit(f"outline: no scan twin {twin} for {master}")
        plain_width, height = sizes[master]
        twin_width, _ = sizes[twin]
        growth += (twin_width - plain_width) * height * count
    return growth


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def phase_up(value, pitch, phase):
    """Smallest value at least as large whose remainder modulo pitch is phase."""
    steps = math.ceil(round((value - phase) / pitch, 6))
    return round(steps * pitch + phase, 6)


def fit_die(width, height, margin, row_height, max_die_area):
    """The core height, less whole rows until the die's area is at most max_die_area (0: no bound)."""
    if max_die_area <= 0.0:
        return height
    while (width + 2 * margin) * (height + 2 * margin) > max_die_area:
        height = round(height - row_height, 4)
        if height <= 0.0:
            raise ValueError(f"no core height fits a die of {max_die_area} um2")
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--growth", type=float, required=True,
                        help="share added to the scan netlist's cell area for tree and repair")
    parser.add_argument("--width-over-height", type=float, required=True,
                        help="core width minus core height, in um")
    parser.add_argument("--min-core-width", type=float, default=0.0)
    parser.add_argument("--margin", type=float, required=True, help="die to core, in um")
    parser.add_argument("--strap-pitch", type=float, default=0.0,
                        help="pitch of the core's vertical straps, in um")
    parser.add_argument("--width-phase", type=float, default=0.0,
                        help="core width modulo the strap pitch, in um")
    parser.add_argument("--max-die-area", type=float, default=0.0,
                        help="largest die, in um2: the core loses rows until the die fits, and utilization rises")
    parser.add_argument("--site-width", type=float, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--plain-flop", default="DFFHQN")
    parser.add_argument("--scan-flop", default="SDFH")
    parser.add_argument("--out", required=True, help="make include to write")
    parser.add_argument("--json", required=True, help="figures behind the outline")
    args = parser.parse_args()

    sizes = cell_mix.lef_sizes(args.lef)
    masters = cell_mix.netlist_masters(args.netlist)
    mix = cell_mix.summarize(masters, sizes)
    if mix["missing_sizes"]:
        print("outline: no LEF size for " + " ".join(mix["missing_sizes"]), file=sys.stderr)
        return 1

    synth_area = mix["std_cell_area_um2"]
    scan_area = scan_growth(masters, sizes, args.plain_flop, args.scan_flop)
    placed_area = (synth_area + scan_area) * (1.0 + args.growth)
    core_area = (placed_area + mix["macro_area_um2"]) / args.utilization

    # w - h = d and w h = A
    difference = args.width_over_height
    width = (difference + math.sqrt(difference * difference + 4.0 * core_area)) / 2.0
    width = max(width, args.min_core_width)
    height = core_area / width
    width = snap_up(width, args.site_width)
    if args.strap_pitch > 0.0:
        width = phase_up(width, args.strap_pitch, args.width_phase)
    height = snap_up(core_area / width, args.row_height)

    margin = args.margin
    height = fit_die(width, height, margin, args.row_height, args.max_die_area)
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    figures = {
        "synth_cells": mix["cells"],
        "synth_std_cell_area_um2": round(synth_area, 2),
        "scan_swap_area_um2": round(scan_area, 2),
        "growth_share": args.growth,
        "planned_std_cell_area_um2": round(placed_area, 2),
        "macro_area_um2": mix["macro_area_um2"],
        "utilization": args.utilization,
        "planned_utilization": round((placed_area + mix["macro_area_um2"]) / (width * height), 4),
        "core_um": [round(value, 4) for value in core],
        "die_um": [round(value, 4) for value in die],
        "core_area_um2": round(width * height, 2),
    }

    lines = [
        f"# generated by scripts/flow/outline.py from {args.netlist}",
        "export DIE_AREA = " + " ".join(f"{value:.4f}" for value in die),
        "export CORE_AREA = " + " ".join(f"{value:.4f}" for value in core),
    ]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
