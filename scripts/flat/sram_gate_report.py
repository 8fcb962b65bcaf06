"""SRAM clock gates' report: setup and hold slack at each gate's enable, func at SS and FF, and figure lines against 0.

Inputs: the two files that through_slack.tcl writes for the enables (func at SS, func at FF) and the enable pins that
were asked for. Output: a text report with each enable's slacks and, for each check and corner, a figure line of the
worst enable. Exit 0 when every figure line passes; 1 when one fails, a file is missing, a line does not parse, or an
enable lacks a check at a corner.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^# (\S+) at (SS|FF) \(.*\)$")
SLACK = re.compile(r"^(\S+) (setup|hold) (-?\d+(?:\.\d+)?) ps (\S+) -> (\S+)$")
CHECKS = ("setup", "hold")
CORNERS = ("SS", "FF")
# a slack this large means no constrained path
UNCONSTRAINED_PS = 1e20


def read_slacks(path, corner):
    """{(enable, check): slack in ps} of one through-slack file at one corner."""
    if not Path(path).is_file():
        raise ValueError(f"{path} is missing")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    header = HEADER.match(lines[0]) if lines else None
    if not header or header.group(1) != "func" or header.group(2) != corner:
        raise ValueError(f"{path}: the first line is not '# func at {corner} (...)'")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        match = SLACK.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: does not parse: {line}")
        key = (match.group(1), match.group(2))
        value = float(match.group(3))
        if key in slacks:
            raise ValueError(f"{path}:{number}: {key[1]} of {key[0]} a second time")
        if abs(value) > UNCONSTRAINED_PS:
            raise ValueError(f"{path}:{number}: no constrained {key[1]} path through {key[0]}")
        slacks[key] = value
    return slacks


def check_complete(slacks, enables, path):
    """Every enable asked for has both checks, and no other enable is there."""
    missing = [f"{check} of {enable}" for enable in enables for check in CHECKS if (enable, check) not in slacks]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    extra = sorted({enable for enable, _ in slacks if enable not in enables})
    if extra:
        raise ValueError(f"{path} holds enables not asked for: {', '.join(extra)}")


def figure_line(name, values):
    """NAME value limit PASS|FAIL for the worst of the values, against 0."""
    worst = min(values)
    return f"{name} {worst:.1f} 0 {'PASS' if worst >= 0 else 'FAIL'}"


def report_lines(by_corner, enables):
    width = max(len(enable) for enable in enables)
    lines = [
        "SRAM clock gates' enables of lpm_band, func: worst slack through each enable in ps",
        "",
        f"{'enable':<{width}}  setup SS   hold SS  setup FF   hold FF",
    ]
    for enable in enables:
        values = [by_corner[corner][(enable, check)] for corner in CORNERS for check in CHECKS]
        lines.append(f"{enable:<{width}}" + "".join(f"{value:>10.1f}" for value in values))
    lines.append("")
    for corner in CORNERS:
        for check in CHECKS:
            values = [by_corner[corner][(enable, check)] for enable in enables]
            lines.append(figure_line(f"sram_gate_{check}_slack_ps_{corner.lower()}", values))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, help="through_slack.tcl's file of func at SS")
    parser.add_argument("--ff", required=True, help="through_slack.tcl's file of func at FF")
    parser.add_argument("--enables", required=True, help="the enable pins, separated by spaces")
    parser.add_argument("--out", required=True, help="text report to write")
    args = parser.parse_args()

    enables = args.enables.split()
    if not enables:
        print("sram gate slack: no enable given", file=sys.stderr)
        return 1
    by_corner = {}
    try:
        for corner, path in (("SS", args.ss), ("FF", args.ff)):
            by_corner[corner] = read_slacks(path, corner)
            check_complete(by_corner[corner], enables, path)
    except ValueError as error:
        print(f"sram gate slack: {error}", file=sys.stderr)
        return 1

    lines = report_lines(by_corner, enables)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(line.endswith(" FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
