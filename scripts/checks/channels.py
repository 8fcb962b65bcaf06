#!/usr/bin/env python3
"""Channel widths at the top from its DEF: the gap between each partition instance and its neighbour in the same row, against 12 um. Prints one line a channel and the widest; exit 1 on a miss."""

import argparse
import sys

import layout_files as files

LIMIT_UM = 12.0


def neighbours(boxes):
    """(left name, right name, gap um) for each pair that shares rows and has no partition between."""
    pairs = []
    for name, box in boxes.items():
        beside = [(other, other_box[0] - box[2]) for other, other_box in boxes.items()
                  if other != name and other_box[0] >= box[0] and overlap(box, other_box)]
        if beside:
            other, gap = min(beside, key=lambda entry: entry[1])
            pairs.append((name, other, gap))
    return pairs


def overlap(one, other):
    """True when the two boxes share some height."""
    return min(one[3], other[3]) > max(one[1], other[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of lpm_top")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with the partition's abstract; repeat")
    parser.add_argument("--block", default="lpm_band", help="the partition's cell name")
    parser.add_argument("--count", type=int, default=8, help="partition instances expected")
    args = parser.parse_args()

    try:
        macros, _ = files.read_lef(args.lef)
        design = files.Def(args.def_file)
        boxes = {c.name: c.box(macros) for c in design.components if c.cell == args.block and c.status != "UNPLACED"}
    except files.FormatError as error:
        print(f"channels: {error}", file=sys.stderr)
        return 1

    if len(boxes) != args.count:
        print(f"channels: {len(boxes)} placed instances of {args.block}, not {args.count}", file=sys.stderr)
        return 1
    pairs = neighbours(boxes)
    if not pairs:
        print(f"channels: no two instances of {args.block} share a row", file=sys.stderr)
        return 1

    passed = True
    for left, right, gap in sorted(pairs):
        # A negative gap is an overlap, which is a miss too.
        fits = 0.0 <= gap <= LIMIT_UM
        passed = passed and fits
        print(files.line(f"channel/{left}/{right}_um", f"{gap:.2f}", f"{LIMIT_UM:g}", fits))
    widest = max(gap for _, _, gap in pairs)
    print(files.line("channel_width_um", f"{widest:.2f}", f"{LIMIT_UM:g}", passed))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
