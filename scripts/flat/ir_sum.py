"""Static IR drop of both levels added at each partition's supply pins, per rail, from the two sign-off ir folders."""

import argparse
import csv
import re
import sys
from pathlib import Path

# The specification's limit, pad to transistor, and the plan's split of it
TOTAL_LIMIT_PCT = 2.0
TOP_SHARE_PCT = 1.5
PARTITION_SHARE_PCT = 0.5


class InputError(Exception):
    pass


def supply_voltage(log):
    """The net's supply voltage as the power grid analysis printed it."""
    if not log.is_file():
        raise InputError(f"{log} is missing")
    match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", log.read_text())
    if not match:
        raise InputError(f"{log} gives no supply voltage")
    return float(match.group(1))


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with path.open(newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise InputError(f"{path} holds no instance voltages")
    return rows


def drop_mv(voltage, supply):
    """Drop from the ideal rail: below the supply on a power net, above 0 on a ground net."""
    return 1000.0 * (supply - voltage if supply > 0 else voltage)


def rails(folder):
    """The nets that sign-off analysed in the partition's ir folder, with their supply voltages."""
    if not folder.is_dir():
        raise InputError(f"{folder} is missing")
    found = {}
    for path in sorted(folder.glob("*.voltage.csv")):
        net = path.name[: -len(".voltage.csv")]
        found[net] = supply_voltage(folder / f"{net}.log")
    if not found:
        raise InputError(f"{folder} holds no *.voltage.csv")
    return found


def worst_drop(rows, supply):
    """The worst drop over every pin of the level, in mV, and where it is."""
    worst = max(rows, key=lambda row: drop_mv(float(row["Voltage"]), supply))
    return drop_mv(float(worst["Voltage"]), supply), worst["Instance"]


def partition_pin_drops(rows, supply, pattern):
    """The top's worst drop at each partition's pins, in mV, with the pins' layers."""
    drops = {}
    layers = set()
    for row in rows:
        if not re.fullmatch(pattern, row["Instance"]):
            continue
        layers.add(row.get("Layer", "?"))
        value = drop_mv(float(row["Voltage"]), supply)
        drops[row["Instance"]] = max(value, drops.get(row["Instance"], value))
    return drops, layers


def verdict(name, value, limit):
    return f"{name} {value:.3f} {limit:g} {'PASS' if value <= limit else 'FAIL'}"


def sum_rail(net, top_folder, band_folder, net_supply, rail_supply, pattern):
    """Report lines and figure lines of one rail."""
    top_rows = read_voltages(top_folder / f"{net}.voltage.csv")
    top_supply = supply_voltage(top_folder / f"{net}.log")
    if top_supply != net_supply:
        raise InputError(f"{net} was analysed at {top_supply} V at the top and {net_supply} V in the partition")
    band_mv, band_where = worst_drop(read_voltages(band_folder / f"{net}.voltage.csv"), net_supply)
    drops, layers = partition_pin_drops(top_rows, net_supply, pattern)
    if not drops:
        raise InputError(f"{top_folder / (net + '.voltage.csv')} has no pins of instances matching {pattern}")
    rail_mv = 1000.0 * rail_supply
    lines = [f"{net}: partition's own worst {band_mv:.3f} mV at {band_where}; top at the partitions' pins "
             f"on {', '.join(sorted(layers))}:"]
    totals = []
    for name in sorted(drops):
        total = drops[name] + band_mv
        totals.append(total)
        lines.append(f"  {name:<10} top {drops[name]:7.3f} mV + partition {band_mv:7.3f} mV = {total:7.3f} mV "
                     f"({100.0 * total / rail_mv:.3f}%)")
    top_worst = max(drops.values())
    figures = [
        verdict(f"ir_sum_{net}_pct", 100.0 * max(totals) / rail_mv, TOTAL_LIMIT_PCT),
        verdict(f"ir_top_{net}_pct", 100.0 * top_worst / rail_mv, TOP_SHARE_PCT),
        verdict(f"ir_partition_{net}_pct", 100.0 * band_mv / rail_mv, PARTITION_SHARE_PCT),
    ]
    return lines, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, type=Path, help="the top's sign-off ir folder")
    parser.add_argument("--band-ir", required=True, type=Path, help="the partition's sign-off ir folder")
    parser.add_argument("--instances", default=r"u_band[0-9]+", help="regular expression of the partition instances")
    parser.add_argument("--out", required=True, type=Path, help="text report to write")
    args = parser.parse_args()

    try:
        band_rails = rails(args.band_ir)
        supply = max(band_rails.values())
        if supply <= 0:
            raise InputError(f"{args.band_ir} has no power net with a supply voltage")
        lines = [f"IR drop of both levels, rail {supply:g} V; limit {TOTAL_LIMIT_PCT:g}% "
                 f"({10.0 * TOTAL_LIMIT_PCT * supply:.1f} mV), planned {TOP_SHARE_PCT:g}% top plus "
                 f"{PARTITION_SHARE_PCT:g}% partition", ""]
        figures = []
        for net in sorted(band_rails):
            net_lines, net_figures = sum_rail(net, args.top_ir, args.band_ir, band_rails[net], supply,
                                              args.instances)
            lines += net_lines
            figures += net_figures
    except InputError as error:
        print(f"ir sum: {error}", file=sys.stderr)
        return 1

    report = lines + [""] + figures
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if any(line.endswith("FAIL") for line in figures) else 0


if __name__ == "__main__":
    sys.exit(main())
