"""Flat clock report: insertion by class of sink, partition clock ports, whole-domain skew and its split, from the arrivals of flat_clock.tcl."""

import argparse
import statistics
import sys
from pathlib import Path

# Limits of the specification's clocking table, in ps
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
PORT_INSERTION_BUDGET = 330.0
PARTITION_INSERTION_BUDGET = 250.0
PARTITION_SKEW_LIMIT = 40.0
PORT_SPREAD_LIMIT = 20.0
TOP_OFFSET_LIMIT = 20.0


def read_arrivals(path):
    """Rows {class, level, pin, nominal, derated} and the header's counts."""
    rows = []
    header = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            header = line
            continue
        fields = line.split("\t")
        if fields[0] == "class":
            continue
        rows.append({
            "class": fields[0], "level": fields[1], "pin": fields[2],
            "nominal": float(fields[3]), "derated": float(fields[4]),
        })
    return header, rows


def spread(values):
    return max(values) - min(values)


def verdict(name, value, limit):
    return f"{name} {value:.1f} {limit:g} {'PASS' if value <= limit else 'FAIL'}"


def not_applicable(name, limit, reason):
    return f"{name} n/a {limit:g} N/A ({reason})"


def class_table(rows):
    """min, mean and max of each class of sink over the top or over all
    partitions, nominal and derated."""
    lines = ["class                               level        sinks    nominal min/mean/max     derated max"]
    groups = {}
    for row in rows:
        level = "top" if row["level"] == "top" else "partitions"
        groups.setdefault((row["class"], level), []).append(row)
    for (sink_class, level), chosen in sorted(groups.items()):
        nominal = [row["nominal"] for row in chosen]
        derated = [row["derated"] for row in chosen]
        lines.append(
            f"{sink_class:<35} {level:<12} {len(chosen):>5}   {min(nominal):7.1f} {statistics.mean(nominal):7.1f} "
            f"{max(nominal):7.1f}   {max(derated):9.1f}"
        )
    return lines


def partition_levels(rows, design):
    """The levels that are partitions: every level but the top's, or the
    partition itself where it is timed alone."""
    levels = sorted({row["level"] for row in rows if row["level"] != "top"})
    return levels if levels else [design]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="arrivals of flat_clock.tcl")
    parser.add_argument("--out", required=True, help="text report to write")
    parser.add_argument("--corner", default="SS", help="corner of the arrivals; figures of another than SS get its name")
    args = parser.parse_args()
    suffix = "" if args.corner == "SS" else f"_{args.corner.lower()}"

    if not Path(args.arrivals).is_file():
        print(f"flat clock: arrivals {args.arrivals} are missing", file=sys.stderr)
        return 1
    header, rows = read_arrivals(args.arrivals)
    sinks = [row for row in rows if row["class"] != "port"]
    ports = [row for row in rows if row["class"] == "port"]
    if not sinks or not ports:
        print(f"flat clock: {args.arrivals} holds no sinks or no partition clock port", file=sys.stderr)
        return 1
    design = header.split()[2].rstrip(",") if header else "design"
    alone = any(row["level"] == design for row in rows)

    lines = [f"Flat clock report: {header.lstrip('# ')}",
             f"late arrival in ps from the clock pin at nominal {args.corner}, propagated; derated with the constraints' 5%",
             ""]
    lines += class_table(rows)
    lines.append("")

    # Partitions: clock port, insertion behind it and skew inside
    lines.append("partition      port   sinks  min     max     skew   behind port")
    partition_skews = []
    behind_port = []
    port_arrivals = []
    for level in partition_levels(rows, design):
        inside = [row["nominal"] for row in sinks if row["level"] == level]
        port = [row["nominal"] for row in ports if row["level"] == level]
        if not inside or not port:
            print(f"flat clock: partition {level} has no sinks or no clock port", file=sys.stderr)
            return 1
        partition_skews.append(spread(inside))
        behind_port.append(max(inside) - min(port))
        port_arrivals.append(min(port))
        lines.append(f"{level:<13} {min(port):6.1f} {len(inside):6d} {min(inside):7.1f} {max(inside):7.1f} "
                     f"{spread(inside):6.1f} {max(inside) - min(port):8.1f}")
    lines.append("")

    # Top flops against the partitions' mean flop arrival
    partition_flops = [row["nominal"] for row in sinks if row["class"] == "flop" and row["level"] != "top"]
    if alone:
        partition_flops = [row["nominal"] for row in sinks if row["class"] == "flop"]
    top_flops = [row["nominal"] for row in sinks if row["class"] == "flop" and row["level"] == "top" and not alone]
    partition_mean = statistics.mean(partition_flops)
    lines.append(f"partition flops' mean arrival {partition_mean:.1f} ps over {len(partition_flops)} flops")
    if top_flops:
        lines.append(f"top flops {len(top_flops)}: {min(top_flops) - partition_mean:+.1f} to "
                     f"{max(top_flops) - partition_mean:+.1f} ps from that mean")
    lines.append("")

    nominal = [row["nominal"] for row in sinks]
    derated = [row["derated"] for row in sinks]
    lines.append(f"insertion derated {max(derated):.1f} ps (reported beside the nominal figure, not judged)")
    figures = [
        verdict("flat_insertion_ps", max(nominal), INSERTION_LIMIT),
        verdict("flat_skew_ps", spread(nominal), SKEW_LIMIT),
        verdict("flat_partition_skew_ps", max(partition_skews), PARTITION_SKEW_LIMIT),
        verdict("flat_partition_insertion_ps", max(behind_port), PARTITION_INSERTION_BUDGET),
    ]
    if alone:
        figures += [
            not_applicable("flat_port_insertion_ps", PORT_INSERTION_BUDGET, "no top"),
            not_applicable("flat_port_spread_ps", PORT_SPREAD_LIMIT, "one partition"),
            not_applicable("flat_top_offset_ps", TOP_OFFSET_LIMIT, "no top flops"),
        ]
    else:
        top_offset = max(abs(value - partition_mean) for value in top_flops) if top_flops else None
        figures += [
            verdict("flat_port_insertion_ps", max(port_arrivals), PORT_INSERTION_BUDGET),
            verdict("flat_port_spread_ps", spread(port_arrivals), PORT_SPREAD_LIMIT),
            verdict("flat_top_offset_ps", top_offset, TOP_OFFSET_LIMIT) if top_offset is not None
            else not_applicable("flat_top_offset_ps", TOP_OFFSET_LIMIT, "no top flops on the clock"),
        ]

    figures = [line.replace("_ps ", f"_ps{suffix} ", 1) for line in figures]
    report = lines + figures
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if any(line.endswith("FAIL") for line in figures) else 0


if __name__ == "__main__":
    sys.exit(main())
