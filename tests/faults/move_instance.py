#!/usr/bin/env python3
"""Deliberate test bug: move one placed or fixed instance of a DEF along x (in place).

Input and output: a placed or routed DEF. Only the instance's location in COMPONENTS changes. Exit 1 when the
instance is not there.
"""

import argparse
import os
import re
import sys
from pathlib import Path

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)


def location(name):
    """The pattern of the instance's COMPONENTS entry, up to its x and y."""
    return re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--dx", type=float, required=True, help="move east in um (west when negative)")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = UNITS.search(text)
    entry = location(args.instance).search(text)
    if not units or not entry:
        print(f"move_instance: {args.def_file} has no UNITS or no placed {args.instance}", file=sys.stderr)
        return 1
    x = int(entry.group(2)) + round(args.dx * int(units.group(1)))
    text = text[:entry.start(2)] + str(x) + text[entry.end(2):]
    # A new file, so that a linked original stays as it was
    temporary = args.def_file.with_name(args.def_file.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, args.def_file)
    print(f"move_instance: {args.instance} moved {args.dx:+g} um to x = {x} in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
