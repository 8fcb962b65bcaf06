#!/usr/bin/env python3
"""The six SRAM clock pins of the partition: their Liberty energy, activity and power, each port's access duty, and the power left once each pin is gated by its own access, or on a gated layout the gates' and buffers' power and what the gates saved; from sign-off's activity, instance table and SRAM Liberty copies, the final netlist and the limits. Prints RST tables.

BAND and TOP are copies of build/signoff/lpm_band and build/signoff/lpm_top
(report.json, power/instances.tsv, power/macro*.lib, activity/activity.tcl).
A pin's power is its toggle rate times the Liberty energy of an edge, half the
edges rising; the sum over every pin of an SRAM must give the instance's
internal power in instances.tsv, or the script stops. A port's duty is the
share of the run that its enable is high in the activity, which is the share
of clock edges at which it is high in a run without delays. Clock edges
are counted from the activity of the port clk_core. A pin's path is the
cells named sram_clock* and the clock gates (ICG) between it and the tree.
On a layout whose pins run free, gated, a pin takes the edges of the cycles
with access only: its power times the duty. On a layout whose pins sit
behind a clock gate, the pins' measured power and pulses are set beside
their free-running power (clk_core's rate times the Liberty energy), and
the gates and buffers of each path are listed with their power.
Exit 1 on a missing file, an unparsed line or a sum that does not match.
"""

import argparse
import re
import sys
from pathlib import Path

from power_inputs import (SRAM_CELLS, InputError, liberty_cell, net_drivers, read_activity, read_duty_log,
                          read_instances, read_liberty_energy, read_limits, read_netlist_cells, read_report)
from rst_table import simple_table

# clock pin -> the enable of its port
CLOCK_PINS = {"fakeram7_64x256": {"clk": "ce_in"}, "fakeram7_128x64": {"clk": "ce_in"},
              "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"}}
# clock pin -> sram_duty_count's port
DUTY_PORT = {("u_capture_ram.u_ram", "clk"): "capture_ce", ("u_partner_ram.u_ram", "clk"): "partner_ce",
             ("g_lane[0].u_bank.u_ram", "wclk"): "bank0_wen", ("g_lane[0].u_bank.u_ram", "rclk"): "bank0_ren",
             ("g_lane[1].u_bank.u_ram", "wclk"): "bank1_wen", ("g_lane[1].u_bank.u_ram", "rclk"): "bank1_ren"}
MATCH_SHARE = 0.001
PJ = 1e-12
PATH_NAMES = re.compile(r"^sram_clock")
GATE_CELLS = re.compile(r"^ICG")
PATH_DEPTH = 4


def energies(band: Path) -> dict[str, dict]:
    """cell -> Liberty energy table, from sign-off's copies power/macro*.lib."""
    tables = {}
    for lib in sorted((band / "power").glob("macro*.lib")):
        tables[liberty_cell(lib)] = read_liberty_energy(lib)
    missing = [cell for cell in SRAM_CELLS if cell not in tables]
    if missing:
        raise InputError(f"{band / 'power'}: no Liberty for {missing}")
    return tables


def pin_power_w(rate: float, energy: dict) -> float:
    """Internal power of a pin: half its transitions rise, half fall."""
    return rate / 2 * (energy["rise"] + energy["fall"]) * PJ


def instance_pins(activity: dict, instance: str) -> dict[str, tuple[float, float]]:
    """The activity of every pin of one instance: pin (bus bits kept) -> (rate, high share)."""
    prefix = instance + "."
    return {name[len(prefix):]: value for name, value in activity.items()
            if name.startswith(prefix) and "." not in name[len(prefix):]}


def check_instance(name: str, cell: str, pins: dict, table: dict, internal_w: float) -> tuple[float, float]:
    """Liberty energy times activity over the scalar pins of an SRAM against instances.tsv.

    Sign-off's power books the energy of scalar pins only: the bus pins' own
    energy is returned apart, as not booked.
    """
    booked = unbooked = 0.0
    for pin, (rate, _) in pins.items():
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in table:
            continue
        if table[base]["bus"]:
            unbooked += pin_power_w(rate, table[base])
        else:
            booked += pin_power_w(rate, table[base])
    if abs(booked - internal_w) > MATCH_SHARE * internal_w:
        raise InputError(f"{name} ({cell}): Liberty x activity gives {booked * 1e3:.4f} mW, "
                         f"instances.tsv {internal_w * 1e3:.4f} mW internal")
    return booked, unbooked


def clock_paths(netlist: Path, nets: set[str]) -> dict[str, list[tuple[str, str]]]:
    """Each pin net's path up to the tree: net -> [(instance, cell)], pin side first.

    The walk follows buffers named sram_clock* and clock gates, and stops at
    any other driver (the tree's own buffers).
    """
    paths = {net: [] for net in nets}
    frontier = {net: net for net in nets}
    for _ in range(PATH_DEPTH):
        drivers = net_drivers(netlist, set(frontier))
        following = {}
        for net, start in frontier.items():
            if net not in drivers:
                continue
            instance, cell, source = drivers[net]
            if not (PATH_NAMES.match(instance) or GATE_CELLS.match(cell)):
                continue
            paths[start].append((instance, cell))
            following[source] = start
        if not following:
            break
        frontier = following
    return paths


def other_duty(log: Path) -> dict[str, float]:
    """Mean duty of each port over the partitions of another run's duty log."""
    counts = read_duty_log(log).values()
    return {port: sum(c[port] / c["cycles"] for c in counts) / len(counts) for port in DUTY_PORT.values()}


def gather(args) -> dict:
    """Every figure of the three tables."""
    report = read_report(args.band / "report.json")
    top = read_report(args.top / "report.json")
    rows = {row.name: row for row in read_instances(args.band / "power/instances.tsv")}
    top_own_w = sum(row.total_w for row in read_instances(args.top / "power/instances.tsv"))
    activity = read_activity(args.band / "activity/activity.tcl")
    libs = energies(args.band)
    srams = read_netlist_cells(args.netlist, SRAM_CELLS)
    if sorted(srams) != sorted(name for name, row in rows.items() if row.cell in SRAM_CELLS):
        raise InputError(f"SRAM instances of {args.netlist} differ from instances.tsv")
    nets = {conn[pin] for cell, conn in srams.values() for pin in CLOCK_PINS[cell]}
    paths = clock_paths(args.netlist, nets)
    if "clk_core" not in activity:
        raise InputError(f"{args.band / 'activity/activity.tcl'}: no activity of the port clk_core")
    clock_rate = activity["clk_core"][0]
    pins, checks = [], []
    for name in sorted(srams):
        cell, conn = srams[name]
        own = instance_pins(activity, name)
        booked, unbooked = check_instance(name, cell, own, libs[cell], rows[name].internal_w)
        clock_w = 0.0
        for pin, enable in CLOCK_PINS[cell].items():
            if pin not in own or enable not in own:
                raise InputError(f"activity has no {name}.{pin} or {name}.{enable}")
            rate, _ = own[pin]
            power = pin_power_w(rate, libs[cell][pin])
            clock_w += power
            net = conn[pin]
            chain = paths[net]
            missing = [instance for instance, _ in chain if instance not in rows]
            if missing:
                raise InputError(f"instances.tsv has no {missing}")
            pins.append({"instance": name, "cell": cell, "pin": pin, "net": net, "rate": rate,
                         "energy": libs[cell][pin], "power_w": power, "enable": enable,
                         "duty": own[enable][1], "chain": chain,
                         "chain_w": sum(rows[c[0]].total_w for c in chain),
                         "gated": any(GATE_CELLS.match(c[1]) for c in chain),
                         "free_w": pin_power_w(clock_rate, libs[cell][pin])})
        checks.append({"instance": name, "cell": cell, "internal_w": rows[name].internal_w,
                       "liberty_w": booked, "bus_w": unbooked, "clock_w": clock_w})
    if args.duty_log:
        duty = other_duty(args.duty_log)
        for pin in pins:
            key = (pin["instance"], pin["pin"])
            if key not in DUTY_PORT:
                raise InputError(f"no counter port for {key}")
            pin["other_duty"] = duty[DUTY_PORT[key]]
    gated = {pin["gated"] for pin in pins}
    if len(gated) != 1:
        raise InputError("some SRAM clock pins sit behind a clock gate and some do not")
    return {"report": report, "top": top, "other": args.duty_log.stem if args.duty_log else None,
            "top_own_w": top_own_w, "pins": pins, "checks": checks, "rows": rows, "gated": gated.pop(),
            "cycles": figures_cycles(report, clock_rate),
            "band_goal": read_limits(args.band_limits)["power_goal_mw"],
            "top_goal": read_limits(args.top_limits)["power_goal_mw"],
            "partitions": round((top["figures"]["power_mw"] - top_own_w * 1e3) / report["figures"]["power_mw"])}


def figures_cycles(report: dict, clock_rate: float) -> float:
    """Clock edges of the run: workload_ns times clk_core's rising edges."""
    return report["figures"]["workload_ns"] * 1e-9 * clock_rate / 2


def pin_table(data: dict) -> str:
    power_mw = data["report"]["figures"]["power_mw"]
    rows = [["instance", "pin", "net", "toggles (1/ns)", "pJ an edge", "pin (mW)", "share", "drivers (mW)"]]
    for pin in data["pins"]:
        energy = pin["energy"]
        rows.append([pin["instance"], pin["pin"], pin["net"], f"{pin['rate'] * 1e-9:.4f}",
                     f"{energy['rise']:.3f} / {energy['fall']:.3f}", f"{pin['power_w'] * 1e3:.3f}",
                     f"{pin['power_w'] * 1e3 / power_mw:.1%}", f"{pin['chain_w'] * 1e3:.3f}"])
    clock = sum(pin["power_w"] for pin in data["pins"]) * 1e3
    chain = sum(pin["chain_w"] for pin in data["pins"]) * 1e3
    rows.append(["six pins", "", "", "", "", f"{clock:.3f}", f"{clock / power_mw:.1%}", f"{chain:.3f}"])
    return simple_table(rows)


def check_table(data: dict) -> str:
    rows = [["instance", "cell", "internal, instances.tsv (mW)", "Liberty x activity, pins (mW)", "clock pins (mW)",
             "bus pins, not booked (mW)"]]
    for check in data["checks"]:
        rows.append([check["instance"], check["cell"], f"{check['internal_w'] * 1e3:.4f}",
                     f"{check['liberty_w'] * 1e3:.4f}", f"{check['clock_w'] * 1e3:.4f}",
                     f"{check['bus_w'] * 1e3:.4f}"])
    return simple_table(rows)


def gated_table(data: dict) -> str:
    figures = data["report"]["figures"]
    cycles = data["cycles"]
    other = data["other"]
    rows = [["instance", "pin", "enable", "high share", "cycles high", "now (mW)", "gated (mW)", "saved (mW)"]]
    if other:
        rows[0] += [f"duty, {other}", f"gated at it (mW)"]
    saved = other_w = 0.0
    for pin in data["pins"]:
        gated = pin["power_w"] * pin["duty"]
        saved += pin["power_w"] - gated
        rows.append([pin["instance"], pin["pin"], pin["enable"], f"{pin['duty']:.4%}",
                     f"{pin['duty'] * cycles:,.0f} of {cycles:,.0f}", f"{pin['power_w'] * 1e3:.3f}",
                     f"{gated * 1e3:.3f}", f"{(pin['power_w'] - gated) * 1e3:.3f}"])
        if other:
            other_w += pin["power_w"] * pin["other_duty"]
            rows[-1] += [f"{pin['other_duty']:.4%}", f"{pin['power_w'] * pin['other_duty'] * 1e3:.3f}"]
    now_pins = sum(pin["power_w"] for pin in data["pins"]) * 1e3
    rows.append(["six pins", "", "", "", "", f"{now_pins:.3f}", f"{now_pins - saved * 1e3:.3f}",
                 f"{saved * 1e3:.3f}"] + (["", f"{other_w * 1e3:.3f}"] if other else []))
    band_now = figures["power_mw"]
    band_est = band_now - saved * 1e3
    top_own = data["top_own_w"] * 1e3
    top_now = data["top"]["figures"]["power_mw"]
    top_est = data["partitions"] * band_est + top_own
    summary = [["figure (mW, TT, estimate)", "release 1.3", "pins gated", "goal"],
               ["lpm_band power_mw", f"{band_now:.3f}", f"{band_est:.3f}", f"{data['band_goal']:.1f}"],
               ["lpm_band macro_power_mw", f"{figures['macro_power_mw']:.3f}",
                f"{figures['macro_power_mw'] - saved * 1e3:.3f}", ""],
               ["lpm_top power_mw", f"{top_now:.3f}",
                f"{data['partitions']} x {band_est:.3f} + {top_own:.3f} = {top_est:.3f}", f"{data['top_goal']:.1f}"]]
    return simple_table(rows) + "\n\n" + simple_table(summary)


def path_table(data: dict) -> str:
    """The gates and buffers between each pin and the tree, with their power in instances.tsv."""
    rows = [["pin", "path instance", "cell", "internal (mW)", "switching (mW)", "total (mW)"]]
    totals = {"gate": 0.0, "buffer": 0.0}
    for pin in data["pins"]:
        for instance, cell in pin["chain"]:
            row = data["rows"][instance]
            totals["gate" if GATE_CELLS.match(cell) else "buffer"] += row.total_w
            rows.append([f"{pin['instance']} {pin['pin']}", instance, cell.split("_ASAP7")[0],
                         f"{row.internal_w * 1e3:.4f}", f"{row.switching_w * 1e3:.4f}", f"{row.total_w * 1e3:.4f}"])
    rows.append(["gates", "", "", "", "", f"{totals['gate'] * 1e3:.4f}"])
    rows.append(["buffers", "", "", "", "", f"{totals['buffer'] * 1e3:.4f}"])
    return simple_table(rows)


def measured_table(data: dict) -> str:
    """Pins behind their gates: measured pulses and power against free-running, and the level's totals."""
    cycles = data["cycles"]
    workload_s = data["report"]["figures"]["workload_ns"] * 1e-9
    rows = [["instance", "pin", "enable", "high share", "cycles high", "pin pulses", "pin (mW)",
             "free-running (mW)", "saved (mW)"]]
    for pin in data["pins"]:
        rows.append([pin["instance"], pin["pin"], pin["enable"], f"{pin['duty']:.4%}",
                     f"{pin['duty'] * cycles:,.0f} of {cycles:,.0f}", f"{pin['rate'] * workload_s / 2:,.0f}",
                     f"{pin['power_w'] * 1e3:.3f}", f"{pin['free_w'] * 1e3:.3f}",
                     f"{(pin['free_w'] - pin['power_w']) * 1e3:.3f}"])
    now = sum(pin["power_w"] for pin in data["pins"]) * 1e3
    free = sum(pin["free_w"] for pin in data["pins"]) * 1e3
    rows.append(["six pins", "", "", "", "", "", f"{now:.3f}", f"{free:.3f}", f"{free - now:.3f}"])
    figures = data["report"]["figures"]
    band_free = figures["power_mw"] + free - now
    top_own = data["top_own_w"] * 1e3
    summary = [["figure (mW, TT, estimate)", "this run", "pins free-running", "goal"],
               ["lpm_band power_mw", f"{figures['power_mw']:.3f}", f"{band_free:.3f}", f"{data['band_goal']:.1f}"],
               ["lpm_band macro_power_mw", f"{figures['macro_power_mw']:.3f}",
                f"{figures['macro_power_mw'] + free - now:.3f}", ""],
               ["lpm_top power_mw", f"{data['top']['figures']['power_mw']:.3f}",
                f"{data['partitions']} x {band_free:.3f} + {top_own:.3f} = "
                f"{data['partitions'] * band_free + top_own:.3f}", f"{data['top_goal']:.1f}"]]
    return simple_table(rows) + "\n\n" + simple_table(summary)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--band", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the partition's final netlist")
    parser.add_argument("--band-limits", type=Path, required=True)
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--duty-log", type=Path, help="another run's duty log (sram_duty_sim.py), for a column")
    args = parser.parse_args()
    try:
        data = gather(args)
    except InputError as error:
        sys.exit(f"sram_clock_table: {error}")
    print(pin_table(data))
    print()
    print(check_table(data))
    print()
    if data["gated"]:
        print(path_table(data))
        print()
        print(measured_table(data))
    else:
        print(gated_table(data))


if __name__ == "__main__":
    main()
