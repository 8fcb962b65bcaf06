#!/usr/bin/env python3
"""Deliberate test bug: map every full adder of a synthesized netlist onto three gates (in place).

Input and output: a structural Verilog netlist. Each FAx1 instance (A, B, CI into CON and SN, both inverted) becomes
MAJIxp5 for CON and XOR2xp5 with XNOR2xp5 for SN, of the same threshold voltage, as a synthesis without full-adder
cells would map the carry-save trees. Exit 1 when the netlist holds no full adder.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ADDER = re.compile(r"^(\s*)FAx1_ASAP7_75t_(R|L|SL)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def gates(match, index):
    """The three gates and the wire between the two XORs of one full adder."""
    indent, flavour, name, body = match.group(1), match.group(2), match.group(3).strip(), match.group(4)
    pins = dict(PIN.findall(body))
    if not {"A", "B", "CI", "CON", "SN"} <= pins.keys():
        raise ValueError(f"full adder {name} lacks a pin: {sorted(pins)}")
    cell = f"_ASAP7_75t_{flavour}"
    wire = f"fault_fa_{index}"
    return (f"{indent}wire {wire};\n"
            f"{indent}MAJIxp5{cell} fault_fa_{index}_carry (.A({pins['A']}), .B({pins['B']}), .C({pins['CI']}), .Y({pins['CON']}));\n"
            f"{indent}XOR2xp5{cell} fault_fa_{index}_half (.A({pins['A']}), .B({pins['B']}), .Y({wire}));\n"
            f"{indent}XNOR2xp5{cell} fault_fa_{index}_sum (.A({wire}), .B({pins['CI']}), .Y({pins['SN']}));")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        return gates(match, count)

    try:
        text = ADDER.sub(replace, text)
    except ValueError as error:
        print(f"split_full_adders: {error}", file=sys.stderr)
        return 1
    if not count:
        print(f"split_full_adders: no full adder in {args.netlist}", file=sys.stderr)
        return 1
    # A new file, so that a linked original stays as it was
    temporary = args.netlist.with_name(args.netlist.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, args.netlist)
    print(f"split_full_adders: {count} full adders mapped onto {3 * count} gates in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
