#!/usr/bin/env python3
"""Deliberate test bug: lower the top's supply voltage at one partition's pins in a sign-off ir voltage file (in place).

Input and output: a power net's NET.voltage.csv of the top's sign-off ir folder. The Voltage of every row of the
partition instance drops by --mv, as if the straps over that partition were missing. Exit 1 when no row matches.
"""

import argparse
import csv
import io
import os
import sys
from pathlib import Path


def lowered(rows, instance, drop_v):
    """The number of rows of the instance, whose voltages are lowered in place."""
    changed = 0
    for row in rows:
        if row["Instance"] == instance:
            row["Voltage"] = f"{float(row['Voltage']) - drop_v:.6f}"
            changed += 1
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", type=Path)
    parser.add_argument("--instance", required=True, help="partition instance, such as u_band3")
    parser.add_argument("--mv", type=float, required=True, help="added drop in mV")
    args = parser.parse_args()

    with args.voltages.open(newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    if not fields or "Instance" not in fields or "Voltage" not in fields:
        print(f"lower_top_supply: {args.voltages} holds no instance voltages", file=sys.stderr)
        return 1
    changed = lowered(rows, args.instance, args.mv / 1000.0)
    if not changed:
        print(f"lower_top_supply: no pin of {args.instance} in {args.voltages}", file=sys.stderr)
        return 1

    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    # A new file, so that a linked original stays as it was
    temporary = args.voltages.with_name(args.voltages.name + ".fault")
    temporary.write_text(text.getvalue())
    os.replace(temporary, args.voltages)
    print(f"lower_top_supply: {changed} pins of {args.instance} {args.mv:g} mV lower in {args.voltages}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
