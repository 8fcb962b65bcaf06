#!/usr/bin/env python3
"""Describe each supply stripe of a block's abstract LEF as a row of overlapping segments.

Sign-off's static drop analysis at the top draws a hardened block's current at
the middle of each of the block's supply pin shapes. A block whose supply pins
are stripes across its whole width then draws all of its current at its centre
line, and the drop along the stripes to that line counts as the top's. The
block's cells draw their current all along the stripes. Cut into segments of
about --segment um, each overlapping the next by --overlap um, a stripe covers
the same metal and the current is drawn along its length.

Input: the abstract LEF. Output: the same LEF, with each RECT of the named
layers in the PINs of the named supply nets cut along its long side. Other
lines are copied unchanged. Fails if no stripe was cut.
"""

import argparse
import pathlib
import sys

NM_PER_UM = 1000


def to_nm(text):
    return int(round(float(text) * NM_PER_UM))


def to_um(value):
    return f"{value / NM_PER_UM:.3f}"


def segments(low, high, length, overlap):
    """Cuts [low, high] into pieces of about length, each overlapping the next."""
    count = max(1, round((high - low) / length))
    step = (high - low) / count
    pieces = []
    for index in range(count):
        start = low + round(index * step)
        end = low + round((index + 1) * step)
        if index > 0:
            start -= overlap
        pieces.append((start, end))
    return pieces


def cut_rect(words, indent, length, overlap):
    """RECT lines for one stripe, cut along its longer side."""
    x0, y0, x1, y1 = (to_nm(value) for value in words[1:5])
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    lines = []
    if x1 - x0 >= y1 - y0:
        for start, end in segments(x0, x1, length, overlap):
            lines.append(f"{indent}RECT  {to_um(start)} {to_um(y0)} {to_um(end)} {to_um(y1)} ;\n")
    else:
        for start, end in segments(y0, y1, length, overlap):
            lines.append(f"{indent}RECT  {to_um(x0)} {to_um(start)} {to_um(x1)} {to_um(end)} ;\n")
    return lines


def rewrite(lines, nets, layers, length, overlap):
    """The LEF with the supply stripes cut, and the number of stripes cut."""
    out = []
    pin = None
    layer = None
    stripes = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin in nets and layer in layers and words[:1] == ["RECT"]:
            indent = line[: len(line) - len(line.lstrip())]
            out.extend(cut_rect(words, indent, length, overlap))
            stripes += 1
            continue
        out.append(line)
    return out, stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract LEF")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("--net", action="append", required=True, help="a supply pin to cut; repeat")
    parser.add_argument("--layer", action="append", required=True, help="a layer whose stripes are cut; repeat")
    parser.add_argument("--segment", type=float, default=2.7, help="segment length in um")
    parser.add_argument("--overlap", type=float, default=0.1, help="overlap of neighbouring segments in um")
    args = parser.parse_args()

    lines = pathlib.Path(args.lef).read_text().splitlines(keepends=True)
    out, stripes = rewrite(lines, set(args.net), set(args.layer), to_nm(args.segment), to_nm(args.overlap))
    if stripes == 0:
        print(f"supply_segments: no stripe of {' '.join(args.net)} on {' '.join(args.layer)} in {args.lef}",
              file=sys.stderr)
        return 1
    header = (f"# supply stripes of {' '.join(sorted(args.net))} on {' '.join(sorted(args.layer))} cut into "
              f"{args.segment:g} um segments by scripts/flow/supply_segments.py\n")
    pathlib.Path(args.out).write_text(header + "".join(out))
    print(f"supply_segments: {stripes} stripes cut into segments of about {args.segment:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
