"""Failing endpoints sorted by class: endpoint count, WNS and TNS of each class.

Reads sign-off's endpoint table of one mode and corner (timing/MODE/CORNER/sta.tsv,
its 'slack' rows) or a flat timing session file (scripts/flat/flat_timing.tcl,
its 'failing' rows), and sorts every endpoint with negative slack into the
classes of the speed-grade plan. A row that is neither of these kinds, or a
slack that does not parse, stops the script.

    endpoint_classes.py --tsv so/timing/func/SS/sta.tsv --check setup --label band
    endpoint_classes.py --flat flat/timing/func_ss.txt --check setup --label flat
"""

import argparse
import re
import sys
from pathlib import Path

CLASSES = (
    "scan lockup latches and rst_n",
    "clock-gate enables",
    "SRAM reads and writes",
    "DSP input to register",
    "register to DSP output",
    "partition ports",
    "lanes",
    "accumulate and banks",
    "readout and phase generator",
    "crossbar and spine",
    "ingress counters and frame state",
    "other",
)

DSP_INPUTS = re.compile(r"^ig_(valid|sof|data)")
DSP_OUTPUTS = re.compile(r"^(ig_ready|snap_req)$")
SRAM = re.compile(r"u_ram/")
GATE_ENABLE = re.compile(r"u_icg/(ENA|SE)$")
RESET_OR_LOCKUP = re.compile(r"(scan_lockup|u_rst_sync\.|^rst_n$|/rst_n$)")
BAND_PIN = re.compile(r"^u_band\d+/[a-z_]+(\[\d+\])?$")
UNIT_CLASSES = (
    (re.compile(r"u_lane\."), "lanes"),
    (re.compile(r"(u_acc_wr\.|u_bank\.|u_ro_port\.)"), "accumulate and banks"),
    (re.compile(r"u_readout\."), "readout and phase generator"),
    (re.compile(r"(u_xbar|u_bcast\.|u_cap_wr\.)"), "crossbar and spine"),
    (re.compile(r"u_ingress\."), "ingress counters and frame state"),
)


def is_port(name):
    return "/" not in name


def class_of(start, end, launch=None, capture=None):
    """The class of one path, by its startpoint and endpoint names."""
    if RESET_OR_LOCKUP.search(start) or RESET_OR_LOCKUP.search(end):
        return "scan lockup latches and rst_n"
    if GATE_ENABLE.search(end):
        return "clock-gate enables"
    if SRAM.search(start) or SRAM.search(end):
        return "SRAM reads and writes"
    if is_port(start) and DSP_INPUTS.search(start):
        return "DSP input to register"
    if is_port(end) and DSP_OUTPUTS.search(end):
        return "register to DSP output"
    if launch is not None and launch != capture:
        return "partition ports"
    if is_port(start) or is_port(end) or BAND_PIN.search(start) or BAND_PIN.search(end):
        return "partition ports"
    for pattern, name in UNIT_CLASSES:
        if pattern.search(end):
            return name
    return "other"


def read_tsv(path, side):
    """(slack_ps, start, end, None, None) of each endpoint row of a sign-off table."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            sys.exit(f"endpoint_classes: {path}:{number}: a slack row with {len(fields)} fields")
        try:
            slack_ps = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"endpoint_classes: {path}:{number}: slack '{fields[4]}' does not parse")
        rows.append((slack_ps, fields[6], fields[5], None, None))
    return rows


def read_flat(path, check):
    """(slack_ps, start, end, launch, capture) of each failing row of a flat session file."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "failing" or fields[1] != check:
            continue
        if len(fields) != 7:
            sys.exit(f"endpoint_classes: {path}:{number}: a failing row with {len(fields)} fields")
        try:
            slack_ps = float(fields[2])
        except ValueError:
            sys.exit(f"endpoint_classes: {path}:{number}: slack '{fields[2]}' does not parse")
        rows.append((slack_ps, fields[5], fields[6], fields[3], fields[4]))
    return rows


def tabulate(rows, below):
    """Per class: count, WNS, TNS and the worst path, over the rows with slack under below (ps)."""
    table = {}
    for slack_ps, start, end, launch, capture in rows:
        if slack_ps >= below:
            continue
        name = class_of(start, end, launch, capture)
        entry = table.setdefault(name, {"count": 0, "wns": 0.0, "tns": 0.0, "worst": ""})
        entry["count"] += 1
        entry["tns"] += min(slack_ps, 0.0)
        if slack_ps < entry["wns"] or entry["count"] == 1:
            entry["wns"] = slack_ps
            entry["worst"] = f"{start} -> {end}"
    return table


def print_table(label, check, rows, table, below):
    failing = sum(entry["count"] for entry in table.values())
    print(f"{label} {check}: {len(rows)} endpoints read, {failing} with slack under {below:g} ps")
    print(f"{'class':34} {'under':>8} {'WNS ps':>9} {'TNS ps':>10}  worst path")
    for name in CLASSES:
        if name not in table:
            continue
        entry = table[name]
        print(f"{name:34} {entry['count']:>8} {entry['wns']:>9.1f} {entry['tns']:>10.1f}  {entry['worst']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--tsv", help="sign-off's sta.tsv of one mode and corner")
    source.add_argument("--flat", help="a flat timing session file")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--label", default="")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints under this slack, in ps")
    args = parser.parse_args()

    side = "max" if args.check == "setup" else "min"
    rows = read_tsv(args.tsv, side) if args.tsv else read_flat(args.flat, args.check)
    if not rows:
        sys.exit(f"endpoint_classes: no {args.check} rows in {args.tsv or args.flat}")
    print_table(args.label, args.check, rows, tabulate(rows, args.below), args.below)


if __name__ == "__main__":
    main()
