#!/usr/bin/env python3
"""Check a block's abstract LEF for the chip: signal pins on the edges and bare, obstructions and supply on the stated layers, every bump landed.

Checks, each printed as a line that ends in PASS or FAIL:
* every shape of a signal pin touches the block's outline;
* the routing layers (M1, M2, ...) with an obstruction are exactly --obs;
* no obstruction overlaps a signal pin's shape on its layer;
* each --net has shapes on exactly the --supply layers;
* with --bumps, under each bump's pad at least one strap of its own net on
  --landing crosses the pad whole.

Exits 1 on any FAIL, on a LEF without SIZE, or on a bump list that can't be read.
"""

import argparse
import pathlib
import re
import sys

NM_PER_UM = 1000
ROUTING = re.compile(r"^M\d+$")


def to_nm(text):
    return int(round(float(text) * NM_PER_UM))


def read_lef(path):
    """(width, height, pins, obstructions): pins {name: {use, shapes {layer: [rect]}}},
    obstructions {layer: [rect]}, rectangles in nm."""
    width = height = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            width, height = to_nm(words[1]), to_nm(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": {}}
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and (pin is not None or in_obs):
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (to_nm(value) for value in words[1:5])
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pins[pin]["shapes"].setdefault(layer, []).append(rect)
    if width is None:
        raise SystemExit(f"check_abstract: {path} has no SIZE")
    return width, height, pins, obstructions


def edge_of(rect, width, height):
    """The edge a shape touches, or None."""
    x0, y0, x1, y1 = rect
    if y1 >= height:
        return "north"
    if y0 <= 0:
        return "south"
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_edges(signals, width, height):
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    inside = []
    for name, pin in signals.items():
        for layer, rects in pin["shapes"].items():
            for rect in rects:
                edge = edge_of(rect, width, height)
                if edge is None:
                    inside.append(f"{name} on {layer}")
                else:
                    counts[edge] += 1
    if not signals:
        return "signal pins: none FAIL"
    summary = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    if inside:
        return f"signal pins {len(signals)}, shapes off the edges: {', '.join(inside[:5])} FAIL"
    return f"signal pins {len(signals)} on the edges ({summary} shapes) PASS"


def check_obstruction_layers(obstructions, expected):
    found = sorted((layer for layer in obstructions if ROUTING.match(layer)), key=lambda name: int(name[1:]))
    verdict = "PASS" if set(found) == set(expected) else "FAIL"
    return f"obstructions on {' '.join(found) or 'no routing layer'}, expected {' '.join(expected)} {verdict}"


def check_bare_pins(signals, obstructions):
    covered = []
    for name, pin in signals.items():
        for layer, rects in pin["shapes"].items():
            if any(overlaps(rect, obs) for rect in rects for obs in obstructions.get(layer, [])):
                covered.append(f"{name} on {layer}")
    if covered:
        return f"signal pins under an obstruction: {len(covered)}, first {', '.join(covered[:5])} FAIL"
    return "no signal pin under an obstruction PASS"


def check_supply(pins, nets, layers):
    lines = []
    for net in nets:
        if net not in pins:
            lines.append(f"supply {net}: no pin FAIL")
            continue
        shapes = pins[net]["shapes"]
        counts = " ".join(f"{layer} {len(shapes[layer])}" for layer in sorted(shapes))
        verdict = "PASS" if set(shapes) == set(layers) and all(shapes.values()) else "FAIL"
        lines.append(f"supply {net}: {counts or 'no shape'}, expected {' '.join(layers)} {verdict}")
    return lines


def read_bumps(path):
    bumps = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            raise SystemExit(f"check_abstract: {path}:{number}: expected 'net x y pad'")
        bumps.append((words[0], to_nm(words[1]), to_nm(words[2]), to_nm(words[3])))
    return bumps


def straps_under(pad, straps):
    """Straps that cross the pad whole: inside it across, through it along."""
    x0, y0, x1, y1 = pad
    count = 0
    for sx0, sy0, sx1, sy1 in straps:
        upright = sy1 - sy0 > sx1 - sx0
        if upright and x0 <= sx0 and sx1 <= x1 and sy0 <= y0 and sy1 >= y1:
            count += 1
        elif not upright and y0 <= sy0 and sy1 <= y1 and sx0 <= x0 and sx1 >= x1:
            count += 1
    return count


def check_bumps(pins, bumps, landing):
    if not bumps:
        return "bumps: none in the list FAIL"
    fewest = None
    missed = []
    for net, x, y, pad in bumps:
        straps = pins.get(net, {"shapes": {}})["shapes"].get(landing, [])
        half = pad // 2
        count = straps_under((x - half, y - half, x + half, y + half), straps)
        fewest = count if fewest is None else min(fewest, count)
        if count == 0:
            missed.append(f"{net} at ({x / NM_PER_UM:.3f}, {y / NM_PER_UM:.3f})")
    if missed:
        return f"bumps {len(bumps)}, {len(missed)} without a strap of their net on {landing}: {', '.join(missed[:3])} FAIL"
    return f"bumps {len(bumps)}, each on at least {fewest} straps of its net on {landing} PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract LEF")
    parser.add_argument("--obs", nargs="+", required=True, help="routing layers that must carry obstructions")
    parser.add_argument("--net", action="append", required=True, help="a supply pin; repeat")
    parser.add_argument("--supply", nargs="+", required=True, help="layers of the supply pins")
    parser.add_argument("--bumps", help="bump list: net, centre x y and pad in um, one a line")
    parser.add_argument("--landing", default="M9", help="layer on which the bumps land")
    args = parser.parse_args()

    width, height, pins, obstructions = read_lef(args.lef)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lines = [check_edges(signals, width, height),
             check_obstruction_layers(obstructions, args.obs),
             check_bare_pins(signals, obstructions)]
    lines.extend(check_supply(pins, args.net, args.supply))
    if args.bumps:
        lines.append(check_bumps(pins, read_bumps(args.bumps), args.landing))
    for line in lines:
        print(f"check_abstract: {line}")
    return 1 if any(line.endswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
