"""Readers for the few parts of LEF, DEF and structural Verilog that the own reports need."""

import re
from pathlib import Path

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_MACROS = ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64")

ROTATED = ("E", "W", "FE", "FW")


class FormatError(Exception):
    """A file lacks a part that a report needs."""


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise FormatError(f"{path}: {error.strerror}") from None


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


# LEF

def read_lef(paths):
    """{macro name: (width um, height um, class)} and {site name: (width, height)} over all files."""
    macros = {}
    sites = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            if size:
                macros[name] = (float(size[1]), float(size[2]), kind[1].split() if kind else [])
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size[1]), float(size[2]))
    return macros, sites


def is_spacer(lef_class):
    """Fill and decap: LEF class CORE SPACER."""
    return lef_class[:2] == ["CORE", "SPACER"]


def is_tap(lef_class):
    return lef_class[:2] == ["CORE", "WELLTAP"]


def is_block(lef_class):
    return bool(lef_class) and lef_class[0] == "BLOCK"


# DEF

class Component:
    def __init__(self, name, cell, status, x, y, orient):
        self.name = name
        self.cell = cell
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, macros):
        """(x0, y0, x1, y1) in um, from the LEF size and the orientation."""
        if self.cell not in macros:
            raise FormatError(f"{self.cell} (instance {self.name}) is in no LEF given")
        width, height, _ = macros[self.cell]
        if self.orient in ROTATED:
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise FormatError(f"{path}: no UNITS DISTANCE MICRONS")
        self.scale = float(units[1])
        self.path = path
        self.die = self._die(text)
        self.rows = self._rows(text)
        self.components = self._components(text)

    def _die(self, text):
        area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not area:
            raise FormatError(f"{self.path}: no DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area[1])]
        xs = [x / self.scale for x, _ in points]
        ys = [y / self.scale for _, y in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def _rows(self, text):
        rows = []
        pattern = r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?"
        for _, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(pattern, text, re.M):
            rows.append({
                "site": site,
                "x": int(x) / self.scale,
                "y": int(y) / self.scale,
                "count_x": int(count_x or 1),
                "count_y": int(count_y or 1),
                "step_x": int(step_x or 0) / self.scale,
                "step_y": int(step_y or 0) / self.scale,
            })
        return rows

    def _components(self, text):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise FormatError(f"{self.path}: no COMPONENTS section")
        found = []
        for entry in section[1].split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            found.append(self._component(words))
        return found

    def _component(self, words):
        name, cell = words[1], words[2]
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                x = int(words[at + 2]) / self.scale
                y = int(words[at + 3]) / self.scale
                return Component(name, cell, word, x, y, words[at + 5])
        return Component(name, cell, "UNPLACED", 0.0, 0.0, "N")

    def core(self, sites):
        """The bounding box of the rows, in um."""
        if not self.rows:
            raise FormatError(f"{self.path}: no ROW statements, so no core area")
        boxes = []
        for row in self.rows:
            if row["site"] not in sites:
                raise FormatError(f"site {row['site']} is in no LEF given")
            width, height = sites[row["site"]]
            x1 = row["x"] + max(row["count_x"] - 1, 0) * row["step_x"] + width
            y1 = row["y"] + max(row["count_y"] - 1, 0) * row["step_y"] + height
            boxes.append((row["x"], row["y"], x1, y1))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Structural Verilog

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def read_netlist(path):
    """{module: [(cell, instance)]} of a structural Verilog netlist."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+([A-Za-z_][\w$]*|\\\S+)(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")[1:]
        cells = []
        for statement in statements:
            match = INSTANCE.match(statement.strip())
            if match and match[1] not in NOT_CELLS:
                cells.append((match[1], match[2]))
        modules[name] = cells
    if not modules:
        raise FormatError(f"{path}: no module")
    return modules


def top_module(modules):
    """The one module that no other instantiates."""
    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise FormatError(f"the netlist has {len(tops)} top modules ({', '.join(tops)}): name one")
    return tops[0]


def flat_cells(modules, top, blocks=()):
    """[cell] of every leaf instance under top, through the hierarchy; blocks are counted as leaves."""
    if top not in modules:
        raise FormatError(f"module {top} is not in the netlist")
    found = []
    for cell, _ in modules[top]:
        if cell in modules and cell not in blocks:
            found += flat_cells(modules, cell, blocks)
        else:
            found.append(cell)
    return found


def line(name, value, limit, passed):
    """The report's one line: NAME value limit PASS|FAIL."""
    verdict = "PASS" if passed else "FAIL"
    return f"{name} {value} {limit} {verdict}"
