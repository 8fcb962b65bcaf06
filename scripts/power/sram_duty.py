#!/usr/bin/env python3
"""SRAM port duty of each lpm_band in one or more bench logs written by sram_duty_sim.py (sram_duty_count's SRAM_DUTY lines): prints an RST table, one row a run and group of partitions with the same counts.

Duty is the clock edges at which a port's enable is high over all clock edges
of the run. Exit 1 on a missing log, a run without BENCH PASS, no SRAM_DUTY
line or a line that does not parse.
"""

import argparse
import sys
from pathlib import Path

from power_inputs import DUTY_PORTS, InputError, read_duty_log
from rst_table import simple_table

ENABLES = {"capture_ce": "u_capture_ram ce_in", "partner_ce": "u_partner_ram ce_in",
           "bank0_wen": "g_lane[0] wen_in", "bank0_ren": "g_lane[0] ren_in",
           "bank1_wen": "g_lane[1] wen_in", "bank1_ren": "g_lane[1] ren_in"}


def groups(counts: dict[str, dict[str, int]]) -> list[tuple[list[str], dict[str, int]]]:
    """Partitions with equal counts, in the log's order."""
    found: list[tuple[list[str], dict[str, int]]] = []
    for name, values in counts.items():
        for names, seen in found:
            if seen == values:
                names.append(name)
                break
        else:
            found.append(([name], values))
    return found


def label(names: list[str]) -> str:
    """Instance path below the bench, shortened for a group."""
    paths = [name.rsplit(".", 1)[0] for name in names]
    if len(paths) == 1:
        return paths[0]
    return f"{paths[0]} to {paths[-1].split('.')[-1]} ({len(paths)} alike)"


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", type=Path, nargs="+", help="RUN.log of sram_duty_sim.py")
    args = parser.parse_args()
    rows = [["run", "partition", "cycles", *[ENABLES[port] for port in DUTY_PORTS]]]
    try:
        for log in args.logs:
            for names, values in groups(read_duty_log(log)):
                cycles = values["cycles"]
                if cycles == 0:
                    raise InputError(f"{log}: no clock edge counted")
                cells = [f"{values[port]:,} = {values[port] / cycles:.3%}" for port in DUTY_PORTS]
                rows.append([log.stem, label(names), f"{cycles:,}", *cells])
    except InputError as error:
        sys.exit(f"sram_duty: {error}")
    print(simple_table(rows))


if __name__ == "__main__":
    main()
