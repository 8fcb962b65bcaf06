#!/usr/bin/env python3
"""Merge the per-corner figures of a top stage report into one figures.json and print its summary.

Each corner is timed in a session of its own, which writes
figures_<corner>.json into the report folder. The merged file keeps one key
a figure (slack_<corner>, shift_<corner>, ...); figures that every session
writes, such as the cells, must agree. A corner without its file, or without
its slack, fails: no figure is made up.
"""

import argparse
import json
import pathlib
import sys


class FiguresError(Exception):
    """A corner's figures are missing or disagree with another corner's."""


def read_corner(folder, corner):
    path = pathlib.Path(folder) / f"figures_{corner}.json"
    if not path.is_file():
        raise FiguresError(f"no figures of corner {corner}: {path} is missing")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FiguresError(f"{path} is not JSON: {error}") from error
    for key in (f"slack_{corner}", f"shift_{corner}"):
        if key not in figures:
            raise FiguresError(f"{path} has no {key}")
    return figures


def merge(folder, corners):
    merged = {}
    for corner in corners:
        for key, value in read_corner(folder, corner).items():
            if key in merged and merged[key] != value:
                raise FiguresError(f"{key} differs between corners: {merged[key]} and {value}")
            merged[key] = value
    return merged


def json_value(value):
    """Numbers with two decimals, as the stage scripts write them."""
    if isinstance(value, bool) or value is None:
        return json.dumps(value)
    if isinstance(value, (int, float)):
        return f"{value:.2f}"
    if isinstance(value, dict):
        fields = [f"{json.dumps(key)}: {json_value(item)}" for key, item in value.items()]
        return "{" + ", ".join(fields) + "}"
    return json.dumps(value)


def summary(figures, corners):
    slow = corners[0]
    holds = {corner: figures[f"slack_{corner}"]["hold_wns_ps"] for corner in corners}
    shifts = {corner: figures[f"shift_{corner}"]["hold_wns_ps"] for corner in corners}
    hold_corner = min(holds, key=holds.get)
    shift_corner = min(shifts, key=shifts.get)
    return (f"stage {figures.get('stage', '?')}, one session a corner: "
            f"setup {figures[f'slack_{slow}']['setup_wns_ps']:.1f} ps at {slow}, "
            f"hold {holds[hold_corner]:.1f} ps at {hold_corner}, "
            f"shift hold {shifts[shift_corner]:.1f} ps at {shift_corner}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the stage's report folder")
    parser.add_argument("corners", nargs="+", help="corners, the slow one first")
    parser.add_argument("--out", help="merged file (default: FOLDER/figures.json)")
    args = parser.parse_args()

    try:
        figures = merge(args.folder, args.corners)
    except FiguresError as error:
        print(f"stage_figures: {error}", file=sys.stderr)
        return 1
    out = pathlib.Path(args.out) if args.out else pathlib.Path(args.folder) / "figures.json"
    out.write_text(json_value(figures) + "\n")
    print(summary(figures, args.corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
