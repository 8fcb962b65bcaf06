#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by kind and threshold voltage, with their area from LEF."""

import argparse
import collections
import json
import pathlib
import re
import sys

ASAP7_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def lef_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def netlist_masters(path):
    masters = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg"}
    for line in pathlib.Path(path).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            masters[match.group(1)] += 1
    return masters


def def_masters(path):
    masters = collections.Counter()
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                masters[match.group(1)] += 1
    return masters


def kind_of(master):
    base = ASAP7_SUFFIX.sub("", master)
    if not ASAP7_SUFFIX.search(master):
        return "macro"
    if base.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


def summarize(masters, sizes):
    summary = {
        "cells": 0,
        "std_cell_area_um2": 0.0,
        "macro_area_um2": 0.0,
        "by_kind": collections.Counter(),
        "by_flavour": collections.Counter(),
        "missing_sizes": [],
    }
    for master, count in sorted(masters.items()):
        kind = kind_of(master)
        width, height = sizes.get(master, (0.0, 0.0))
        if master not in sizes:
            summary["missing_sizes"].append(master)
        area = width * height * count
        if kind == "macro":
            summary["macro_area_um2"] += area
            summary["by_kind"]["macro"] += count
            continue
        if kind == "physical":
            summary["by_kind"]["physical"] += count
            continue
        summary["cells"] += count
        summary["std_cell_area_um2"] += area
        summary["by_kind"][kind] += count
        flavour = ASAP7_SUFFIX.search(master).group(1)
        summary["by_flavour"][FLAVOURS[flavour]] += count
    cells = max(summary["cells"], 1)
    summary["flavour_share"] = {
        name: round(count / cells, 4) for name, count in summary["by_flavour"].items()
    }
    summary["by_kind"] = dict(summary["by_kind"])
    summary["by_flavour"] = dict(summary["by_flavour"])
    summary["std_cell_area_um2"] = round(summary["std_cell_area_um2"], 3)
    summary["macro_area_um2"] = round(summary["macro_area_um2"], 3)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--json", help="write the summary here too")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        masters = netlist_masters(args.design)
    summary = summarize(masters, sizes)
    text = json.dumps(summary, indent=2, sort_keys=True)
    print(text)
    if args.json:
        pathlib.Path(args.json).write_text(text + "\n")
    if summary["missing_sizes"]:
        print("cell_mix: no LEF size for " + " ".join(summary["missing_sizes"]), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
