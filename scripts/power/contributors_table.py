#!/usr/bin/env python3
"""Largest power contributors of one level by sign-off's groups, from its power/instances.tsv and report.json: instances summed by path prefix, and flops by register; prints RST tables.

LEVEL is a copy of build/signoff/lpm_band or build/signoff/lpm_top. Groups:
macro (SRAMs and partitions), clock (clock buffers by name, clock gates),
sequential (flops and latches), combinational (the rest). The groups are
first summed and set beside report.json's figures, so that the split is
seen to be sign-off's. A prefix is the first two levels of a hierarchical
name with lane indices folded, or the letters before the first number of a
flat name (clkbuf_leaf*, rebuffer*; _N_ for the synthesis's unnamed cells).
Exit 1 on a missing file or an unparsed line.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_inputs import SRAM_CELLS, InputError, read_instances, read_report
from rst_table import simple_table

CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clock_trunk|sram_clock)")
SEQUENTIAL_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL)")
FLAT_PREFIX = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)")
FIGURE = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
          "combinational": "combinational_power_mw", "macro": "macro_power_mw"}


def group(row) -> str:
    if row.cell in SRAM_CELLS or row.cell == "lpm_band":
        return "macro"
    if CLOCK_NAMES.match(row.name) or row.cell.startswith("ICG"):
        return "clock"
    if SEQUENTIAL_CELLS.match(row.cell):
        return "sequential"
    return "combinational"


def prefix(name: str) -> str:
    if "." in name:
        parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
        return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    found = FLAT_PREFIX.match(name)
    return found.group(1) + "*" if found else "_N_"


def register(name: str) -> str:
    """A flop's register: bit index and the synthesis's suffix off, lane folded."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def sums(rows, key) -> dict:
    """Count, internal, switching, leakage and total in W by key(row)."""
    found = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = found[key(row)]
        entry[0] += 1
        entry[1] += row.internal_w
        entry[2] += row.switching_w
        entry[3] += row.leakage_w
        entry[4] += row.total_w
    return found


def groups_table(rows, figures: dict) -> str:
    summed = sums(rows, group)
    table = [["group", "instances", "summed (mW)", "report.json (mW)"]]
    for name, figure in FIGURE.items():
        entry = summed.get(name, [0, 0, 0, 0, 0.0])
        table.append([name, f"{entry[0]:,}", f"{entry[4] * 1e3:.3f}", f"{figures[figure]:.3f}"])
    return simple_table(table)


def prefix_table(rows, power_mw: float, count: int) -> str:
    summed = sums([row for row in rows if group(row) != "macro"], lambda row: (group(row), prefix(row.name)))
    ranked = sorted(summed.items(), key=lambda item: -item[1][4])[:count]
    table = [["group", "prefix", "instances", "internal", "switching", "leakage", "total (mW)", "share"]]
    for (name, path), entry in ranked:
        table.append([name, path, f"{entry[0]:,}", f"{entry[1] * 1e3:.3f}", f"{entry[2] * 1e3:.3f}",
                      f"{entry[3] * 1e3:.3f}", f"{entry[4] * 1e3:.3f}", f"{entry[4] * 1e3 / power_mw:.1%}"])
    return simple_table(table)


def register_table(rows, count: int) -> str:
    flops = [row for row in rows if group(row) == "sequential"]
    summed = sums(flops, lambda row: register(row.name))
    ranked = sorted(summed.items(), key=lambda item: -item[1][4])[:count]
    table = [["register", "flops", "total (mW)", "internal, uW a flop", "switching, uW a flop"]]
    for name, entry in ranked:
        table.append([name, f"{entry[0]:,}", f"{entry[4] * 1e3:.3f}", f"{entry[1] * 1e6 / entry[0]:.2f}",
                      f"{entry[2] * 1e6 / entry[0]:.2f}"])
    return simple_table(table)


def unnamed_table(rows, count: int) -> str:
    """The synthesis's unnamed cells (_N_) by cell, kit suffix off."""
    unnamed = [row for row in rows if group(row) == "combinational" and prefix(row.name) == "_N_"]
    summed = sums(unnamed, lambda row: row.cell.split("_ASAP7")[0])
    ranked = sorted(summed.items(), key=lambda item: -item[1][4])[:count]
    table = [["unnamed cells", "instances", "total (mW)"]]
    for name, entry in ranked:
        table.append([name, f"{entry[0]:,}", f"{entry[4] * 1e3:.3f}"])
    return simple_table(table)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", type=Path)
    parser.add_argument("--count", type=int, default=12, help="rows of each ranking")
    args = parser.parse_args()
    try:
        report = read_report(args.level / "report.json")
        rows = read_instances(args.level / "power/instances.tsv")
    except InputError as error:
        sys.exit(f"contributors_table: {error}")
    figures = report["figures"]
    print(groups_table(rows, figures))
    print()
    print(prefix_table(rows, figures["power_mw"], args.count))
    print()
    print(register_table(rows, args.count))
    print()
    print(unnamed_table(rows, args.count // 2))


if __name__ == "__main__":
    main()
