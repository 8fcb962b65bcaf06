#!/usr/bin/env python3
"""One line of the seed study: a seed's global route overflow, wire and setup and hold at GR.

Inputs: the seed, the global route log (5_1_grt.log) and the stage figures
(figures.json of report_stage.tcl at global route). Output on stdout: the
overflow of the final congestion report (GRT-0096) by layer, its gcell edges
(GRT-9010, 0 where the router does not print it), the wire length
(GRT-0018), and the func setup and hold slacks at SS and FF.
"""

import argparse
import json
import re
import sys


def final_report(log_text):
    """Overflow tracks a layer from the last GRT-0096 table, as {layer: tracks}."""
    start = log_text.rfind("GRT-0096")
    if start < 0:
        sys.exit("seed_summary: no GRT-0096 congestion report in the log")
    overflow = {}
    for line in log_text[start:].splitlines()[1:]:
        fields = line.split()
        if fields and fields[0] == "Total":
            break
        if len(fields) == 9 and fields[0].startswith("M"):
            overflow[fields[0]] = int(fields[8])
    return overflow


def overflow_edges(log_text):
    """Gcell edges over the derated capacity from GRT-9010, or 0 without it."""
    matches = re.findall(r"GRT-9010\].*?(\d+) gcell edges", log_text)
    return int(matches[-1]) if matches else 0


def wire_length(log_text):
    matches = re.findall(r"GRT-0018\] Total wirelength: (\d+) um", log_text)
    if not matches:
        sys.exit("seed_summary: no GRT-0018 wire length in the log")
    return int(matches[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seed")
    parser.add_argument("grt_log")
    parser.add_argument("figures")
    args = parser.parse_args()

    with open(args.grt_log) as log_file:
        log_text = log_file.read()
    with open(args.figures) as figures_file:
        figures = json.load(figures_file)
    overflow = final_report(log_text)
    by_layer = " ".join(f"{layer}:{tracks}" for layer, tracks in overflow.items() if tracks)
    slow = figures["slack_slow"]
    fast = figures["slack_fast"]
    print(f"seed {args.seed}: overflow {overflow_edges(log_text)} edges, "
          f"{sum(overflow.values())} tracks ({by_layer or 'none'}), wire {wire_length(log_text)} um, "
          f"setup SS {slow['setup_wns_ps']:+.1f} ps, hold SS {slow['hold_wns_ps']:+.1f} ps, "
          f"hold FF {fast['hold_wns_ps']:+.1f} ps")


if __name__ == "__main__":
    main()
