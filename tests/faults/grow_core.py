#!/usr/bin/env python3
"""Deliberate test bug: grow a placed DEF's core by rows above its top row, with the die as much taller (in place).

Input and output: a placed or routed DEF. The new rows copy the top row's site, start, length and step, alternate
its orientation, and keep the row pitch; the cells stay where they are. Exit 1 when the DEF has fewer than two rows.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+(.*);\s*$", re.M)
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", re.M)
FLIPPED = {"N": "FS", "FS": "N"}


def new_rows(text, count):
    """(the ROW lines to add, the height they take in DEF units)."""
    rows = ROW.findall(text)
    heights = sorted({int(row[3]) for row in rows})
    if len(heights) < 2:
        return None, 0
    pitch = heights[-1] - heights[-2]
    top = next(row for row in rows if int(row[3]) == heights[-1])
    _, site, x, y, orient, rest = top
    lines = []
    for index in range(1, count + 1):
        orient = FLIPPED.get(orient, orient)
        lines.append(f"ROW ROW_FAULT_{index} {site} {x} {int(y) + index * pitch} {orient} {rest};")
    return lines, count * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--rows", type=int, required=True, help="rows to add")
    args = parser.parse_args()

    text = args.def_file.read_text()
    lines, height = new_rows(text, args.rows)
    die = DIEAREA.search(text)
    if not lines or not die:
        print(f"grow_core: {args.def_file} has no DIEAREA or fewer than two row heights", file=sys.stderr)
        return 1
    last = list(ROW.finditer(text))[-1]
    text = text[:last.end()] + "".join("\n" + line for line in lines) + text[last.end():]
    x0, y0, x1, y1 = die.groups()
    text = DIEAREA.sub(f"DIEAREA ( {x0} {y0} ) ( {x1} {int(y1) + height} ) ;", text, count=1)
    # A new file, so that a linked original stays as it was
    temporary = args.def_file.with_name(args.def_file.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, args.def_file)
    print(f"grow_core: {args.rows} rows added to {args.def_file}, {height} DEF units taller")
    return 0


if __name__ == "__main__":
    sys.exit(main())
