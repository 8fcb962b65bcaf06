#!/usr/bin/env python3
"""Sign-off's power groups of the partition and the top, from each level's report.json and power/instances.tsv and the partition's limits (power.macro_mw); prints an RST table and the report lines it used.

BAND and TOP are copies of build/signoff/lpm_band and build/signoff/lpm_top.
The SRAM allowance is power.macro_mw summed over the partition's SRAM
instances; at the top each partition counts with its own run's power, so the
top's allowance is one partition's times the partitions in its table.
Exit 1 on a missing file, an unparsed line or figures that do not add up
(an instance table cut at a line's end no longer gives power_mw).
"""

import argparse
import sys
from pathlib import Path

from power_inputs import SRAM_CELLS, InputError, power_run, read_instances, read_limits, read_report
from rst_table import simple_table

ROWS = [("power_mw", "power_mw"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
        ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
        ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro_power_mw")]
TOLERANCE_MW = 0.01


def allowance_mw(instances, macro_mw: dict) -> float:
    """power.macro_mw over the SRAM instances of a partition."""
    srams = [row.cell for row in instances if row.cell in SRAM_CELLS]
    missing = sorted({cell for cell in srams if cell not in macro_mw})
    if not srams or missing:
        raise InputError(f"no SRAM instances or no power.macro_mw for {missing}")
    return sum(float(macro_mw[cell]) for cell in srams)


def level(folder: Path) -> tuple[dict, list]:
    return read_report(folder / "report.json"), read_instances(folder / "power/instances.tsv")


def check_sums(name: str, figures: dict, extra_mw: float) -> None:
    """Groups add up to power_mw; internal, switching and leakage add up to it less extra_mw."""
    groups = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                          "combinational_power_mw", "macro_power_mw"))
    kinds = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(groups - figures["power_mw"]) > TOLERANCE_MW or abs(kinds + extra_mw - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"{name}: groups {groups:.3f} or kinds {kinds:.3f} + {extra_mw:.3f} do not give "
                         f"power_mw {figures['power_mw']:.3f}")


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--band", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--band-limits", type=Path, required=True)
    args = parser.parse_args()
    try:
        band, band_rows = level(args.band)
        top, top_rows = level(args.top)
        limits = read_limits(args.band_limits)
        allowance = allowance_mw(band_rows, limits["macro_mw"])
        partitions = sum(1 for row in top_rows if row.cell == "lpm_band")
        top_own = sum(row.total_w for row in top_rows) * 1e3
        band_fig, top_fig = band["figures"], top["figures"]
        if partitions == 0 or abs(top_fig["power_mw"] - partitions * band_fig["power_mw"] - top_own) > TOLERANCE_MW:
            raise InputError(f"top: {top_fig['power_mw']:.3f} mW is not {partitions} x "
                             f"{band_fig['power_mw']:.3f} + {top_own:.3f} mW of its own cells")
        band_table = sum(row.total_w for row in band_rows) * 1e3 + allowance
        if abs(band_table - band_fig["power_mw"]) > TOLERANCE_MW:
            raise InputError(f"lpm_band: instances.tsv and the allowance give {band_table:.3f} mW, "
                             f"report.json {band_fig['power_mw']:.3f} mW")
        check_sums("lpm_band", band_fig, allowance)
        check_sums("lpm_top", top_fig, partitions * band_fig["power_mw"])
    except InputError as error:
        sys.exit(f"groups_table: {error}")

    rows = [["figure (mW, TT, estimate)", "lpm_band", "lpm_top"]]
    for key, label in ROWS:
        rows.append([label, f"{band_fig[key]:,.3f}", f"{top_fig[key]:,.3f}"])
    top_allowance = partitions * allowance
    rows.append(["SRAM allowance (power.macro_mw)", f"{allowance:,.3f}", f"{top_allowance:,.3f}"])
    rows.append(["macro_power_mw less allowance", f"{band_fig['macro_power_mw'] - allowance:,.3f}",
                 f"{top_fig['macro_power_mw'] - top_allowance:,.3f}"])
    rows.append(["power_mw less allowance", f"{band_fig['power_mw'] - allowance:,.3f}",
                 f"{top_fig['power_mw'] - top_allowance:,.3f}"])
    rows.append(["partitions at their own run", "n/a", f"{partitions} x {band_fig['power_mw']:,.3f}"])
    rows.append(["top's own cells (instances.tsv)", "n/a", f"{top_own:,.3f}"])
    rows.append(["workload run", power_run(band), power_run(top)])
    rows.append(["workload_ns", f"{band_fig['workload_ns']:,.3f}", f"{top_fig['workload_ns']:,.3f}"])
    print(simple_table(rows))
    print()
    for name, report in (("lpm_band", band), ("lpm_top", top)):
        print(f"{name} report.json, verdict {report['verdict']}, release {report['release']}:")
        for item, text in report["items"].items():
            print(f"  power/{item}: {text}")
        for note in report["notes"]:
            print(f"  note: {note}")


if __name__ == "__main__":
    main()
