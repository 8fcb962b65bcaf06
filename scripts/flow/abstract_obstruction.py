#!/usr/bin/env python3
"""Rewrite the obstructions of a block's abstract LEF so that they leave its pins clear.

The abstract from the layout tool covers each layer in use with one
obstruction over the whole block, pins included. On the layers named here the
obstruction becomes the block's area less every pin shape on that layer,
widened by a clearance, so that the top's router meets bare pins. Pieces
narrower than the clearance are left out. Other layers keep their obstruction.
"""

import argparse
import pathlib
import re
import sys

NM_PER_UM = 1000


def to_nm(text):
    return int(round(float(text) * NM_PER_UM))


def to_um(value):
    return f"{value / NM_PER_UM:.3f}"


def read_size(lines):
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return to_nm(match.group(1)), to_nm(match.group(2))
    raise SystemExit("abstract_obstruction: the LEF has no SIZE")


def pin_shapes(lines, layers):
    """{layer: [(x0, y0, x1, y1)]} of the rectangles inside PIN ... END blocks."""
    shapes = {layer: [] for layer in layers}
    in_pin = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT" and layer in shapes:
            x0, y0, x1, y1 = (to_nm(value) for value in words[1:5])
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def free_intervals(start, end, cuts):
    """Parts of [start, end] outside the union of the intervals in cuts."""
    free = []
    position = start
    for low, high in sorted(cuts):
        if low > position:
            free.append((position, low))
        position = max(position, high)
    if position < end:
        free.append((position, end))
    return free


def obstruction_rects(width, height, pins, clearance):
    """The block's area less the widened pins, as rectangles at least clearance wide."""
    cuts = [(max(0, x0 - clearance), max(0, y0 - clearance),
             min(width, x1 + clearance), min(height, y1 + clearance)) for x0, y0, x1, y1 in pins]
    edges = sorted({0, height} | {y for cut in cuts for y in (cut[1], cut[3])})
    rects = []
    for low, high in zip(edges, edges[1:]):
        spans = [(x0, x1) for x0, y0, x1, y1 in cuts if y0 <= low and y1 >= high]
        for x0, x1 in free_intervals(0, width, spans):
            if x1 - x0 >= clearance:
                rects.append([x0, low, x1, high])
    return merge_rows(rects, clearance)


def merge_rows(rects, clearance):
    """Joins rectangles that stack with the same x span; drops the low ones left over."""
    merged = []
    for rect in sorted(rects, key=lambda item: (item[0], item[2], item[1])):
        last = merged[-1] if merged else None
        if last and last[0] == rect[0] and last[2] == rect[2] and last[3] == rect[1]:
            last[3] = rect[3]
        else:
            merged.append(list(rect))
    return [rect for rect in merged if rect[3] - rect[1] >= clearance]


def obstruction_lines(layer, rects):
    lines = [f"    LAYER {layer} ;\n"]
    for x0, y0, x1, y1 in rects:
        lines.append(f"     RECT  {to_um(x0)} {to_um(y0)} {to_um(x1)} {to_um(y1)} ;\n")
    return lines


def rewrite(lines, layers, clearance):
    width, height = read_size(lines)
    shapes = pin_shapes(lines, layers)
    out = []
    in_obs = False
    skip = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skip = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip = words[1] in layers
            if skip:
                out.extend(obstruction_lines(words[1],
                                             obstruction_rects(width, height, shapes[words[1]], clearance)))
                continue
        if in_obs and skip:
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF from the layout tool")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("--layer", action="append", required=True,
                        help="a layer whose obstruction leaves the pins clear; repeat")
    parser.add_argument("--clearance", type=float, default=0.1, help="um kept free around each pin")
    args = parser.parse_args()

    lines = pathlib.Path(args.lef).read_text().splitlines(keepends=True)
    if not any(line.split()[:1] == ["OBS"] for line in lines):
        print(f"abstract_obstruction: {args.lef} has no OBS", file=sys.stderr)
        return 1
    out = rewrite(lines, set(args.layer), to_nm(args.clearance))
    header = f"# obstructions on {' '.join(sorted(args.layer))} rewritten by scripts/flow/abstract_obstruction.py\n"
    pathlib.Path(args.out).write_text(header + "".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
