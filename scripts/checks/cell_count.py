#!/usr/bin/env python3
"""Cells per level against the plan's sizes, after synthesis and placed. Prints one line a figure; exit 1 on a miss.

After synthesis (N_LANES = 2): kit cells and SRAMs in the partition's and the top's synthesized netlists, against about
16,700 a partition, 20,100 at the top and 8 x 16,700 + 20,100 = 153,700 for both levels.

Placed: the partition's final DEF eight times plus the top's final DEF, against about 192,000 with 32 SRAMs. A placed
count holds the standard cells (logic, tree and repair buffers, tie cells) and the SRAMs, as the plan's figure does.
Well taps and end cells (TAPCELL*) are printed but left out, and so are fill and decap (the kit's FILLER* and DECAP*
cells, LEF class CORE SPACER).
The top's partition instances are counted through the partition's DEF, not as cells of the top.
"""

import argparse
import re
import sys
from collections import Counter

import layout_files as files

PLANNED_BAND = 16700
PLANNED_TOP = 20100
PLANNED_PLACED = 192000
BANDS = 8
TOLERANCE_PCT = 25.0

BAND_DEF = "build/lpm_band/final/lpm_band.def"
TOP_DEF = "build/lpm_top/final/lpm_top.def"

# Fill and decap: the kit's CORE SPACER cells
SPACER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def count(path, top, blocks):
    """(cells counted, Counter of instances left out) of one synthesized level."""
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


def count_placed(path, block):
    """Counter of one placed level: cells, taps, srams, spacers, blocks, and the masters left out."""
    kinds = Counter()
    left_out = Counter()
    for component in files.Def(path).components:
        cell = component.cell
        if cell == block:
            kinds["blocks"] += 1
        elif cell in files.SRAM_MACROS:
            kinds["srams"] += 1
        elif not files.KIT_CELL.search(cell):
            left_out[cell] += 1
        elif SPACER.match(cell):
            kinds["spacers"] += 1
        elif TAP.match(cell):
            kinds["taps"] += 1
        else:
            kinds["cells"] += 1
        if cell != block and component.status == "UNPLACED":
            raise files.FormatError(f"{path}: {component.name} is not placed")
    return kinds, left_out


def placed_total(kinds):
    return kinds["cells"] + kinds["srams"]


def describe(level, kinds):
    return (f"# placed {level}: {kinds['cells']} standard cells, {kinds['srams']} SRAMs; "
            f"{kinds['taps']} taps and {kinds['spacers']} fill and decap not counted")


def figure(name, value, planned, tolerance):
    deviation = 100.0 * (value - planned) / planned
    passed = abs(deviation) <= tolerance
    print(files.line(name, value, planned, passed))
    print(files.line(f"{name}_deviation_pct", f"{deviation:+.1f}", f"{tolerance:g}", passed))
    return passed


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--band", required=True, help="synthesized netlist of lpm_band")
    parser.add_argument("--top", required=True, help="synthesized netlist of lpm_top")
    parser.add_argument("--band-def", default=BAND_DEF, help=f"final DEF of lpm_band (default {BAND_DEF})")
    parser.add_argument("--top-def", default=TOP_DEF, help=f"final DEF of lpm_top (default {TOP_DEF})")
    parser.add_argument("--band-module", default="lpm_band")
    parser.add_argument("--top-module", default="lpm_top")
    parser.add_argument("--planned-band", type=int, default=PLANNED_BAND)
    parser.add_argument("--planned-top", type=int, default=PLANNED_TOP)
    parser.add_argument("--planned-placed", type=int, default=PLANNED_PLACED, help="placed cells of both levels")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="largest deviation from the plan, in percent")
    return parser.parse_args()


def main():
    args = parse_arguments()
    try:
        band, band_other = count(args.band, args.band_module, ())
        top, top_other = count(args.top, args.top_module, (args.band_module,))
        band_placed, band_placed_other = count_placed(args.band_def, args.band_module)
        top_placed, top_placed_other = count_placed(args.top_def, args.band_module)
    except files.FormatError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    blocks = top_other.pop(args.band_module, 0)
    for cell, number in sorted((band_other + top_other).items()):
        print(f"# not counted: {number} x {cell}")
    for cell, number in sorted((band_placed_other + top_placed_other).items()):
        print(f"# not counted, placed: {number} x {cell}")
    print(describe("partition", band_placed))
    print(describe("top", top_placed))

    placed_blocks = top_placed["blocks"]
    print(files.line("band_instances", blocks, BANDS, blocks == BANDS))
    print(files.line("placed_band_instances", placed_blocks, BANDS, placed_blocks == BANDS))
    placed = BANDS * placed_total(band_placed) + placed_total(top_placed)
    results = [
        figure("band_cells", band, args.planned_band, args.tolerance),
        figure("top_cells", top, args.planned_top, args.tolerance),
        figure("all_levels_cells", BANDS * band + top, BANDS * args.planned_band + args.planned_top, args.tolerance),
        figure("all_levels_placed_cells", placed, args.planned_placed, args.tolerance),
        blocks == BANDS,
        placed_blocks == BANDS,
    ]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
