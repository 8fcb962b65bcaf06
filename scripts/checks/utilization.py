#!/usr/bin/env python3
"""Partition utilization from a placed DEF and its LEFs: standard cells (taps, tree and repair buffers and spare cells in; fill and decap out) plus SRAMs over the core area, and the same without the spare cells. Prints one line each; exit 1 when either is more than 3 points off 54%."""

import argparse
import sys

import layout_files as files

TARGET_PCT = 54.0
WINDOW_PCT = 3.0


def used_area(design, macros, without_prefix=None):
    """um2 of placed cells and macros, fill and decap aside, and instances named without_prefix* too."""
    area = 0.0
    for component in design.components:
        if without_prefix and component.name.lstrip("\\").startswith(without_prefix):
            continue
        if component.cell not in macros:
            raise files.FormatError(f"{component.cell} (instance {component.name}) is in no LEF given")
        width, height, lef_class = macros[component.cell]
        if files.is_spacer(lef_class):
            continue
        if component.status == "UNPLACED":
            raise files.FormatError(f"{component.name} is not placed")
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of lpm_band")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cells or macros; repeat")
    parser.add_argument("--name", default="band_utilization_pct")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of spare cells")
    args = parser.parse_args()

    try:
        macros, sites = files.read_lef(args.lef)
        design = files.Def(args.def_file)
        x0, y0, x1, y1 = design.core(sites)
        core = (x1 - x0) * (y1 - y0)
        shares = [(args.name, 100.0 * used_area(design, macros) / core),
                  (args.name.replace("_pct", "_without_spares_pct"),
                   100.0 * used_area(design, macros, args.spare_prefix) / core)]
    except files.FormatError as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1

    failed = False
    for name, share in shares:
        passed = abs(share - TARGET_PCT) <= WINDOW_PCT
        failed = failed or not passed
        print(files.line(name, f"{share:.1f}", f"{TARGET_PCT:g}+-{WINDOW_PCT:g}", passed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
