#!/usr/bin/env python3
"""Scan chains of a structural netlist, traced from each scan output back to its scan input; writes the flush bench's plusargs."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# cells by master prefix
SCAN_FLOP = ("SDFH",)
BUFFER = ("BUF", "HB")
INVERTER = ("INV",)
LATCH = ("DLL", "DHL")
FLOP = ("DFF", "SDF")
CLOCK_GATE = ("ICG",)

DATA_PIN = {"SDFH": "SI", "BUF": "A", "HB": "A", "INV": "A", "DLL": "D", "DHL": "D"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPORT_LIMIT = 20
PIN_OPENING = re.compile(r"\.(\w+)\s*\(")


class TraceError(Exception):
    """The chain leaves the cells that a scan path may hold."""


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.drivers = {}


def clean_name(text):
    """A net or instance name without the escape and the flow's backslashes."""
    return text.strip().replace("\\", "")


def expand_port(width, name):
    if not width:
        return [name]
    high, low = (int(bound) for bound in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_connections(body):
    """{pin: net} of one instance; bus pins keep their text."""
    pins = {}
    position = 0
    while True:
        match = PIN_OPENING.search(body, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth:
            if body[index] == "\\":
                while not body[index].isspace():
                    index += 1
            elif body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = clean_name(body[match.end():index - 1])
        position = index


def read_statement(module, statement):
    words = statement.split(None, 1)
    if not words:
        return
    if words[0] in ("input", "output"):
        declared = re.match(r"(input|output)\s*(\[\d+:\d+\])?\s*(.+)$", statement, re.S)
        names = [clean_name(name) for name in declared.group(3).split(",")]
        target = module.inputs if declared.group(1) == "input" else module.outputs
        for name in names:
            target.update(expand_port(declared.group(2), name))
        return
    if words[0] == "assign":
        left, right = statement[len("assign"):].split("=", 1)
        module.instances.append(Instance("assign", clean_name(left), {"A": clean_name(right), "Y": clean_name(left)}))
        return
    if words[0] in ("wire", "module"):
        return
    header = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
    if header:
        module.instances.append(Instance(header.group(1), clean_name(header.group(2)),
                                         read_connections(header.group(3))))


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for block in re.split(r"\bendmodule\b", text):
        opening = re.search(r"\bmodule\s+(\S+?)\s*[(;]", block)
        if not opening:
            continue
        module = Module(opening.group(1))
        for statement in block[opening.start():].split(";"):
            read_statement(module, statement.strip())
        modules[module.name] = module


def kind(master):
    for group, name in ((SCAN_FLOP, "scan_flop"), (BUFFER, "buffer"), (INVERTER, "inverter"),
                        (LATCH, "latch"), (CLOCK_GATE, "clock_gate"), (FLOP, "flop")):
        if master.startswith(group):
            return name
    return "other"


def data_pin(master):
    for prefix, pin in DATA_PIN.items():
        if master.startswith(prefix):
            return pin
    raise TraceError(f"no data pin for {master}")


def index_drivers(module, modules):
    for instance in module.instances:
        if instance.master in modules:
            outputs = modules[instance.master].outputs
        elif instance.master == "assign":
            outputs = {"Y"}
        else:
            outputs = OUTPUT_PINS
        for pin, net in instance.pins.items():
            if pin in outputs:
                module.drivers[net] = (instance, pin)


class Tracer:
    """Walks a chain backwards and records its stages in shift order."""

    def __init__(self, modules):
        self.modules = modules
        self.cache = {}
        for module in modules.values():
            index_drivers(module, modules)

    def trace(self, module_name, output_port):
        """(input port, [stage names at this level], flop count, inversions, [scan flop names with their path])."""
        key = (module_name, output_port)
        if key not in self.cache:
            self.cache[key] = self._walk(self.modules[module_name], output_port)
        return self.cache[key]

    def _walk(self, module, output_port):
        stages = []
        flops = []
        length = 0
        inversions = 0
        net = output_port
        seen = set()
        while net not in module.inputs:
            if net in seen:
                raise TraceError(f"{module.name}: loop at net {net}")
            seen.add(net)
            if net not in module.drivers:
                raise TraceError(f"{module.name}: net {net} has no driver that a chain may pass")
            instance, pin = module.drivers[net]
            if instance.master in self.modules:
                sub_input, _, sub_length, sub_inversions, sub_flops = self.trace(instance.master, pin)
                stages.append(instance.name)
                flops.extend(f"{instance.name}/{name}" for name in sub_flops)
                length += sub_length
                inversions += sub_inversions
                net = instance.pins[sub_input]
                continue
            cell_kind = "buffer" if instance.master == "assign" else kind(instance.master)
            if cell_kind == "other" or cell_kind == "flop" or cell_kind == "clock_gate":
                raise TraceError(f"{module.name}: chain passes {instance.master} {instance.name} at net {net}")
            if cell_kind == "scan_flop":
                stages.append(instance.name)
                flops.append(instance.name)
                length += 1
                inversions += 1
            if cell_kind == "latch":
                stages.append(instance.name)
            if cell_kind == "inverter":
                inversions += 1
            net = instance.pins["A" if instance.master == "assign" else data_pin(instance.master)]
        stages.reverse()
        flops.reverse()
        return net, stages, length, inversions % 2, flops

    def scan_flop_count(self, module_name):
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                count += self.scan_flop_count(instance.master)
            elif kind(instance.master) == "scan_flop":
                count += 1
        return count

    def sequential_cells(self, module_name, prefix=""):
        """Names of every flop and latch under the module, with their path."""
        names = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                names.extend(self.sequential_cells(instance.master, f"{prefix}{instance.name}/"))
            elif kind(instance.master) in ("scan_flop", "flop", "latch"):
                names.append(f"{prefix}{instance.name}")
        return names


def read_chain_file(path):
    """[[stage name]] of the flow's chain file: one name a line, or 'chain N names...' lines."""
    chains = []
    single = []
    for line in Path(path).read_text().splitlines():
        words = [clean_name(word) for word in re.findall(r"\{[^}]*\}|\S+", line)]
        words = [word.strip("{}") for word in words]
        if not words:
            continue
        if words[0] == "chain":
            chains.append(words[2:])
        else:
            single.extend(words)
    return chains or [single]


def parse_chain(text):
    """'scan_in[0]:scan_out[0]' as (input, output)."""
    scan_input, scan_output = text.split(":")
    return scan_input, scan_output


def listed_length(stages, module, tracer):
    """Flops of a chain as the flow's file lists it: a scan flop counts one, a block all of its flops."""
    masters = {instance.name: instance.master for instance in module.instances}
    length = 0
    for stage in stages:
        master = masters.get(stage)
        if master is None:
            raise TraceError(f"{module.name} has no instance {stage}")
        if master in tracer.modules:
            length += tracer.scan_flop_count(master)
        elif kind(master) == "scan_flop":
            length += 1
    return length


def first_difference(listed, traced):
    for index, (one, other) in enumerate(zip(listed, traced)):
        if one != other:
            return index
    return min(len(listed), len(traced))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="structural Verilog; blocks that the top instantiates as well")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", required=True, type=parse_chain,
                        help="INPUT:OUTPUT, one a chain in order")
    parser.add_argument("--order", required=True, help="the flow's chain file")
    parser.add_argument("--outside", action="append", default=[],
                        help="pattern of a flop or latch that may stay off every chain")
    parser.add_argument("--plusargs", required=True, help="file of plusargs written for the bench")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        read_netlist(path, modules)
    if arguments.top not in modules:
        print(f"TRACE FAIL no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    tracer = Tracer(modules)
    top = modules[arguments.top]
    listed = read_chain_file(arguments.order)
    if len(listed) != len(arguments.chain):
        print(f"TRACE FAIL {arguments.order} lists {len(listed)} chains, expected {len(arguments.chain)}")
        return 1

    # The bench expects the length that the flow's file lists and the
    # inversion of the traced path, so a chain that the netlist cut or
    # shortened fails in the simulation as well as here.
    failures = 0
    plusargs = [f"+chains={len(arguments.chain)}"]
    chained = set()
    for index, (scan_input, scan_output) in enumerate(arguments.chain):
        try:
            expected_length = listed_length(listed[index], top, tracer)
        except TraceError as error:
            print(f"TRACE FAIL chain {index}: {error}")
            return 1
        plusargs.append(f"+length{index}={expected_length}")
        try:
            reached, stages, length, inversion, flops = tracer.trace(arguments.top, scan_output)
        except TraceError as error:
            print(f"TRACE FAIL chain {index}: {error}")
            failures += 1
            continue
        plusargs.append(f"+inversion{index}={inversion}")
        print(f"chain {index} {scan_input} to {scan_output}: {length} flops traced, {expected_length} listed, "
              f"inversion {inversion}")
        if reached != scan_input:
            print(f"TRACE FAIL chain {index}: {scan_output} starts at {reached}, not {scan_input}")
            failures += 1
        if length != expected_length:
            print(f"TRACE FAIL chain {index}: {length} flops traced, {expected_length} listed")
            failures += 1
        if stages != listed[index]:
            print(f"TRACE FAIL chain {index} differs from the flow's order at stage "
                  f"{first_difference(listed[index], stages)}")
            failures += 1
        chained.update(flops)
        chained.update(stages)

    cells = tracer.sequential_cells(arguments.top)
    off_chain = [name for name in cells if name not in chained]
    allowed = [name for name in off_chain
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.outside)]
    missing = [name for name in off_chain if name not in allowed]
    for name in missing[:REPORT_LIMIT]:
        print(f"TRACE FAIL {name} is on no chain")
    if len(missing) > REPORT_LIMIT:
        print(f"TRACE FAIL and {len(missing) - REPORT_LIMIT} more flops on no chain")
    failures += len(missing)
    print(f"sequential cells {len(cells)}, on chains {len(cells) - len(off_chain)}, "
          f"allowed off chains {len(allowed)}")
    for name in allowed:
        print(f"  off chains: {name}")

    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    if failures:
        print(f"TRACE FAIL {failures} findings")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
