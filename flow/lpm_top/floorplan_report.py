#!/usr/bin/env python3
"""Floorplan figures of lpm_top from a DEF and the partition's LEF: die, partitions, channels, spine and pin sides."""
import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0

INTERFACES = [
    ("ingress", "west", re.compile(r"^(ig_valid|ig_sof|ig_data\[\d+\]|ig_ready|snap_req)$")),
    ("clocks and reset", "north", re.compile(r"^(clk_core|clk_mgmt|rst_n)$")),
    ("register port", "north", re.compile(r"^reg_")),
    ("scan", "south", re.compile(r"^scan_")),
]


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    if not block:
        sys.exit(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    cells = []
    pins = {}
    section = None
    pin_name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [n / units for n in numbers]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place:
                continue
            at = (float(place.group(1)) / units, float(place.group(2)) / units)
            if words[2] == "lpm_band":
                components[words[1]] = (at[0], at[1], place.group(3))
            else:
                cells.append((words[2], at))
        elif section == "PINS" and words[0] == "-":
            pin_name = words[1].replace("\\", "")
            pins[pin_name] = {"special": "SPECIAL" in words}
        elif section == "PINS" and pin_name:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if place:
                pins[pin_name]["at"] = (float(place.group(1)) / units, float(place.group(2)) / units)
    return die, components, cells, pins


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def partition_boxes(components, width, height):
    boxes = {}
    for name, (x, y, orient) in components.items():
        if orient in ("N", "S", "FN", "FS"):
            boxes[name] = (x, y, x + width, y + height, orient)
        else:
            boxes[name] = (x, y, x + height, y + width, orient)
    return boxes


def row_channels(boxes, names):
    row = sorted((boxes[n] for n in names), key=lambda b: b[0])
    return [round(right[0] - left[2], 3) for left, right in zip(row, row[1:])]


def channel_boxes(boxes, names):
    row = sorted((boxes[n] for n in names), key=lambda b: b[0])
    return [(left[2], left[1], right[0], left[3]) for left, right in zip(row, row[1:])]


def channel_cells(cells, channels):
    """Cells whose origin lies in a channel, by kind: buffers and inverters, taps, and the rest."""
    counts = {"buffers": 0, "taps": 0, "other": 0}
    for master, (x, y) in cells:
        if not any(c[0] <= x < c[2] and c[1] <= y < c[3] for c in channels):
            continue
        if master.startswith(("BUF", "INV", "HB")):
            counts["buffers"] += 1
        elif master.startswith("TAPCELL"):
            counts["taps"] += 1
        else:
            counts["other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("band_lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = lef_size(args.band_lef, "lpm_band")
    die, components, cells, pins = read_def(args.def_file)
    boxes = partition_boxes(components, width, height)
    north = [f"u_band{i}" for i in range(4)]
    south = [f"u_band{i}" for i in range(4, 8)]
    missing = [n for n in north + south if n not in boxes]
    if missing:
        sys.exit(f"partitions not found in the DEF: {missing}")

    lines = []
    failures = []
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    lines.append(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.2f}")
    lines.append(f"partition outline {width:.3f} x {height:.3f} um")
    for name in north + south:
        box = boxes[name]
        lines.append(f"{name} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) {box[4]}")

    # Channels and spine
    channels = {"north": row_channels(boxes, north), "south": row_channels(boxes, south)}
    for row, widths in channels.items():
        lines.append(f"{row} row channels (west to east) " + " ".join(f"{w:.3f}" for w in widths) + " um")
        failures += [f"{row} channel {w:.3f} um over {MAX_CHANNEL_UM} um" for w in widths if w > MAX_CHANNEL_UM]
    counts = channel_cells(cells, channel_boxes(boxes, north) + channel_boxes(boxes, south))
    lines.append(f"cells in the channels: {counts['buffers']} buffers and inverters, {counts['taps']} taps, "
                 f"{counts['other']} other")
    spine_bottom = max(boxes[n][3] for n in south)
    spine_top = min(boxes[n][1] for n in north)
    lines.append(f"spine from y {spine_bottom:.3f} to {spine_top:.3f} um, {spine_top - spine_bottom:.3f} um tall")

    # Orientation: pins face the spine
    failures += [f"{n} is {boxes[n][4]}, not mirrored about x" for n in north if boxes[n][4] != "FS"]
    failures += [f"{n} is {boxes[n][4]}, not as drawn" for n in south if boxes[n][4] != "N"]

    # Pin sides
    centre_west = boxes["u_band1"][2]
    centre_east = boxes["u_band2"][0]
    for label, want, pattern in INTERFACES:
        names = [n for n in pins if pattern.match(n) and not pins[n]["special"]]
        sides = sorted({side_of(pins[n]["at"], die) for n in names if "at" in pins[n]})
        unplaced = [n for n in names if "at" not in pins[n]]
        xs = [pins[n]["at"][0] for n in names if "at" in pins[n]]
        ys = [pins[n]["at"][1] for n in names if "at" in pins[n]]
        if not names:
            failures.append(f"{label}: no pins")
            continue
        span = f"x {min(xs):.3f} to {max(xs):.3f}, y {min(ys):.3f} to {max(ys):.3f}" if xs else "none placed"
        lines.append(f"{label}: {len(names)} pins on {','.join(sides) or '-'} ({span})")
        if unplaced:
            failures.append(f"{label}: {len(unplaced)} pins unplaced")
        if sides != [want]:
            failures.append(f"{label}: pins on {sides}, expected {want}")
        if want == "west" and xs and (min(ys) < spine_bottom or max(ys) > spine_top):
            failures.append(f"{label}: pins outside the spine's span")
        if want in ("north", "south") and xs and (min(xs) < centre_west or max(xs) > centre_east):
            failures.append(f"{label}: pins outside the centre channel")

    lines += [f"FAIL {f}" for f in failures]
    lines.append("floorplan " + ("FAIL" if failures else "PASS"))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
