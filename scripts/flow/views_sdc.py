#!/usr/bin/env python3
"""Copy an SDC for a block's timing views, without the commands that set port drivers and loads.

write_timing_model counts a driving cell on a port, the clock port too, into
every arc of the model, and a load into every output arc; the chip sets its
own. Each command named by --drop is left out with its continuation lines.

Input: the SDC. Output: the copy, headed by a line that names the source and
the commands left out. Fails if a dropped command stands anywhere else in
the file (inside a block or after another command on the same line), since
it would then still be read, or if none of the commands is found.
"""

import argparse
import pathlib
import re
import sys


def commands(lines):
    """The lines grouped into commands: a line ending in a backslash goes on."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def strip(lines, dropped):
    """(kept lines, number of commands left out)."""
    kept = []
    count = 0
    for group in commands(lines):
        words = group[0].split()
        if words and words[0] in dropped:
            count += 1
            continue
        kept.extend(group)
    return kept, count


def leftovers(lines, dropped):
    """Lines of the kept text that still name a dropped command."""
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in dropped) + r")\b")
    return [line.strip() for line in lines
            if pattern.search(line) and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="the block's SDC")
    parser.add_argument("--out", required=True, help="SDC to write")
    parser.add_argument("--drop", action="append", required=True, help="a command to leave out; repeat")
    args = parser.parse_args()

    lines = pathlib.Path(args.sdc).read_text().splitlines(keepends=True)
    kept, count = strip(lines, set(args.drop))
    left = leftovers(kept, args.drop)
    if left:
        print(f"views_sdc: {args.sdc} still sets {left[0]!r} after the copy", file=sys.stderr)
        return 1
    if count == 0:
        print(f"views_sdc: {args.sdc} has no {' or '.join(args.drop)}", file=sys.stderr)
        return 1
    header = f"# {args.sdc} without {' and '.join(args.drop)}, for the timing views (scripts/flow/views_sdc.py)\n"
    pathlib.Path(args.out).write_text(header + "".join(kept))
    print(f"views_sdc: {args.sdc}, {count} commands left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
