#!/usr/bin/env python3
"""Horizontal routing demand of a band of the die, read from the global router's guides.

Inputs: a route.guide file (the router's guides, in database units of 1 nm),
the band's y range in um, and the horizontal layers. Outputs: on stdout the
number of guides that cross each vertical line of the band (every 1 um), its
maximum, mean and 95th percentile; with --png, a map of the guides over each
gcell of the band (blue empty, green half, red at the reference, white above
95% of it).
"""

import argparse
import struct
import sys
import zlib

import numpy as np

DBU_PER_UM = 1000


def read_guides(path, layers):
    """The guides on the given layers as rows of (x0, y0, x1, y1) in um."""
    boxes = []
    with open(path) as guide_file:
        for line in guide_file:
            fields = line.split()
            if len(fields) == 5 and fields[4] in layers:
                boxes.append([int(value) / DBU_PER_UM for value in fields[:4]])
    if not boxes:
        sys.exit(f"route_demand: no guides on {' '.join(sorted(layers))} in {path}")
    return np.array(boxes)


def crossing_profile(boxes, y_low, y_high, gcell):
    """Guides longer than a gcell that cross each vertical line x = 0, 1, 2 ... um."""
    inside = (boxes[:, 1] >= y_low) & (boxes[:, 3] <= y_high)
    long_enough = boxes[:, 2] - boxes[:, 0] > gcell * 1.05
    spans = boxes[inside & long_enough]
    lines = np.arange(0.0, np.ceil(boxes[:, 2].max()) + 1.0)
    counts = np.array([np.count_nonzero((spans[:, 0] < x) & (spans[:, 2] > x)) for x in lines])
    return lines, counts


def demand_map(boxes, y_low, y_high, gcell):
    """Guides over each gcell of the band, north row first."""
    rows = int(round((y_high - y_low) / gcell))
    columns = int(np.ceil(boxes[:, 2].max() / gcell))
    demand = np.zeros((rows, columns))
    for x0, y0, x1, y1 in boxes:
        if y0 < y_low or y1 > y_high or x1 - x0 <= gcell * 1.05:
            continue
        row = int((y0 - y_low) / gcell)
        demand[row, int(round(x0 / gcell)):int(round(x1 / gcell))] += 1
    return demand[::-1]


def write_png(path, demand, reference):
    """A two-pixel-a-gcell picture of demand against the reference count."""
    share = np.clip(demand / reference, 0.0, 1.2)
    picture = np.zeros(share.shape + (3,))
    picture[..., 0] = np.clip(share * 255, 0, 255)
    picture[..., 1] = np.clip((1.0 - abs(share - 0.5) * 2.0) * 255, 0, 255)
    picture[..., 2] = np.clip((1.0 - share) * 255, 0, 255)
    picture[share > 0.95] = [255, 255, 255]
    picture = np.repeat(np.repeat(picture, 2, axis=0), 2, axis=1).astype(np.uint8)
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
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("--y-low", type=float, required=True, help="band's south edge, um")
    parser.add_argument("--y-high", type=float, required=True, help="band's north edge, um")
    parser.add_argument("--layers", default="M2 M4 M6")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size, um")
    parser.add_argument("--reference", type=float, default=26.0,
                        help="guides a gcell drawn red: the derated tracks of the layers")
    parser.add_argument("--png")
    args = parser.parse_args()

    boxes = read_guides(args.guide, set(args.layers.split()))
    lines, counts = crossing_profile(boxes, args.y_low, args.y_high, args.gcell)
    busy = counts[counts > 0]
    peak = int(np.argmax(counts))
    print(f"crossings: max {counts[peak]} at x = {lines[peak]:.0f} um, "
          f"mean {busy.mean():.0f}, 95th percentile {np.percentile(busy, 95):.0f}")
    print("profile: " + " ".join(f"{lines[i]:.0f}:{counts[i]}" for i in range(0, len(lines), 20)))
    demand = demand_map(boxes, args.y_low, args.y_high, args.gcell)
    print(f"gcells: max {demand.max():.0f} guides, 99th percentile {np.percentile(demand, 99):.0f}")
    if args.png:
        write_png(args.png, demand, args.reference)


if __name__ == "__main__":
    main()
