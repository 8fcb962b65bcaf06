#!/usr/bin/env python3
"""Deliberate test bug: take every standard cell of a structural netlist from the RVT cells (in place).

Input and output: a routed Verilog netlist. Each instance whose master is a kit cell of the LVT or SLVT flavour (_L,
_SL) gets the same master in RVT (_R), the slowest flavour the flat timing reads, as if the repair had sized with RVT
only. The pins and nets stay, so the extraction still annotates every net. Exit 1 when no master changes.
"""

import argparse
import os
import re
import sys
from pathlib import Path

FAST_CELL = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    text, swapped = FAST_CELL.subn(r"\1R\2", args.netlist.read_text())
    if not swapped:
        print(f"slow_cells: no LVT or SLVT cell in {args.netlist}", file=sys.stderr)
        return 1
    # A new file, so that a linked original stays as it was
    temporary = args.netlist.with_name(args.netlist.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, args.netlist)
    print(f"slow_cells: {swapped} cells swapped to RVT in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
