#!/usr/bin/env python3
"""Hold-buffer share of cell area from a placed or routed DEF and its LEFs: instances that the repair step names hold*, over standard cells (fill, decap and taps aside). Prints one line; exit 1 at 10% or more."""

import argparse
import sys

import layout_files as files

LIMIT_PCT = 10.0


def areas(design, macros, prefix):
    """(hold buffer um2, standard cell um2)."""
    hold = 0.0
    total = 0.0
    for component in design.components:
        if component.cell not in macros:
            raise files.FormatError(f"{component.cell} (instance {component.name}) is in no LEF given")
        width, height, lef_class = macros[component.cell]
        if files.is_spacer(lef_class) or files.is_tap(lef_class) or files.is_block(lef_class):
            continue
        total += width * height
        if component.name.lstrip("\\").startswith(prefix):
            hold += width * height
    return hold, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cells or macros; repeat")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold buffers")
    parser.add_argument("--name", default="hold_buffer_area_pct")
    args = parser.parse_args()

    try:
        macros, _ = files.read_lef(args.lef)
        hold, total = areas(files.Def(args.def_file), macros, args.prefix)
    except files.FormatError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1
    if total == 0.0:
        print(f"hold_buffers: {args.def_file} holds no standard cell", file=sys.stderr)
        return 1

    share = 100.0 * hold / total
    passed = share < LIMIT_PCT
    print(files.line(args.name, f"{share:.2f}", f"{LIMIT_PCT:g}", passed))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
