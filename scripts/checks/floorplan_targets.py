#!/usr/bin/env python3
"""Floorplan and scan targets of the placed partition and its flow settings (utilization, keep-outs, pin sides, SRAM placement, scan chain, routing layers) from its DEF, LEFs, config.mk and outline figures. Prints one line a figure and the misses under it; exit 1 on a miss."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import layout_files as files

TARGET_PCT = 54.0
WINDOW_PCT = 3.0
SPINE_EDGE = "north"
CLOCK_PORT = "clk_core"
CLOCK_OFFSET_UM = 1.0
SRAM_COUNTS = {"fakeram7_64x256": 1, "fakeram7_128x64": 1, "fakeregfile_128x64": 2}
TOP_LAYER = 6
SYNC_FIRST_STAGE = "*sync*meta*"

SCAN_FLOP = re.compile(r"^SDF[HL]")
# spare cells of metal-only changes, tied off and outside the chain
SPARE = re.compile(r"^spare_c\d+_")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
METAL = re.compile(r"^M(\d+)$")

# The SRAMs' pins are on M4, which runs east to west, so a quarter turn puts
# them across their tracks.
UNTURNED = ("N", "S", "FN", "FS")
SIDES = ("west", "south", "east", "north")
TURNED = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "W": {"west": "south", "east": "north", "south": "east", "north": "west"},
    "E": {"west": "north", "east": "south", "south": "west", "north": "east"},
    "FW": {"west": "north", "east": "south", "south": "east", "north": "west"},
    "FE": {"west": "south", "east": "north", "south": "west", "north": "east"},
}

# DEF coordinates are whole database units; 0.5 nm separates touching from
# overlapping.
EPSILON = 0.0005


class Report:
    """The figure lines, and the misses under each failing one."""

    def __init__(self, list_limit):
        self.list_limit = list_limit
        self.passed = True

    def figure(self, name, value, limit, passed, misses=()):
        print(files.line(name, value, limit, passed))
        self.passed = self.passed and passed
        shown = misses if self.list_limit <= 0 else misses[:self.list_limit]
        for miss in shown:
            print(f"# miss {name}: {miss}")
        if len(misses) > len(shown):
            print(f"# miss {name}: {len(misses) - len(shown)} more")


def plain(name):
    """A DEF name without its escapes, as the RTL spells it."""
    return name.replace("\\", "")


# LEF pins and vias

class Master:
    def __init__(self, name, width, height, lef_class, pins):
        self.name = name
        self.width = width
        self.height = height
        self.lef_class = lef_class
        self.pins = pins

    def pins_of(self, direction):
        """Signal pins (supplies aside) of the given direction."""
        return [pin for pin, (pin_direction, use, _) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_pins(body):
    """{pin: (direction, use, [boxes um])} of one LEF macro."""
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        rects = re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
        boxes = [tuple(float(value) for value in rect) for rect in rects]
        pins[name] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", boxes)
    return pins


def read_lef(paths):
    """{macro: Master}, {site: (width, height)} and {via: {metal layers}} over all files."""
    sizes, sites = files.read_lef(paths)
    masters = {}
    vias = {}
    for path in paths:
        text = files.strip_comments(files.read_text(path))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if name in sizes:
                width, height, lef_class = sizes[name]
                masters[name] = Master(name, width, height, lef_class, read_pins(body))
        for name, body in re.findall(r"^VIA\s+([A-Za-z]\S*)[^\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            vias[name] = {layer for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", body) if METAL.match(layer)}
    return masters, sites, vias


def pin_side(master):
    """The side of the master, unturned, on which most of its signal pins lie."""
    votes = dict.fromkeys(SIDES, 0)
    for _, use, boxes in master.pins.values():
        if use in ("POWER", "GROUND") or not boxes:
            continue
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        distances = {"west": x0, "south": y0, "east": master.width - x1, "north": master.height - y1}
        votes[min(SIDES, key=lambda side: distances[side])] += 1
    if not any(votes.values()):
        raise files.FormatError(f"{master.name} has no signal pin shapes in its LEF")
    return max(SIDES, key=lambda side: votes[side])


# DEF sections that layout_files does not read

def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return found[1] if found else ""


def turn_point(x, y, orient):
    """A point of a pin shape turned about the pin's origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.layers = set()
        self.boxes = []

    def is_supply(self):
        return self.use in ("POWER", "GROUND")


def read_def_pins(text, scale):
    """{port: Pin} with the shapes placed, in um."""
    pins = {}
    for entry in section(text, "PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = Pin(words[1], direction, use)
        read_pin_shapes(pin, words, scale)
        pins[pin.name] = pin
    return pins


def read_pin_shapes(pin, words, scale):
    """Adds the pin's layers and placed boxes; each port's shapes precede its placement."""
    pending = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "LAYER":
            pin.layers.add(words[at + 1])
            start = words.index("(", at + 2)
            corners = words[start + 1:start + 3] + words[start + 5:start + 7]
            pending.append([int(value) for value in corners])
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            for x0, y0, x1, y1 in pending:
                corners = [turn_point(x0, y0, orient), turn_point(x1, y1, orient)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin.boxes.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
            pending = []
        at += 1


def read_blockages(text, scale):
    """[(x0, y0, x1, y1) um] of the placement blockages."""
    rects = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry.split():
            continue
        for x0, y0, x1, y1 in re.findall(r"\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            rects.append((min(int(x0), int(x1)) / scale, min(int(y0), int(y1)) / scale,
                          max(int(x0), int(x1)) / scale, max(int(y0), int(y1)) / scale))
    return rects


def read_nets(text):
    """{net: [(instance or PIN, pin)]} from the NETS section."""
    nets = {}
    for entry in section(text, "NETS").split(";"):
        head = entry.split(" + ", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return nets


def wire_layers(text, lef_vias):
    """Metal layers of the wires and vias in NETS and SPECIALNETS."""
    vias = dict(lef_vias)
    for entry in section(text, "VIAS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set(re.findall(r"\+\s*RECT\s+(\S+)", entry))
        layers.update(word for found in re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry) for word in found)
        vias[words[1]] = {layer for layer in layers if METAL.match(layer)}
    used = set()
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name)
        used.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+([A-Za-z]\w*)", body))
        for word in set(re.findall(r"\b[A-Za-z]\w*\b", body)) & vias.keys():
            used.update(vias[word])
    return used


# config.mk

def read_config(path):
    """{variable: value} of the plain assignments in a make file; includes are not followed."""
    text = files.read_text(path).replace("\\\n", " ")
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$")
    for line in text.splitlines():
        match = pattern.match(line.split("#", 1)[0])
        if not match:
            continue
        name, operator, value = match[1], match[2], match[3].strip()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = f"{settings[name]} {value}"
        settings[name] = value
    return settings


def layer_number(name):
    """The metal number of a layer name, or None for any other layer."""
    match = METAL.match(name or "")
    return int(match[1]) if match else None


# The placed design

class Design:
    def __init__(self, def_path, masters, sites):
        self.layout = files.Def(def_path)
        text = files.read_text(def_path)
        scale = self.layout.scale
        self.masters = masters
        self.core = self.layout.core(sites)
        self.die = self.layout.die
        self.pins = read_def_pins(text, scale)
        self.blockages = read_blockages(text, scale)
        self.nets = read_nets(text)
        self.text = text
        self.cells = {}
        for component in self.layout.components:
            if component.cell not in masters:
                raise files.FormatError(f"{component.cell} (instance {component.name}) is in no LEF given")
            self.cells[component.name] = component
        self.net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.masters[self.cells[instance].cell]

    def box(self, component):
        master = self.masters[component.cell]
        return component.box({component.cell: (master.width, master.height, master.lef_class)})

    def sinks(self, net):
        """[(instance or PIN, pin)] that the net drives: cell inputs and output ports."""
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                port = self.pins.get(pin)
                if port and port.direction == "OUTPUT":
                    found.append((instance, pin))
            elif instance in self.cells:
                master = self.master(instance)
                if pin not in master.pins:
                    raise files.FormatError(f"net {net} reaches {instance}/{pin}, a pin that {master.name} lacks")
                if master.pins[pin][0] == "INPUT":
                    found.append((instance, pin))
        return found

    def reach(self, net):
        """[(instance or PIN, pin, inverted)] that the net reaches through buffers and inverters."""
        reached = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.sinks(net):
                master = self.master(instance) if instance != "PIN" else None
                if master and (BUFFER.match(master.name) or INVERTER.match(master.name)):
                    flips = bool(INVERTER.match(master.name))
                    for output in master.pins_of("OUTPUT"):
                        stack.append((self.net_of.get((instance, output)), inverted != flips))
                else:
                    reached.append((instance, pin, inverted))
        return reached


def overlaps(one, other):
    return (min(one[2], other[2]) - max(one[0], other[0]) > EPSILON
            and min(one[3], other[3]) - max(one[1], other[1]) > EPSILON)


def sram_components(design):
    return sorted((c for c in design.cells.values() if files.is_block(design.masters[c.cell].lef_class)),
                  key=lambda component: plain(component.name))


# Utilization
# The outline sizes the core so that the cells after their planned growth
# (clock tree, timing repair and hold buffers, the outline's growth share)
# plus the SRAMs fill 54% of it. The placed design has not grown yet, so its
# window is that of the final layout, 54% +-3 points, less the points that
# the growth share of its logic cells (taps aside) will add.

def check_utilization(report, design, outline_path):
    logic = taps = macros = 0.0
    for component in design.cells.values():
        master = design.masters[component.cell]
        area = master.width * master.height
        if files.is_spacer(master.lef_class):
            continue
        if component.status == "UNPLACED":
            raise files.FormatError(f"{component.name} is not placed")
        if files.is_block(master.lef_class):
            macros += area
        elif files.is_tap(master.lef_class):
            taps += area
        else:
            logic += area
    x0, y0, x1, y1 = design.core
    core_area = (x1 - x0) * (y1 - y0)
    share = 100.0 * (logic + taps + macros) / core_area

    try:
        outline = json.loads(files.read_text(outline_path))
        growth = float(outline["growth_share"])
        planned = 100.0 * float(outline["utilization"])
    except (files.FormatError, ValueError, KeyError, TypeError) as error:
        report.figure("band_placed_utilization_pct", f"{share:.1f}", "unknown", False,
                      [f"no growth allowance from the outline figures {outline_path} ({error})"])
        return
    sized = abs(planned - TARGET_PCT) < 0.01
    report.figure("outline_utilization_pct", f"{planned:g}", f"{TARGET_PCT:g}", sized,
                  [] if sized else [f"the outline is sized for {planned:g}%, not {TARGET_PCT:g}%"])

    growth_points = 100.0 * growth * logic / core_area
    low = TARGET_PCT - WINDOW_PCT - growth_points
    high = TARGET_PCT + WINDOW_PCT - growth_points
    print(f"# utilization window: {TARGET_PCT:g}+-{WINDOW_PCT:g}% once the outline's {100 * growth:g}% growth "
          f"of {logic:.1f} um2 of logic cells adds {growth_points:.2f} points")
    passed = low <= share <= high
    misses = [] if passed else [f"{share:.1f}% of a {core_area:.1f} um2 core ends at {share + growth_points:.1f}%"]
    report.figure("band_placed_utilization_pct", f"{share:.1f}", f"{low:.1f}..{high:.1f}", passed, misses)


# Keep-outs

def read_halo(settings):
    """(x, y) um of the rows' halo around macros in config.mk, or None."""
    try:
        return float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        return None


def cells_inside(design, regions):
    """A line for each standard cell (taps aside) that overlaps one of the named regions."""
    found = []
    for component in design.cells.values():
        master = design.masters[component.cell]
        if files.is_block(master.lef_class) or files.is_tap(master.lef_class):
            continue
        if component.status == "UNPLACED":
            continue
        box = design.box(component)
        for name, region in regions:
            if overlaps(box, region):
                found.append(f"{plain(component.name)} ({component.cell}) in {name}")
                break
    return sorted(found)


def check_keepouts(report, design, halo):
    strips = [(f"the strip {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}", (x0, y0, x1, y1))
              for x0, y0, x1, y1 in design.blockages]
    misses = cells_inside(design, strips)
    report.figure("keepout_strip_cells", len(misses), 0, not misses, misses)

    if halo is None:
        report.figure("keepout_halo_cells", "unknown", 0, False,
                      ["config.mk gives no plain MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y"])
        return
    halo_x, halo_y = halo
    halos = []
    for component in sram_components(design):
        x0, y0, x1, y1 = design.box(component)
        halos.append((f"the halo of {plain(component.name)}", (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    misses = cells_inside(design, halos)
    report.figure("keepout_halo_cells", len(misses), 0, not misses, misses)


# Pins

def edges_touched(box, die):
    x0, y0, x1, y1 = die
    touched = []
    if abs(box[3] - y1) <= EPSILON:
        touched.append("north")
    if abs(box[1] - y0) <= EPSILON:
        touched.append("south")
    if abs(box[0] - x0) <= EPSILON:
        touched.append("west")
    if abs(box[2] - x1) <= EPSILON:
        touched.append("east")
    return touched


def check_pins(report, design):
    signal = [pin for pin in design.pins.values() if not pin.is_supply()]
    on_edge = 0
    edge_misses = []
    other_misses = []
    for pin in sorted(design.pins.values(), key=lambda pin: pin.name):
        if not pin.boxes:
            if not pin.is_supply():
                edge_misses.append(f"{pin.name} is not placed")
            continue
        touched = set()
        for box in pin.boxes:
            touched.update(edges_touched(box, design.die))
        others = sorted(touched - {SPINE_EDGE})
        if others:
            other_misses.append(f"{pin.name} on the {' and '.join(others)} edge")
        if pin.is_supply():
            continue
        if touched == {SPINE_EDGE}:
            on_edge += 1
        elif not touched:
            edge_misses.append(f"{pin.name} on no edge")
        elif SPINE_EDGE not in touched:
            edge_misses.append(f"{pin.name} off the {SPINE_EDGE} edge")
    report.figure(f"signal_pins_on_{SPINE_EDGE}_edge", on_edge, len(signal),
                  bool(signal) and on_edge == len(signal) and not edge_misses, edge_misses)
    report.figure("pins_on_other_edges", len(other_misses), 0, not other_misses, other_misses)

    clock = design.pins.get(CLOCK_PORT)
    if clock is None or not clock.boxes:
        report.figure(f"{CLOCK_PORT}_offset_um", "none", f"{CLOCK_OFFSET_UM:g}", False, [f"no placed pin {CLOCK_PORT}"])
        return
    centre = (min(box[0] for box in clock.boxes) + max(box[2] for box in clock.boxes)) / 2.0
    middle = (design.die[0] + design.die[2]) / 2.0
    offset = abs(centre - middle)
    passed = offset <= CLOCK_OFFSET_UM
    misses = [] if passed else [f"{CLOCK_PORT} at x {centre:.3f}, the edge's centre at {middle:.3f}"]
    report.figure(f"{CLOCK_PORT}_offset_um", f"{offset:.3f}", f"{CLOCK_OFFSET_UM:g}", passed, misses)


# SRAMs

def gap_beyond(box, other, side):
    """um from the side of box to other when other lies beyond that side and faces it, else None."""
    x0, y0, x1, y1 = box
    ox0, oy0, ox1, oy1 = other
    beside = min(y1, oy1) - max(y0, oy0) > EPSILON
    above = min(x1, ox1) - max(x0, ox0) > EPSILON
    if side == "east" and beside and ox0 >= x1 - EPSILON:
        return ox0 - x1
    if side == "west" and beside and ox1 <= x0 + EPSILON:
        return x0 - ox1
    if side == "north" and above and oy0 >= y1 - EPSILON:
        return oy0 - y1
    if side == "south" and above and oy1 <= y0 + EPSILON:
        return y0 - oy1
    return None


def room_in_front(design, component, side):
    """(um from the pin side to the core edge or the nearest SRAM in front, whether an SRAM ends it)."""
    x0, y0, x1, y1 = box = design.box(component)
    cx0, cy0, cx1, cy1 = design.core
    room = {"west": x0 - cx0, "east": cx1 - x1, "south": y0 - cy0, "north": cy1 - y1}[side]
    by_sram = False
    for other in sram_components(design):
        gap = None if other is component else gap_beyond(box, design.box(other), side)
        if gap is not None and gap < room:
            room = gap
            by_sram = True
    return room, by_sram


def hold_strip_depth(design, box, side, reach):
    """Depth of the deepest placement blockage that starts within reach of the pin side and runs along it, or 0."""
    depth = 0.0
    for strip in design.blockages:
        gap = gap_beyond(box, strip, side)
        if gap is not None and gap <= reach + EPSILON:
            across = strip[2] - strip[0] if side in ("west", "east") else strip[3] - strip[1]
            depth = max(depth, across)
    return depth


def check_sram(report, design, component, halo):
    name = f"sram/{plain(component.name)}"
    box = design.box(component)
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = design.core

    outside = max(cx0 - x0, cy0 - y0, x1 - cx1, y1 - cy1, 0.0)
    report.figure(f"{name}/outside_core_um", f"{outside:.3f}", 0, outside <= EPSILON,
                  [] if outside <= EPSILON else [f"reaches {outside:.3f} um beyond the core"])
    gap = y0 - cy0
    report.figure(f"{name}/south_gap_um", f"{gap:.3f}", 0, abs(gap) <= EPSILON,
                  [] if abs(gap) <= EPSILON else [f"lower edge at y {y0:.3f}, the core's south edge at {cy0:.3f}"])
    turned = component.orient in UNTURNED
    report.figure(f"{name}/orient", component.orient, "|".join(UNTURNED), turned,
                  [] if turned else [f"turned {component.orient}, so its M4 pins cross their tracks"])

    # The outer edges are the core's nearest edge and any edge nearer than
    # the halo, since no row lies between the SRAM and those.
    side = TURNED[component.orient][pin_side(design.masters[component.cell])]
    halo_x, halo_y = halo or (0.0, 0.0)
    halos = {"west": halo_x, "east": halo_x, "south": halo_y, "north": halo_y}
    distances = {"west": x0 - cx0, "south": y0 - cy0, "east": cx1 - x1, "north": cy1 - y1}
    nearest = min(distances.values())
    outer = [edge for edge in SIDES if distances[edge] <= nearest + EPSILON or distances[edge] < halos[edge]]
    facing = side not in outer
    report.figure(f"{name}/pin_side", side, "!" + ",".join(outer), facing,
                  [] if facing else [f"pins face the core's {side} edge, {distances[side]:.3f} um away"])

    # Rows in front of the pins start beyond the halo, and beyond the facing
    # SRAM's halo too when one ends the room.
    room, by_sram = room_in_front(design, component, side)
    reserved = halos[side] * (2 if by_sram else 1)
    fits = room > reserved + EPSILON
    report.figure(f"{name}/pin_room_um", f"{room:.3f}", f">{reserved:g}", fits,
                  [] if fits else [f"{room:.3f} um in front of its {side} pins leaves no rows"])

    # Without a known halo the strip may start anywhere in front of the pins.
    depth = hold_strip_depth(design, box, side, halos[side] if halo else room)
    report.figure(f"{name}/hold_strip_um", f"{depth:.3f}", ">0", depth > EPSILON,
                  [] if depth > EPSILON else [f"no placement blockage in front of its {side} pins"])


def check_srams(report, design, halo):
    srams = sram_components(design)
    for master_name, expected in SRAM_COUNTS.items():
        count = sum(component.cell == master_name for component in srams)
        report.figure(f"sram_count/{master_name}", count, expected, count == expected,
                      [] if count == expected else [f"{count} instances of {master_name}, not {expected}"])
    others = [f"{plain(c.name)} ({c.cell})" for c in srams if c.cell not in SRAM_COUNTS]
    report.figure("other_macros", len(others), 0, not others, others)

    for component in srams:
        check_sram(report, design, component, halo)

    pairs = []
    for at, one in enumerate(srams):
        for other in srams[at + 1:]:
            if overlaps(design.box(one), design.box(other)):
                pairs.append(f"{plain(one.name)} and {plain(other.name)} overlap")
    report.figure("sram_overlaps", len(pairs), 0, not pairs, pairs)


# Scan

def check_scan(report, design, scan_in, scan_out, scan_enable, no_end):
    scan_flops = {name for name, c in design.cells.items() if SCAN_FLOP.match(c.cell)}
    spares = {name for name in scan_flops if SPARE.match(plain(name))}
    flops = scan_flops - spares
    plain_flops = sorted(plain(name) for name, c in design.cells.items() if PLAIN_FLOP.match(c.cell))
    report.figure("scan_plain_flops", len(plain_flops), 0, not plain_flops,
                  [f"{name} is not a scan flop" for name in plain_flops])

    chain, misses = walk_chain(design, scan_in, scan_out, flops)
    left = sorted(plain(name) for name in flops - set(chain))
    misses += [f"{name} is not on the chain" for name in left]
    report.figure("scan_chain_flops", len(chain), len(flops), bool(flops) and not misses, misses)

    check_scan_enable(report, design, scan_enable, flops)
    check_spare_flops(report, design, scan_enable, spares, set(chain))

    ends = [chain[0], chain[-1]] if chain else []
    barred = sorted({plain(name) for name in ends if fnmatch.fnmatchcase(plain(name), no_end)})
    report.figure("scan_chain_end_sync", len(barred), 0, not barred,
                  [f"the chain ends on {name}, which matches {no_end}" for name in barred])


def walk_chain(design, scan_in, scan_out, flops):
    """(scan flops from scan_in to scan_out in order, misses); from each output to the next SI."""
    port = design.pins.get(scan_in)
    if port is None:
        return [], [f"no port {scan_in}"]
    net = design.net_of.get(("PIN", scan_in))
    chain = []
    seen = set()
    after = scan_in
    while True:
        reached = design.reach(net)
        inputs = sorted({instance for instance, pin, _ in reached if pin == "SI" and instance in flops})
        outputs = [pin for instance, pin, _ in reached if instance == "PIN" and pin == scan_out]
        if len(inputs) + len(outputs) == 0:
            return chain, [f"the chain stops after {plain(after)}: it reaches no SI and not {scan_out}"]
        if len(inputs) + len(outputs) > 1:
            branches = ", ".join([plain(name) for name in inputs] + outputs)
            return chain, [f"the chain forks after {plain(after)} to {branches}"]
        if outputs:
            return chain, []
        flop = inputs[0]
        if flop in seen:
            return chain, [f"the chain loops back to {plain(flop)}"]
        chain.append(flop)
        seen.add(flop)
        after = flop
        outputs_of_flop = design.master(flop).pins_of("OUTPUT")
        nets = [design.net_of.get((flop, pin)) for pin in outputs_of_flop]
        nets = [found for found in nets if found]
        if len(nets) != 1:
            return chain, [f"{plain(flop)} drives {len(nets)} nets from {', '.join(outputs_of_flop)}"]
        net = nets[0]


def check_scan_enable(report, design, scan_enable, flops):
    """SE of every scan flop and clock gate, reached through buffers and an even number of inverters."""
    gates = {name for name, c in design.cells.items() if CLOCK_GATE.match(c.cell)}
    needed = sorted(flops | gates)
    if scan_enable not in design.pins:
        report.figure("scan_enable_reached", 0, len(needed), False, [f"no port {scan_enable}"])
        return
    reached = design.reach(design.net_of.get(("PIN", scan_enable)))
    direct = {instance for instance, pin, flipped in reached if pin == "SE" and not flipped}
    inverted = {instance for instance, pin, flipped in reached if pin == "SE" and flipped}
    misses = []
    for name in needed:
        if name in inverted:
            misses.append(f"{plain(name)}/SE gets {scan_enable} inverted")
        elif name not in direct:
            misses.append(f"{plain(name)}/SE is not driven from {scan_enable}")
    count = len([name for name in needed if name in direct and name not in inverted])
    report.figure("scan_enable_reached", count, len(needed), bool(needed) and not misses, misses)


def check_spare_flops(report, design, scan_enable, spares, chained):
    """Spare flops stay off the chain and away from the scan enable, since their pins are tied low."""
    reached = set()
    if scan_enable in design.pins:
        reached = {instance for instance, pin, _ in design.reach(design.net_of.get(("PIN", scan_enable)))
                   if pin == "SE"}
    misses = [f"{plain(name)} is on the chain" for name in sorted(spares & chained)]
    misses += [f"{plain(name)}/SE is driven from {scan_enable}" for name in sorted(spares & reached)]
    report.figure("scan_spare_flops_outside", len(spares) - len(misses), len(spares), not misses, misses)


# Routing layers

def check_layers(report, design, settings, lef_vias):
    limit = f"M1..M{TOP_LAYER}"
    minimum = layer_number(settings.get("MIN_ROUTING_LAYER"))
    for variable in sorted(name for name in settings if name.endswith("ROUTING_LAYER")):
        value = settings[variable]
        number = layer_number(value)
        passed = number is not None and 1 <= number <= TOP_LAYER
        misses = [] if passed else [f"config.mk sets {variable} = {value}"]
        if variable == "MAX_ROUTING_LAYER" and passed and minimum is not None and number < minimum:
            passed = False
            misses.append(f"MAX_ROUTING_LAYER {value} is below MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}")
        report.figure(variable.lower(), value.replace(" ", "_") or "empty", limit, passed, misses)
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if variable not in settings:
            report.figure(variable.lower(), "unset", limit, False,
                          [f"config.mk sets no {variable}, so the platform's default applies"])

    users = {}
    for pin in design.pins.values():
        for layer in pin.layers:
            users.setdefault(layer, []).append(pin.name)
    check_top_layer(report, "pin_top_layer", set(users), users)
    check_top_layer(report, "wire_top_layer", wire_layers(design.text, lef_vias), {})


def check_top_layer(report, name, layers, users):
    if not layers:
        report.figure(name, "none", f"M{TOP_LAYER}", True)
        return
    numbers = {layer: layer_number(layer) for layer in layers}
    above = sorted(layer for layer, number in numbers.items() if number is None or number > TOP_LAYER)
    top = max((number for number in numbers.values() if number is not None), default=0)
    shown = above[0] if above else f"M{top}"
    misses = []
    for layer in above:
        who = users.get(layer, [])
        misses.append(f"{layer} used" + (f" by {', '.join(sorted(who)[:10])}" if who else ""))
    report.figure(name, shown, f"M{TOP_LAYER}", not above, misses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of lpm_band")
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the technology, cells or SRAMs; repeat")
    parser.add_argument("--outline", help="the outline figures (outline.json), by default beside the DEF")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--no-chain-end", default=SYNC_FIRST_STAGE, help="name pattern of flops barred from a chain end")
    parser.add_argument("--list-limit", type=int, default=0, help="most misses listed under a figure; 0 lists all")
    args = parser.parse_args()
    outline = args.outline or str(Path(args.def_file).parent / "outline.json")

    try:
        masters, sites, vias = read_lef(args.lef)
        settings = read_config(args.config)
        design = Design(args.def_file, masters, sites)
    except files.FormatError as error:
        print(f"floorplan_targets: {error}", file=sys.stderr)
        return 1

    report = Report(args.list_limit)
    try:
        check_utilization(report, design, outline)
        halo = read_halo(settings)
        check_keepouts(report, design, halo)
        check_pins(report, design)
        check_srams(report, design, halo)
        check_scan(report, design, args.scan_in, args.scan_out, args.scan_enable, args.no_chain_end)
        check_layers(report, design, settings, vias)
    except files.FormatError as error:
        print(f"floorplan_targets: {error}", file=sys.stderr)
        return 1
    return 0 if report.passed else 1


if __name__ == "__main__":
    sys.exit(main())
