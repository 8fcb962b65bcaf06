#!/usr/bin/env python3
"""Picture of a level's spare-cell clusters from its DEF and LEFs: macros grey, standard cells blue, spare cells red, and each cluster's 40 um (Manhattan) reach outlined in yellow. Writes a PNG."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import layout_files as files  # noqa: E402
import spare_cells  # noqa: E402

REACH_UM = 40.0
MACRO = (90, 90, 90)
CELL = (70, 110, 200)
SPARE = (230, 40, 40)
REACH = (240, 210, 40)


def paint_box(picture, box, scale, colour):
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    height = picture.shape[0]
    picture[max(height - y1, 0):max(height - y0, 1), max(x0, 0):max(x1, x0 + 1)] = colour


def paint_diamond(picture, centre, radius, scale, colour):
    height, width, _ = picture.shape
    steps = int(4 * radius * scale)
    for step in range(steps):
        angle = step / steps
        for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
            x = centre[0] + sign_x * radius * angle
            y = centre[1] + sign_y * radius * (1.0 - angle)
            column, row = int(x * scale), height - 1 - int(y * scale)
            if 0 <= column < width and 0 <= row < height:
                picture[row, column] = colour


def write_png(path, picture):
    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cells or macros; repeat")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    try:
        macros, _ = files.read_lef(args.lef)
        design = files.Def(args.def_file)
        level = spare_cells.Level(design, macros)
    except files.FormatError as error:
        print(f"spare_map: {error}", file=sys.stderr)
        return 1

    die_x0, die_y0, die_x1, die_y1 = design.die
    scale = args.width / (die_x1 - die_x0)
    picture = np.full((int((die_y1 - die_y0) * scale) + 1, args.width + 1, 3), 0, dtype=np.uint8)
    for component in design.components:
        lef_class = macros[component.cell][2]
        if files.is_block(lef_class):
            paint_box(picture, component.box(macros), scale, MACRO)
    for component in level.cells:
        paint_box(picture, component.box(macros), scale, CELL)
    # spares drawn 0.5 um larger all round, so that a cluster shows at the top's scale
    for items in level.spares.values():
        for _, component in items:
            x0, y0, x1, y1 = component.box(macros)
            paint_box(picture, (x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5), scale, SPARE)
    for centre in level.centres(macros).values():
        paint_diamond(picture, centre, REACH_UM, scale, REACH)
    write_png(args.png, picture)
    print(f"spare_map: {len(level.spares)} clusters drawn into {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
