#!/usr/bin/env python3
"""Scan chains of a structural netlist, traced from each scan output back to its scan input; writes the flush bench's plusargs.

With --capture it also writes the capture bench's tables: PREFIX.svh, an
include that samples every chained flop's D pin and every clock gate's enable
through hierarchical references, and PREFIX.mem, a row a chained flop with its
chain, position, clock domain, inversion from D to the scan output and
nearest clock gate. The include also holds the solved loads of
gate_patterns.py, which open every clock gate that the search can open (and,
for each clock given with --capture-change, change every flop of that domain
that it can), and a task that forces a gate's enable low for the runs that
must fail. The tables are written only when the trace passes."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import gate_patterns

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
        self.widths = {}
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
            if declared.group(2):
                module.widths[name] = tuple(int(bound) for bound in declared.group(2).strip("[]").split(":"))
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

    def __init__(self, modules, outside=(), inside=(), top=None):
        self.modules = modules
        self.outside = list(outside)
        self.inside = list(inside)
        self.top = top
        self.cache = {}
        for module in modules.values():
            index_drivers(module, modules)

    def inside_of(self, module_name):
        """--inside names the top's own cells."""
        return self.inside if module_name == self.top else ()

    def trace(self, module_name, output_port):
        """(input port, [stage names at this level], flop count, inversions, [scan flop names with their path])."""
        return self._walked(module_name, output_port)[:5]

    def flop_inversions(self, module_name, output_port):
        """[inversions mod 2 from each scan flop's QN to the output port], in the order of trace's flops."""
        return self._walked(module_name, output_port)[5]

    def _walked(self, module_name, output_port):
        key = (module_name, output_port)
        if key not in self.cache:
            self.cache[key] = self._walk(self.modules[module_name], output_port)
        return self.cache[key]

    def _walk(self, module, output_port):
        stages = []
        flops = []
        flop_inversions = []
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
                sub_flop_inversions = self.flop_inversions(instance.master, pin)
                stages.append(instance.name)
                # backwards, like the rest of this list until the reverse below
                flops.extend(f"{instance.name}/{name}" for name in reversed(sub_flops))
                flop_inversions.extend((value + inversions) % 2 for value in reversed(sub_flop_inversions))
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
                flop_inversions.append(inversions % 2)
                length += 1
                inversions += 1
            if cell_kind == "latch":
                stages.append(instance.name)
            if cell_kind == "inverter":
                inversions += 1
            net = instance.pins["A" if instance.master == "assign" else data_pin(instance.master)]
        stages.reverse()
        flops.reverse()
        flop_inversions.reverse()
        return net, stages, length, inversions % 2, flops, flop_inversions

    def scan_flop_count(self, module_name):
        """Scan flops under the module, those that may stay off every chain aside."""
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                count += self.scan_flop_count(instance.master)
            elif kind(instance.master) == "scan_flop" and not is_outside(instance.name, self.outside,
                                                                          self.inside_of(module_name)):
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


def chain_makeup(top_name, module, stages, flops):
    """'822 in lpm_top, 3570 in u_band0; 1 lockup latch': where a chain's flops are, and its latches."""
    masters = {instance.name: instance.master for instance in module.instances}
    counts = {}
    for flop in flops:
        owner = flop.split("/")[0] if "/" in flop else top_name
        counts[owner] = counts.get(owner, 0) + 1
    parts = [f"{count} in {owner}" for owner, count in counts.items()]
    latches = sum(1 for stage in stages if kind(masters.get(stage, "")) == "latch")
    return f"{', '.join(parts)}; {latches} lockup latch{'es' if latches != 1 else ''}"


def first_difference(listed, traced):
    for index, (one, other) in enumerate(zip(listed, traced)):
        if one != other:
            return index
    return min(len(listed), len(traced))


def is_outside(name, patterns, inside=()):
    """A cell that may stay off every chain (--outside), by its name at its own level, unless a change put it on one (--inside)."""
    if name in inside:
        return False
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class ClockTracer:
    """Clock of each flop, latch and clock gate, traced back to an input port of the top.

    Cells that may stay off every chain are left out: a spare flop's clock is tied low."""

    def __init__(self, modules, outside=(), inside=(), top=None):
        self.modules = modules
        self.outside = list(outside)
        self.inside = list(inside)
        self.top = top
        self.cache = {}

    def source(self, module, net):
        """(input port, [clock gates from the net upwards], inversions) within one module."""
        gates = []
        inversions = 0
        seen = set()
        while net not in module.inputs:
            if net in seen:
                raise TraceError(f"{module.name}: clock loop at net {net}")
            seen.add(net)
            if net not in module.drivers:
                raise TraceError(f"{module.name}: clock net {net} has no driver")
            instance, _ = module.drivers[net]
            cell_kind = "buffer" if instance.master == "assign" else kind(instance.master)
            if instance.master in self.modules or cell_kind not in ("buffer", "inverter", "clock_gate"):
                raise TraceError(f"{module.name}: clock net {net} comes from {instance.master} {instance.name}")
            if cell_kind == "inverter":
                inversions += 1
            if cell_kind == "clock_gate":
                gates.append(instance.name)
                net = instance.pins["CLK"]
            else:
                net = instance.pins["A"]
        return net, gates, inversions

    def clocked(self, module_name):
        """{path: (input port, [clock gates with their path, nearest first], inversions)} of the module's clocked cells."""
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        found = {}
        for instance in module.instances:
            if instance.master in self.modules:
                for path, (port, gates, inversions) in self.clocked(instance.master).items():
                    outer_port, outer_gates, outer_inversions = self.source(module, instance.pins[port])
                    found[f"{instance.name}/{path}"] = (outer_port,
                                                        [f"{instance.name}/{gate}" for gate in gates] + outer_gates,
                                                        inversions + outer_inversions)
            elif kind(instance.master) in ("scan_flop", "flop", "latch", "clock_gate"):
                if is_outside(instance.name, self.outside, self.inside if module_name == self.top else ()):
                    continue
                found[instance.name] = self.source(module, instance.pins["CLK"])
        self.cache[module_name] = found
        return found


def memory_paths(modules, module_name, masters, prefix=""):
    """[(path, master)] of the instances whose master is one of the memories."""
    found = []
    for instance in modules[module_name].instances:
        if instance.master in modules:
            found.extend(memory_paths(modules, instance.master, masters, f"{prefix}{instance.name}/"))
        elif instance.master in masters:
            found.append((f"{prefix}{instance.name}", instance.master))
    return found


def parse_memory(text):
    """'MASTER:ARRAY:READ' as (master, word array, read register) of a memory model."""
    master, array, read = text.split(":")
    return master, array, read


def parse_fixed(text):
    """'scan_en=0' as ('scan_en', 0)."""
    name, value = text.split("=")
    if value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: the value is 0 or 1")
    return name, int(value)


def sv_path(scope, path):
    """Hierarchical reference in SystemVerilog to a cell of path 'a/b', escaping names that need it."""
    names = [scope]
    for name in path.split("/"):
        names.append(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} ")
    return ".".join(names)


class CaptureRow:
    def __init__(self, path, chain, position, d_inversion):
        self.path = path
        self.chain = chain
        self.position = position
        self.d_inversion = d_inversion
        self.domain = None
        self.gate = None


def assign_clocks(rows, clocked, clocks, latches):
    """Domain and nearest clock gate of each row; [(gate path, upstream gate)] ordered upstream first.

    Fails on a flop or lockup latch whose clock is none of the clocks or is inverted."""
    every_gate = {gate for _, gates, _ in clocked.values() for gate in gates}
    # a gate after the gates upstream of it
    gate_order = sorted(every_gate, key=lambda gate: (len(clocked[gate][1]), gate))
    gate_index = {gate: index for index, gate in enumerate(gate_order)}
    for path in [row.path for row in rows] + latches:
        port, _, inversions = clocked[path]
        if port not in clocks:
            raise TraceError(f"clock of {path} is {port}, none of {' '.join(clocks)}")
        if inversions % 2:
            raise TraceError(f"clock of {path} is inverted")
    for row in rows:
        port, gates, _ = clocked[row.path]
        row.domain = clocks.index(port)
        row.gate = gate_index[gates[0]] if gates else None
    return [(gate, gate_index[clocked[gate][1][0]] if clocked[gate][1] else None) for gate in gate_order]


def table_line(row):
    """A row of the .mem table: {chain 8, position 24, domain 8, D to scan output inversion 8, gate 16} in hex."""
    gate = 0xFFFF if row.gate is None else row.gate
    value = (row.chain << 56) | (row.position << 32) | (row.domain << 24) | (row.d_inversion << 16) | gate
    return f"{value:016x} // {row.path}"


def gate_line(index, gate, upstream, scope):
    enable = f"{sv_path(scope, gate)}.ENA | {sv_path(scope, gate)}.SE"
    if upstream is None:
        return f"  capture_gate_on[{index}] = {enable};"
    return f"  capture_gate_on[{index}] = ({enable}) & capture_gate_on[{upstream}];"


def memory_lines(memories, models, scope):
    lines = []
    for path, master in memories:
        array, read = models[master]
        memory = sv_path(scope, path)
        lines.append(f"  foreach ({memory}.{array}[word]) begin")
        lines.append(f"    {memory}.{array}[word] = capture_random_word();")
        lines.append("  end")
        lines.append(f"  {memory}.{read} = capture_random_word();")
    return lines


def sv_array(kind, name, values):
    """An unpacked array with its values; one element of 0 when there are none."""
    return f"{kind} {name} [{max(len(values), 1)}] = '{{{', '.join(values) or '0'}}};"


def gate_table_lines(gates, domains):
    names = [f'"{gate}"' for gate, _ in gates]
    return [sv_array("string", "capture_gate_name", names or ['""']),
            sv_array("int", "capture_gate_domain", [str(domain) for domain in domains])]


def label_order(label):
    """Inputs before flops, flops by row."""
    source, name = label
    return (source == "flop", name if source == "flop" else 0, str(name))


def solved_lines(patterns, graph, gate_count):
    """Each solved load: the flops' QN values by table row, the input bits, the gates that it opens and
    the flops that it changes."""
    lines = [f"localparam int CAPTURE_SOLVED = {len(patterns)};",
             sv_array("int", "capture_solved_domain", [str(pattern.domain) for pattern in patterns]),
             "logic capture_want [int];",
             "logic capture_change [int];",
             f"logic capture_claim [{max(gate_count, 1)}];",
             "",
             "// the solved load's flop values (QN by table row), input bits, the gates that it opens and",
             "// the flops (by table row) whose D differs from their load",
             "task automatic capture_solved(input int pattern);",
             "  capture_want.delete();",
             "  capture_change.delete();",
             "  foreach (capture_claim[gate]) begin",
             "    capture_claim[gate] = 1'b0;",
             "  end",
             "  case (pattern)"]
    for number, pattern in enumerate(patterns):
        lines.append(f"    {number}: begin")
        for node, value in sorted(pattern.assigned.items(), key=lambda item: label_order(graph.label[item[0]])):
            source, name = graph.label[node]
            target = f"capture_want[{name}]" if source == "flop" else name
            lines.append(f"      {target} = 1'b{value};")
        lines.extend(f"      capture_claim[{gate}] = 1'b1;" for gate in pattern.opens)
        lines.extend(f"      capture_change[{row}] = 1'b1;" for row in pattern.changes)
        lines.append("    end")
    lines.extend(["    default: ;", "  endcase", "endtask"])
    return lines


def close_lines(gates, scope):
    """A task that forces a clock gate's enable low, or releases it."""
    lines = ["", "// forces the enable of a clock gate low, for the runs that must fail",
             "task automatic capture_close_gate(input int gate, input logic closed);", "  case (gate)"]
    for index, (gate, _) in enumerate(gates):
        enable = f"{sv_path(scope, gate)}.ENA"
        lines.append(f"    {index}: if (closed) force {enable} = 1'b0; else release {enable};")
    lines.extend(["    default: ;", "  endcase", "endtask"])
    return lines


def write_capture(prefix, rows, gates, memories, models, scope, sources, solved):
    """PREFIX.svh and PREFIX.mem for the capture bench; solved is (patterns, graph, gate domains)."""
    patterns, graph, domains = solved
    header = f"// generated by tests/scan/trace_chains.py from {' '.join(sources)}"
    include = [header,
               f"localparam int CAPTURE_FLOPS = {len(rows)};",
               f"localparam int CAPTURE_GATES = {len(gates)};",
               "logic capture_d [CAPTURE_FLOPS];",
               f"logic capture_gate_on [{max(len(gates), 1)}];"]
    include.extend(gate_table_lines(gates, domains))
    include.extend(solved_lines(patterns, graph, len(gates)))
    include.extend(close_lines(gates, scope))
    include.extend(["",
                    "// each chained flop's D and each clock gate's enable, sampled while the clocks are low",
                    "task automatic capture_sample();"])
    include.extend(gate_line(index, gate, upstream, scope) for index, (gate, upstream) in enumerate(gates))
    include.extend(f"  capture_d[{index}] = {sv_path(scope, row.path)}.D;" for index, row in enumerate(rows))
    include.extend(["endtask", "", "// known words and read registers in the memories, which no chain holds",
                    "task automatic capture_fill_memories();"])
    include.extend(memory_lines(memories, models, scope))
    include.append("endtask")
    Path(f"{prefix}.svh").write_text("\n".join(include) + "\n")
    table = [header] + [table_line(row) for row in rows]
    Path(f"{prefix}.mem").write_text("\n".join(table) + "\n")


def gate_chains(gates, clocked, clocks):
    """[domain] of each clock gate and [[indices of the gates upstream of it, nearest first]]."""
    index = {gate: number for number, (gate, _) in enumerate(gates)}
    domains = []
    chains = []
    for gate, _ in gates:
        port, upstream, inversions = clocked[gate]
        if port not in clocks:
            raise TraceError(f"clock of gate {gate} is {port}, none of {' '.join(clocks)}")
        if inversions % 2:
            raise TraceError(f"clock of gate {gate} is inverted")
        domains.append(clocks.index(port))
        chains.append([index[other] for other in upstream])
    return domains, chains


def capture_ports(arguments, top):
    """(free input bits, {fixed input bit: value}) of the top for the search."""
    free = set()
    for name in arguments.capture_input:
        bits = expand_port(f"[{top.widths[name][0]}:{top.widths[name][1]}]", name) if name in top.widths else [name]
        missing = [bit for bit in bits if bit not in top.inputs]
        if missing:
            raise TraceError(f"--capture-input {name}: {top.name} has no input {missing[0]}")
        free.update(bits)
    fixed = {clock: 0 for clock in arguments.clock}
    for name, value in arguments.capture_fixed:
        if name not in top.inputs:
            raise TraceError(f"--capture-fixed {name}: {top.name} has no such input")
        fixed[name] = value
    return free, fixed


def cone_summary(graph):
    """What the search's cones hold: variables, and the sources that it takes as unknown."""
    flops = inputs = 0
    unknown = {}
    for node, node_kind in enumerate(graph.kind):
        label = graph.label[node]
        if node_kind == gate_patterns.VARIABLE:
            flops += label[0] == "flop"
            inputs += label[0] == "port"
        elif node_kind == gate_patterns.OPEN:
            name = gate_patterns.base_name(label[1]) if label[0] == "cell" else f"{label[0]} {label[1]}"
            unknown[name] = unknown.get(name, 0) + 1
    listed = ", ".join(f"{name} {count}" for name, count in sorted(unknown.items())) or "none"
    return (f"capture cones: {len(graph.kind)} nodes, {flops} flops and {inputs} input bits to set; "
            f"unknown: {listed}")


def solve_loads(arguments, modules, rows, gates, domains, chains):
    """Solved loads that open the clock gates and change the flops of --capture-change domains:
    (patterns, graph); prints what each load does."""
    functions = gate_patterns.read_cell_functions(arguments.cell_models)
    free, fixed = capture_ports(arguments, modules[arguments.top])
    flop_rows = {row.path: number for number, row in enumerate(rows)}
    builder = gate_patterns.ConeBuilder(modules, arguments.top, functions, flop_rows, free, fixed)
    paths = [(gate, chain) for (gate, _), chain in zip(gates, chains)]
    change_domains = [arguments.clock.index(clock) for clock in arguments.capture_change]
    changes = [(row.path, number, row.domain) for number, row in enumerate(rows) if row.domain in change_domains]
    patterns, unreached = gate_patterns.find_patterns(builder, paths, domains, changes)
    print(cone_summary(builder.graph))
    counts = [domains.count(domain) for domain in range(len(arguments.clock))]
    print(f"capture clock gates {len(gates)}: " +
          ", ".join(f"{name} {count}" for name, count in zip(arguments.clock, counts)))
    for number, pattern in enumerate(patterns):
        flops = sum(1 for node in pattern.assigned if builder.graph.label[node][0] == "flop")
        print(f"capture solved load {number} on {arguments.clock[pattern.domain]}: opens {len(pattern.opens)} of "
              f"{counts[pattern.domain]} gates, changes {len(pattern.changes)} flops; "
              f"sets {flops} flops and {len(pattern.assigned) - flops} input bits")
    for goal in unreached:
        name = gates[goal.index][0] if goal.kind == "gate" else rows[goal.index].path
        print(f"capture {'gate' if goal.kind == 'gate' else 'flop'} {name}: no load found that "
              f"{'opens' if goal.kind == 'gate' else 'changes'} it")
    return patterns, builder.graph


def capture_tables(arguments, modules, tracer):
    """Checks the clocks and writes the capture tables; returns the number of findings."""
    rows = []
    latches = []
    masters = {instance.name: instance.master for instance in modules[arguments.top].instances}
    for index, (_, scan_output) in enumerate(arguments.chain):
        _, stages, _, _, flops = tracer.trace(arguments.top, scan_output)
        inversions = tracer.flop_inversions(arguments.top, scan_output)
        rows.extend(CaptureRow(path, index, position, (inversion + 1) % 2)
                    for position, (path, inversion) in enumerate(zip(flops, inversions)))
        latches.extend(stage for stage in stages if kind(masters.get(stage, "")) == "latch")
    clocked = ClockTracer(modules, arguments.outside, arguments.inside, arguments.top).clocked(arguments.top)
    try:
        gates = assign_clocks(rows, clocked, arguments.clock, latches)
        domains, chains = gate_chains(gates, clocked, arguments.clock)
        patterns, graph = solve_loads(arguments, modules, rows, gates, domains, chains)
    except (TraceError, gate_patterns.PatternError) as error:
        print(f"TRACE FAIL capture: {error}")
        return 1
    for index in range(len(arguments.chain)):
        counts = [sum(1 for row in rows if row.chain == index and row.domain == domain)
                  for domain in range(len(arguments.clock))]
        print(f"capture chain {index}: " + ", ".join(f"{name} {count}" for name, count in zip(arguments.clock, counts)))
    for latch in latches:
        print(f"  lockup latch {latch} on {clocked[latch][0]}")
    models = {master: (array, read) for master, array, read in arguments.memory}
    memories = memory_paths(modules, arguments.top, models)
    write_capture(arguments.capture, rows, gates, memories, models, arguments.capture_scope, arguments.netlists,
                  (patterns, graph, domains))
    print(f"capture tables {arguments.capture}.svh, .mem: {len(rows)} flops, {len(gates)} clock gates, "
          f"{len(memories)} memories")
    if arguments.memory and not memories:
        print("TRACE FAIL capture: no instance of the memories given")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="structural Verilog; blocks that the top instantiates as well")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", required=True, type=parse_chain,
                        help="INPUT:OUTPUT, one a chain in order")
    parser.add_argument("--order", required=True, help="the flow's chain file")
    parser.add_argument("--outside", action="append", default=[],
                        help="pattern of a flop or latch that may stay off every chain")
    parser.add_argument("--inside", action="append", default=[],
                        help="a flop of the top that --outside matches but a metal-only change put on a chain")
    parser.add_argument("--plusargs", required=True, help="file of plusargs written for the bench")
    parser.add_argument("--capture", help="prefix of the capture bench's tables, PREFIX.svh and PREFIX.mem")
    parser.add_argument("--capture-scope", default="u_top", help="the capture bench's instance of the top")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock input of the top, one a domain, numbered in order; with --capture")
    parser.add_argument("--memory", action="append", default=[], type=parse_memory,
                        help="MASTER:ARRAY:READ, a memory model that the capture bench fills")
    parser.add_argument("--cell-models", help="the kit's folder of Verilog cell models; with --capture")
    parser.add_argument("--capture-input", action="append", default=[],
                        help="functional input of the top that the capture bench drives, a bus by its name")
    parser.add_argument("--capture-fixed", action="append", default=[], type=parse_fixed,
                        help="NAME=VALUE, an input of the top held at the value in capture")
    parser.add_argument("--capture-change", action="append", default=[],
                        help="a clock of --clock whose flops get solved loads that change each of them")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        read_netlist(path, modules)
    if arguments.top not in modules:
        print(f"TRACE FAIL no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    tracer = Tracer(modules, arguments.outside, arguments.inside, arguments.top)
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
              f"inversion {inversion}; {chain_makeup(arguments.top, top, stages, flops)}")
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
               if is_outside(name, arguments.outside, arguments.inside)]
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

    if arguments.capture and not arguments.cell_models:
        print("TRACE FAIL --capture needs --cell-models")
        failures += 1
    for clock in arguments.capture_change:
        if clock not in arguments.clock:
            print(f"TRACE FAIL --capture-change {clock} is none of the clocks")
            failures += 1
    if arguments.capture and not failures:
        failures += capture_tables(arguments, modules, tracer)
        plusargs.append(f"+capture_table={Path(arguments.capture).absolute()}.mem")
    elif arguments.capture:
        print("TRACE FAIL capture tables not written")
    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    if failures:
        print(f"TRACE FAIL {failures} findings")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
