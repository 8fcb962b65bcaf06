#!/usr/bin/env python3
"""Deliberate test bug: shift the clock arrival of one partition's flops in a flat clock arrivals file (in place).

Input and output: the arrivals file of flat_clock.tcl. Nominal arrivals move by --ps, derated ones by --ps plus the
constraints' 5%. Exit 1 when no flop of the partition is in the file.
"""

import argparse
import os
import sys
from pathlib import Path

DERATE = 1.05


def shifted(line, level, delay_ps):
    """The line with its arrivals moved, or None when it is not a flop of the level."""
    fields = line.split("\t")
    if line.startswith("#") or len(fields) < 5 or fields[0] != "flop" or fields[1] != level:
        return None
    fields[3] = f"{float(fields[3]) + delay_ps:.2f}"
    fields[4] = f"{float(fields[4]) + DERATE * delay_ps:.2f}"
    return "\t".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("--level", required=True, help="partition instance, such as u_band3")
    parser.add_argument("--ps", type=float, required=True, help="added delay in ps")
    args = parser.parse_args()

    lines = []
    moved = 0
    for line in args.arrivals.read_text().splitlines():
        new = shifted(line, args.level, args.ps)
        moved += new is not None
        lines.append(line if new is None else new)
    if not moved:
        print(f"shift_arrivals: no flop of {args.level} in {args.arrivals}", file=sys.stderr)
        return 1
    # A new file, so that a linked original stays as it was
    temporary = args.arrivals.with_name(args.arrivals.name + ".fault")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, args.arrivals)
    print(f"shift_arrivals: {moved} flops of {args.level} {args.ps:+g} ps in {args.arrivals}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
