#!/usr/bin/env python3
"""Deliberate test bug: take every buffer of a placed DEF from the SLVT cells (in place).

Input and output: a placed or routed DEF. Each COMPONENTS entry whose master is a kit buffer (BUF* or HB*) of the
RVT or LVT cells (_R, _L) gets the same master in SLVT (_SL), as if the repair had sized with SLVT only.
Exit 1 when no master changes.
"""

import argparse
import os
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(\s*-\s+\S+\s+)((?:BUF|HB)\w*_ASAP7_75t_)(?:R|L)(\s)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    text, swapped = BUFFER.subn(r"\1\2SL\3", args.def_file.read_text())
    if not swapped:
        print(f"swap_to_slvt: no RVT or LVT buffer in {args.def_file}", file=sys.stderr)
        return 1
    # A new file, so that a linked original stays as it was
    temporary = args.def_file.with_name(args.def_file.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, args.def_file)
    print(f"swap_to_slvt: {swapped} buffers swapped to SLVT in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
