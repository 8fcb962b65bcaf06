"""Readers for sign-off's power outputs, the SRAM Liberty, the final netlist and the duty counter's log; each raises InputError on a missing file or a line it cannot parse."""

import json
import re
import tomllib
from dataclasses import dataclass
from pathlib import Path

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
INSTANCES_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_CELLS = ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64")


class InputError(Exception):
    """A missing file, or a line that the reader does not know."""


@dataclass
class Instance:
    name: str
    cell: str
    internal_w: float
    switching_w: float
    leakage_w: float
    total_w: float


def _lines(path: Path) -> list[str]:
    """The file's lines, or InputError if it is missing or empty."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    return lines


def _unparsed(path: Path, number: int, line: str) -> InputError:
    return InputError(f"{path}:{number}: unparsed line: {line[:120]!r}")


# sign-off report

def read_report(path: Path) -> dict:
    """report.json: the figures of GROUPS, the power check's item texts and the verdict."""
    text = "\n".join(_lines(path))
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}:{error.lineno}: unparsed JSON: {error.msg}") from error
    try:
        figures = {name: float(report["figures"][name]) for name in GROUPS}
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        notes = list(report["checks"]["power"].get("notes", []))
        verdict = report["verdict"]
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no figure or power item {error}") from error
    if "total" not in items:
        raise InputError(f"{path}: power check has no item 'total'")
    return {"figures": figures, "items": items, "notes": notes, "verdict": verdict,
            "release": bool(report.get("release")), "name": report.get("name")}


def power_run(report: dict) -> str:
    """The bench run named by the power check's total, e.g. test=rounds."""
    found = re.search(r" on the run (\S+),", report["items"]["total"])
    if not found:
        raise InputError(f"power item 'total' names no run: {report['items']['total']!r}")
    return found.group(1)


# instance table

def read_instances(path: Path) -> list[Instance]:
    """power/instances.tsv: one instance a line, powers in W."""
    lines = _lines(path)
    if lines[0].split("\t") != INSTANCES_HEADER:
        raise _unparsed(path, 1, lines[0])
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise _unparsed(path, number, line)
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError as error:
            raise _unparsed(path, number, line) from error
        rows.append(Instance(fields[0], fields[1], *values))
    return rows


# activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path: Path) -> dict[str, tuple[float, float]]:
    """activity/activity.tcl: pin or port -> (transitions a second, share of time high)."""
    activity = {}
    for number, line in enumerate(_lines(path), start=1):
        found = ACTIVITY_LINE.match(line)
        if found:
            try:
                values = (float(found.group(2)), float(found.group(3)))
            except ValueError as error:
                raise _unparsed(path, number, line) from error
            activity[found.group(1).replace("\\", "")] = values
        elif line.strip() not in ACTIVITY_TAIL:
            raise _unparsed(path, number, line)
    return activity


# Liberty of the kit's SRAMs

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;?\s*$')


def read_liberty_energy(path: Path) -> dict[str, dict[str, float]]:
    """Internal energy of each pin or bus of a fakeram Liberty: name -> {'rise': pJ, 'fall': pJ, 'bus': bool}, an edge.

    The tables must be flat (the same energy at every slew) and the same under
    every 'when', and the units must make energy pJ (1 pF, 1 V).
    """
    lines = _lines(path)
    text = "\n".join(lines)
    if 'voltage_unit : "1V"' not in text or "capacitive_load_unit (1,pf)" not in text:
        raise InputError(f"{path}: units are not 1 V and 1 pF, so energy is not in pJ")
    stack: list[tuple[str, str]] = []
    energy: dict[str, dict[str, float]] = {}
    for number, line in enumerate(lines, start=1):
        opened = GROUP_OPEN.match(line)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip()))
            continue
        if line.strip() == "}":
            if not stack:
                raise _unparsed(path, number, line)
            stack.pop()
            continue
        kinds = [kind for kind, _ in stack]
        if "internal_power" not in kinds or not line.lstrip().startswith("values"):
            continue
        found = VALUES.match(line)
        if not found or kinds[-1] not in ("rise_power", "fall_power"):
            raise _unparsed(path, number, line)
        numbers = {float(value) for value in found.group(1).split(",")}
        if len(numbers) != 1:
            raise InputError(f"{path}:{number}: energy depends on slew: {line.strip()}")
        group, pin = next((kind, name) for kind, name in reversed(stack) if kind in ("pin", "bus"))
        edge = kinds[-1].split("_")[0]
        value = numbers.pop()
        if energy.setdefault(pin, {"bus": group == "bus"}).get(edge, value) != value:
            raise InputError(f"{path}:{number}: energy of {pin} differs between 'when' groups")
        energy[pin][edge] = value
    if stack:
        raise InputError(f"{path}: {len(stack)} groups left open at the end")
    if not energy:
        raise InputError(f"{path}: no internal_power found")
    return energy


def liberty_cell(path: Path) -> str:
    """The library name of a Liberty file (the fakeram libraries hold one cell of that name)."""
    found = re.match(r"^library\s*\(\s*(\w+)\s*\)", _lines(path)[0])
    if not found:
        raise _unparsed(path, 1, _lines(path)[0])
    return found.group(1)


# final netlist

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist_cells(path: Path, cells: tuple[str, ...]) -> dict[str, tuple[str, dict[str, str]]]:
    """Instances of the given cells in a structural netlist: name -> (cell, {pin: net})."""
    text = "\n".join(_lines(path))
    found = {}
    for statement in text.split(";"):
        head = statement.strip().split(None, 1)
        if not head or head[0] not in cells:
            continue
        parsed = STATEMENT.match(statement.strip())
        if not parsed:
            raise InputError(f"{path}: unparsed instance of {head[0]}: {statement.strip()[:120]!r}")
        name = parsed.group(2).lstrip("\\")
        found[name] = (parsed.group(1), dict(CONNECTION.findall(parsed.group(3))))
    return found


# output pin -> input pin followed upstream: buffers and clock gates
DRIVER_PINS = {"Y": "A", "GCLK": "CLK"}


def net_drivers(path: Path, nets: set[str]) -> dict[str, tuple[str, str, str]]:
    """The buffer (.Y) or clock gate (.GCLK) that drives each of the nets: net -> (instance, cell, input net at .A or .CLK)."""
    text = "\n".join(_lines(path))
    drivers = {}
    for statement in text.split(";"):
        if ".Y(" not in statement and ".GCLK(" not in statement:
            continue
        parsed = STATEMENT.match(statement.strip())
        if not parsed:
            continue
        pins = dict(CONNECTION.findall(parsed.group(3)))
        for output, source in DRIVER_PINS.items():
            if pins.get(output) in nets:
                drivers[pins[output]] = (parsed.group(2).lstrip("\\"), parsed.group(1), pins.get(source, ""))
    return drivers


# limits

def read_limits(path: Path) -> dict:
    """A limits TOML: power.macro_mw and the max of the power_mw goal."""
    text = "\n".join(_lines(path))
    try:
        limits = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: unparsed TOML: {error}") from error
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(goals) != 1:
        raise InputError(f"{path}: {len(goals)} power_mw goals, expected one")
    return {"macro_mw": limits.get("power", {}).get("macro_mw", {}), "power_goal_mw": float(goals[0])}


# duty counter

DUTY_LINE = re.compile(r"^SRAM_DUTY (\S+) cycles (\d+)((?: \w+ \d+)+)$")
DUTY_PORTS = ["capture_ce", "partner_ce", "bank0_wen", "bank0_ren", "bank1_wen", "bank1_ren"]


def read_duty_log(path: Path) -> dict[str, dict[str, int]]:
    """A bench log with sram_duty_count: band instance -> {'cycles': n, port: edges with the enable high}."""
    lines = _lines(path)
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise InputError(f"{path}: the run did not print BENCH PASS")
    counts = {}
    for number, line in enumerate(lines, start=1):
        if not line.startswith("SRAM_DUTY"):
            continue
        found = DUTY_LINE.match(line.strip())
        if not found:
            raise _unparsed(path, number, line)
        words = found.group(3).split()
        ports = dict(zip(words[0::2], (int(value) for value in words[1::2])))
        if list(ports) != DUTY_PORTS:
            raise _unparsed(path, number, line)
        counts[found.group(1)] = {"cycles": int(found.group(2)), **ports}
    if not counts:
        raise InputError(f"{path}: no SRAM_DUTY line")
    return counts
