#!/usr/bin/env python3
"""SLVT share of the kit cells in a netlist or a DEF (names ending _SL), against the 28% cap. Prints one line; exit 1 on a miss."""

import argparse
import sys

import layout_files as files

LIMIT_PCT = 28.0


def cells_of(path):
    if str(path).endswith(".def"):
        return [component.cell for component in files.Def(path).components]
    modules = files.read_netlist(path)
    return files.flat_cells(modules, files.top_module(modules))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a structural Verilog netlist, or a DEF (.def)")
    parser.add_argument("--name", default="slvt_share_pct")
    args = parser.parse_args()

    try:
        cells = cells_of(args.design)
    except files.FormatError as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        return 1

    # Fill, decap and taps are not logic, so they count on neither side.
    logic = [cell for cell in cells if files.KIT_CELL.search(cell) and not files.PHYSICAL_ONLY.match(cell)]
    if not logic:
        print(f"slvt_share: {args.design} holds no kit cell", file=sys.stderr)
        return 1
    slvt = sum(cell.endswith("_SL") for cell in logic)
    share = 100.0 * slvt / len(logic)
    passed = share <= LIMIT_PCT
    print(files.line(args.name, f"{share:.1f}", f"{LIMIT_PCT:g}", passed))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
