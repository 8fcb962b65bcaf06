#!/usr/bin/env python3
"""Cells per level: kit cells and SRAMs in the partition's and the top's synthesized netlists, against the planned sizes. Prints one line a figure; exit 1 on a miss."""

import argparse
import sys
from collections import Counter

import layout_files as files

PLANNED_BAND = 25000
PLANNED_TOP = 16000
BANDS = 8


def count(path, top, blocks):
    """(cells counted, Counter of instances left out) of one level."""
    modules = files.read_netlist(path)
    top = top or files.top_module(modules)
    counted = 0
    left_out = Counter()
    for cell in files.flat_cells(modules, top, blocks):
        if files.KIT_CELL.search(cell) or cell in files.SRAM_MACROS:
            counted += 1
        else:
            left_out[cell] += 1
    return counted, left_out


def figure(name, value, planned, tolerance):
    deviation = 100.0 * (value - planned) / planned
    passed = abs(deviation) <= tolerance
    print(files.line(name, value, planned, passed))
    print(files.line(f"{name}_deviation_pct", f"{deviation:+.1f}", f"{tolerance:g}", passed))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--band", required=True, help="synthesized netlist of lpm_band")
    parser.add_argument("--top", required=True, help="synthesized netlist of lpm_top")
    parser.add_argument("--band-module", default="lpm_band")
    parser.add_argument("--top-module", default="lpm_top")
    parser.add_argument("--planned-band", type=int, default=PLANNED_BAND)
    parser.add_argument("--planned-top", type=int, default=PLANNED_TOP)
    parser.add_argument("--tolerance", type=float, default=25.0, help="largest deviation from the plan, in percent")
    args = parser.parse_args()

    try:
        band, band_other = count(args.band, args.band_module, ())
        top, top_other = count(args.top, args.top_module, (args.band_module,))
    except files.FormatError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    blocks = top_other.pop(args.band_module, 0)
    for cell, number in sorted((band_other + top_other).items()):
        print(f"# not counted: {number} x {cell}")
    print(files.line("band_instances", blocks, BANDS, blocks == BANDS))
    results = [
        figure("band_cells", band, args.planned_band, args.tolerance),
        figure("top_cells", top, args.planned_top, args.tolerance),
        figure("all_levels_cells", BANDS * band + top, BANDS * args.planned_band + args.planned_top, args.tolerance),
        blocks == BANDS,
    ]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
