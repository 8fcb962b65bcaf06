#!/usr/bin/env python3
"""Spare-cell clusters of one level from its placed or routed DEF and the cells' LEFs: share of placed standard cells, reach from every standard cell to the nearest cluster, each cluster's contents, and their ties. Prints one line a figure; exit 1 on any miss.

After a metal-only change (--change, its description), the spares that it
names are in use: they leave the spare counts and the reach, their pins are
not held to the ties, and the clusters that it used are not held to the
required contents. Every spare that is not tied must be named there, and
every spare named there must be wired. What is left of each kind is printed."""

import argparse
import re
import sys
from collections import defaultdict

import layout_files as files

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_\d+$")
TIE_KINDS = ("tielo", "tiehi")
MIN_SHARE_PCT = 1.0
MAX_REACH_UM = 40.0

# What a cluster must hold to build a register bit with a load enable and a
# two-level cone: kinds by the prefix of their name, and how many
REQUIRED = {
    "sdfh": 1,
    "nand2": 1,
    "nor2": 1,
    "inv": 2,
    "buf": 1,
    "ao22": 1,
    "aoi": 1,
    "oai": 1,
    "xor2": 1,
}


def read_pin_directions(paths):
    """{cell: {pin: direction}} of the LEF macros, supplies aside."""
    directions = {}
    for path in paths:
        text = files.strip_comments(files.read_text(path))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction[1] if direction else "INPUT"
            directions[name] = pins
    return directions


def read_net_pins(path):
    """{(instance, pin): net} of the DEF's NETS section."""
    text = files.read_text(path)
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        raise files.FormatError(f"{path}: no NETS section")
    pins = {}
    for entry in section[1].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if instance != "PIN":
                pins[(instance, pin)] = net
    return pins


def plain(name):
    return name.replace("\\", "")


class Level:
    def __init__(self, design, macros, used=()):
        self.spares = defaultdict(list)  # cluster: [(kind, component)]
        self.used = defaultdict(list)  # cluster: [(kind, component)] that a change wired
        self.ties = defaultdict(list)
        self.cells = []
        for component in design.components:
            if component.cell not in macros:
                raise files.FormatError(f"{component.cell} (instance {component.name}) is in no LEF given")
            lef_class = macros[component.cell][2]
            if files.is_spacer(lef_class) or files.is_tap(lef_class) or files.is_block(lef_class):
                continue
            if component.status == "UNPLACED":
                raise files.FormatError(f"{component.name} is not placed")
            match = SPARE.match(plain(component.name))
            if not match:
                self.cells.append(component)
            elif match[2] in TIE_KINDS:
                self.ties[match[1]].append(component)
            elif plain(component.name) in used:
                self.used[match[1]].append((match[2], component))
            else:
                self.spares[match[1]].append((match[2], component))

    def spare_count(self):
        return sum(len(items) for items in self.spares.values())

    def centres(self, macros):
        """{cluster: (x, y)}, the mean of its spares' centres."""
        found = {}
        for cluster, items in self.spares.items():
            points = [centre(component, macros) for _, component in items]
            found[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return found


def centre(component, macros):
    x0, y0, x1, y1 = component.box(macros)
    return ((x0 + x1) / 2.0, (y0 + y1) / 2.0)


def reach(level, macros):
    """(largest distance um from a standard cell to its nearest cluster, that cell's name)."""
    centres = list(level.centres(macros).values())
    if not centres:
        return float("inf"), "(no cluster)"
    worst, worst_name = 0.0, ""
    for component in level.cells:
        x, y = centre(component, macros)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > worst:
            worst, worst_name = nearest, plain(component.name)
    return worst, worst_name


def incomplete_clusters(level):
    """[cluster: missing kinds] of the clusters that lack a required kind; clusters that a change used aside."""
    misses = []
    for cluster, items in sorted(level.spares.items()):
        if cluster in level.used:
            continue
        missing = []
        for prefix, needed in REQUIRED.items():
            have = sum(1 for kind, _ in items if kind.startswith(prefix))
            if have < needed:
                missing.append(prefix)
        if not level.ties[cluster]:
            missing.append("tie")
        if missing:
            misses.append(f"{cluster}: {','.join(missing)}")
    return misses


def connection_faults(level, directions, net_pins):
    """[instance/pin] of spare inputs not driven by a tie cell, and of spare outputs that drive a net."""
    tie_nets = {}
    for components in level.ties.values():
        for component in components:
            for pin, direction in directions.get(component.cell, {}).items():
                net = net_pins.get((component.name, pin))
                if direction == "OUTPUT" and net:
                    tie_nets[net] = component.name
    faults = []
    for items in level.spares.values():
        for _, component in items:
            if component.cell not in directions:
                raise files.FormatError(f"{component.cell} has no pins in the LEFs given")
            for pin, direction in directions[component.cell].items():
                net = net_pins.get((component.name, pin))
                if direction == "OUTPUT" and net:
                    faults.append(f"{plain(component.name)}/{pin} drives {net}")
                elif direction != "OUTPUT" and net not in tie_nets:
                    faults.append(f"{plain(component.name)}/{pin} not tied")
    return faults


def used_spares(paths):
    """Names of the spares (ties aside) that the change descriptions name."""
    names = set()
    for path in paths:
        for name in re.findall(r"\bspare_c\d+_[a-z0-9]+_\d+\b", files.read_text(path)):
            match = SPARE.match(name)
            if match and match[2] not in TIE_KINDS:
                names.add(name)
    return names


def use_faults(level, directions, net_pins):
    """[instance] of spares that a change names but left on their ties."""
    tie_nets = set()
    for components in level.ties.values():
        for component in components:
            for pin, direction in directions.get(component.cell, {}).items():
                if direction == "OUTPUT" and net_pins.get((component.name, pin)):
                    tie_nets.add(net_pins[(component.name, pin)])
    faults = []
    for items in level.used.values():
        for _, component in items:
            wired = [pin for pin, direction in directions.get(component.cell, {}).items()
                     if (direction == "OUTPUT" and net_pins.get((component.name, pin)))
                     or (direction != "OUTPUT" and net_pins.get((component.name, pin)) not in tie_nets)]
            if not wired:
                faults.append(f"{plain(component.name)} is named by the change but still tied")
    return faults


def kinds_left(level):
    """{kind: count} of the spares not in use."""
    left = defaultdict(int)
    for items in level.spares.values():
        for kind, _ in items:
            left[kind] += 1
    return dict(sorted(left.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cells or macros; repeat")
    parser.add_argument("--level", required=True, help="prefix of the figures' names (band, top)")
    parser.add_argument("--change", action="append", default=[],
                        help="a metal-only change's description, whose named spares are in use; repeat")
    args = parser.parse_args()

    try:
        macros, _ = files.read_lef(args.lef)
        design = files.Def(args.def_file)
        used = used_spares(args.change)
        level = Level(design, macros, used)
        directions = read_pin_directions(args.lef)
        net_pins = read_net_pins(args.def_file)
        spares = level.spare_count()
        in_use = sum(len(items) for items in level.used.values())
        placed = spares + in_use + len(level.cells) + sum(len(ties) for ties in level.ties.values())
        worst, worst_cell = reach(level, macros)
        incomplete = incomplete_clusters(level)
        faults = connection_faults(level, directions, net_pins) + use_faults(level, directions, net_pins)
        found = {plain(component.name) for items in level.used.values() for _, component in items}
        faults += [f"{name} is named by the change but is no spare of the layout" for name in sorted(used - found)]
    except files.FormatError as error:
        print(f"spare_cells: {error}", file=sys.stderr)
        return 1

    share = 100.0 * spares / placed if placed else 0.0
    results = [
        (f"{args.level}_spare_clusters", f"{len(level.spares)}", ">0", len(level.spares) > 0),
        (f"{args.level}_spare_share_pct", f"{share:.2f}", f">={MIN_SHARE_PCT:g}", share >= MIN_SHARE_PCT),
        (f"{args.level}_spare_reach_um", f"{worst:.1f}", f"{MAX_REACH_UM:g}", worst <= MAX_REACH_UM),
        (f"{args.level}_spare_clusters_incomplete", f"{len(incomplete)}", "0", not incomplete),
        (f"{args.level}_spare_pins_miswired", f"{len(faults)}", "0", not faults),
    ]
    if args.change:
        results.append((f"{args.level}_spares_in_use", f"{in_use}", "-", True))
    for name, value, limit, passed in results:
        print(files.line(name, value, limit, passed))
    print(f"# {spares} spares and {placed} placed standard cells (fill, decap and taps aside); "
          f"farthest cell {worst_cell}", file=sys.stderr)
    for cluster, items in sorted(level.used.items()):
        names = ", ".join(plain(component.name) for _, component in items)
        print(f"# in use in {cluster}: {names}", file=sys.stderr)
    if args.change:
        left = ", ".join(f"{kind} {count}" for kind, count in kinds_left(level).items())
        print(f"# spares left: {left}", file=sys.stderr)
    for text in (incomplete + faults)[:20]:
        print(f"# {text}", file=sys.stderr)
    return 0 if all(result[3] for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
