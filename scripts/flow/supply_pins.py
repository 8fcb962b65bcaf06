#!/usr/bin/env python3
"""Give a block's abstract LEF its supply straps as pin shapes on the named layers, with no obstruction there.

The abstract from the layout tool brings the supply pins only on the layer of
the grid's pins and covers every layer in use with an obstruction, the supply
layers included. The chip lands its bumps on the top supply layer and may
join the mesh below it, so on the layers named here the obstruction is
dropped and each supply pin takes every strap of its net, from the list that
the view session writes (net, layer, x0 y0 x1 y1 in um, one strap a line).

Input: the abstract LEF and the strap list. Output: the same LEF with those
pins' shapes on the named layers replaced by the straps, sorted, and without
obstructions on those layers. Fails if a named net has no pin or no strap on
a named layer.
"""

import argparse
import pathlib
import sys


def read_straps(path, nets, layers):
    """{(net, layer): sorted [(x0, y0, x1, y1) as text]} of the strap list."""
    straps = {(net, layer): [] for net in nets for layer in layers}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise SystemExit(f"supply_pins: {path}:{number}: expected 'net layer x0 y0 x1 y1'")
        key = (words[0], words[1])
        if key in straps:
            straps[key].append(tuple(float(value) for value in words[2:]))
    return {key: sorted(rects) for key, rects in straps.items()}


def port_lines(net, layers, straps, indent):
    """LAYER and RECT lines of a supply pin on the named layers."""
    lines = []
    for layer in layers:
        lines.append(f"{indent}LAYER {layer} ;\n")
        for rect in straps[(net, layer)]:
            text = " ".join(f"{value:.3f}" for value in rect)
            lines.append(f"{indent}  RECT  {text} ;\n")
    return lines


def rewrite_pins(lines, nets, layers, straps):
    """The lines with each supply pin's shapes on the layers replaced; the pins found."""
    out = []
    pin = None
    layer = None
    found = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
            layer = None
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
        elif pin in nets and words[:1] == ["PORT"] and pin not in found:
            out.append(line)
            indent = line[: len(line) - len(line.lstrip())] + "  "
            out.extend(port_lines(pin, layers, straps, indent))
            found.add(pin)
            continue
        elif pin in nets and words[:1] == ["LAYER"]:
            layer = words[1]
        if pin in nets and layer in layers and words[:1] in (["LAYER"], ["RECT"]):
            continue
        out.append(line)
    return out, found


def drop_obstructions(lines, layers):
    """The lines without the obstructions on the layers."""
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
        if in_obs and skip:
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract LEF")
    parser.add_argument("--straps", required=True, help="strap list of the view session")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("--net", action="append", required=True, help="a supply pin; repeat")
    parser.add_argument("--layer", action="append", required=True, help="a supply layer; repeat")
    args = parser.parse_args()

    straps = read_straps(args.straps, args.net, args.layer)
    empty = [f"{net} on {layer}" for (net, layer), rects in straps.items() if not rects]
    if empty:
        print(f"supply_pins: no strap of {', '.join(empty)} in {args.straps}", file=sys.stderr)
        return 1
    lines = pathlib.Path(args.lef).read_text().splitlines(keepends=True)
    lines, found = rewrite_pins(lines, set(args.net), args.layer, straps)
    missing = sorted(set(args.net) - found)
    if missing:
        print(f"supply_pins: no pin {' '.join(missing)} in {args.lef}", file=sys.stderr)
        return 1
    lines = drop_obstructions(lines, set(args.layer))
    header = (f"# supply pins {' '.join(args.net)} on {' '.join(args.layer)} with every strap, "
              f"no obstruction there, by scripts/flow/supply_pins.py\n")
    pathlib.Path(args.out).write_text(header + "".join(lines))
    counts = ", ".join(f"{net} {layer} {len(rects)}" for (net, layer), rects in sorted(straps.items()))
    print(f"supply_pins: straps {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
