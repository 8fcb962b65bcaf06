"""Capture loads that open the clock gates, found in the netlist at run time; used by trace_chains.py --capture.

Inputs: the netlist's modules as trace_chains.py reads them, the kit's cell
models (their primitive function sections), the chained flops and the clock
gates. Each gate's enable (ENA or SE, and those of the gates before it) is
traced back through combinational cells to chained flops, functional inputs
and constants, and justified with PODEM on three-valued logic. Memory
outputs, latches, flops off the chains and other inputs count as unknown, so
a load that opens a gate opens it whatever they hold. The same search can
look for loads in which a flop's D differs from the value loaded into it.
Goals are packed into as few loads as the greedy search finds. Output: for
each load, the QN value of each flop that it sets, the functional input bits
that it sets, the gates that it opens and the flops that it changes."""

import re
from pathlib import Path

# three-valued logic
ZERO, ONE, UNKNOWN = 0, 1, 2
PRIMITIVES = ("and", "or", "nand", "nor", "xor", "xnor", "not", "buf")
MODEL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODULE_TEXT = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
CALL = re.compile(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", re.M)
# node kinds
VARIABLE, CONSTANT, OPEN, GATE = range(4)
INFINITE = 1 << 30
BACKTRACK_LIMIT = 4000


class PatternError(Exception):
    """The search met a cell or net that it cannot model."""


class CellFunction:
    def __init__(self, inputs, outputs, primitives):
        self.inputs = inputs
        self.outputs = outputs
        self.primitives = primitives


def base_name(master):
    return MODEL_SUFFIX.sub("", master)


def declared(body, direction):
    names = []
    for match in re.finditer(rf"\b{direction}\s+([^;]+);", body):
        names.extend(name.strip() for name in match.group(1).split(","))
    return names


def read_model(body):
    """CellFunction of one combinational model, or None for a sequential one."""
    section = re.split(r"//\s*Timing|\bspecify\b", body)[0]
    primitives = []
    for match in CALL.finditer(section):
        if match.group(1) not in PRIMITIVES:
            return None
        terminals = [terminal.strip() for terminal in match.group(2).split(",")]
        primitives.append((match.group(1), terminals[0], terminals[1:]))
    if not primitives:
        return None
    return CellFunction(declared(body, "input"), declared(body, "output"), primitives)


def read_cell_functions(folder):
    """{cell name without its flavour suffix: CellFunction or None} of the kit's models."""
    functions = {}
    for path in sorted(Path(folder).glob("*.v")):
        for match in MODULE_TEXT.finditer(path.read_text()):
            name = base_name(match.group(1))
            if name not in functions:
                functions[name] = read_model(match.group(3))
    if not functions:
        raise PatternError(f"no cell models in {folder}")
    return functions


def evaluate(op, values):
    if op in ("buf", "not"):
        value = values[0]
    elif op in ("and", "nand"):
        value = ZERO if ZERO in values else UNKNOWN if UNKNOWN in values else ONE
    elif op in ("or", "nor"):
        value = ONE if ONE in values else UNKNOWN if UNKNOWN in values else ZERO
    else:
        value = UNKNOWN if UNKNOWN in values else sum(values) % 2
    if op in ("not", "nand", "nor", "xnor") and value != UNKNOWN:
        value = 1 - value
    return value


class Graph:
    """Nodes of the cones: variables, constants, open sources and primitive gates."""

    def __init__(self):
        self.kind = []
        self.op = []
        self.fanin = []
        self.label = []

    def add(self, kind, op=None, label=None):
        self.kind.append(kind)
        self.op.append(op)
        self.fanin.append([])
        self.label.append(label)
        return len(self.kind) - 1


def connection_bits(pins, module):
    """{port bit of the submodule: net} of one instance."""
    bits = {}
    for pin, text in pins.items():
        if not text:
            continue
        if pin not in module.widths:
            bits[pin] = text
            continue
        high, low = module.widths[pin]
        step = -1 if high >= low else 1
        names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        if text.startswith("{"):
            nets = [net.strip() for net in text.strip("{}").split(",")]
            if len(nets) != len(names):
                raise PatternError(f"{pin} has {len(names)} bits and {len(nets)} nets")
        else:
            nets = [f"{text}[{bit}]" for bit in range(high, low + step, step)]
        bits.update(zip(names, nets))
    return bits


class ConeBuilder:
    """Builds the fan-in cone of nets of the top, across the hierarchy, as a Graph."""

    def __init__(self, modules, top, functions, flop_rows, free_ports, fixed_ports):
        self.modules = modules
        self.top = top
        self.functions = functions
        self.flop_rows = flop_rows
        self.free_ports = free_ports
        self.fixed_ports = fixed_ports
        self.graph = Graph()
        self.nodes = {}
        self.pending = []
        self.bits = {}
        self.sub_drivers = {}
        self.instances = {}

    def module(self, frames):
        return self.modules[frames[-1][1] if frames else self.top]

    def instance_bits(self, module, instance):
        key = (module.name, instance.name)
        if key not in self.bits:
            self.bits[key] = connection_bits(instance.pins, self.modules[instance.master])
        return self.bits[key]

    def submodule_driver(self, module, net):
        """(instance, port bit) of the submodule output that drives the net, or None."""
        if module.name not in self.sub_drivers:
            drivers = {}
            for instance in module.instances:
                if instance.master in self.modules:
                    outputs = self.modules[instance.master].outputs
                    for port, outer in self.instance_bits(module, instance).items():
                        if port in outputs:
                            drivers[outer] = (instance, port)
            self.sub_drivers[module.name] = drivers
        return self.sub_drivers[module.name].get(net)

    def instance_named(self, module, name):
        if module.name not in self.instances:
            self.instances[module.name] = {instance.name: instance for instance in module.instances}
        return self.instances[module.name][name]

    def resolve(self, frames, net):
        """(key, frames, instance) of the net's driver: a top port, a leaf cell's pin or nothing."""
        while True:
            module = self.module(frames)
            if net in module.inputs:
                if not frames:
                    return ("port", net), frames, None
                parent_frames = frames[:-1]
                parent = self.module(parent_frames)
                instance = self.instance_named(parent, frames[-1][0])
                outer = self.instance_bits(parent, instance).get(net)
                if outer is None:
                    return ("open", frames, net), frames, None
                frames, net = parent_frames, outer
                continue
            sub = self.submodule_driver(module, net)
            if sub:
                frames, net = frames + ((sub[0].name, sub[0].master),), sub[1]
                continue
            if net in module.drivers and module.drivers[net][0].master not in self.modules:
                instance, pin = module.drivers[net]
                path = "/".join([frame[0] for frame in frames] + [instance.name])
                return ("pin", path, pin), frames, instance
            return ("open", frames, net), frames, None

    def node(self, frames, net):
        """Node of a net, made on first sight; a cell's function is expanded later."""
        key, frames, instance = self.resolve(frames, net)
        if key in self.nodes:
            return self.nodes[key]
        graph = self.graph
        if key[0] == "port":
            name = key[1]
            if name in self.fixed_ports:
                node = graph.add(CONSTANT, op=self.fixed_ports[name], label=("port", name))
            elif name in self.free_ports:
                node = graph.add(VARIABLE, label=("port", name))
            else:
                node = graph.add(OPEN, label=("port", name))
        elif key[0] == "open":
            node = graph.add(OPEN, label=("net", key[2]))
        elif key[1] in self.flop_rows and key[2] == "QN":
            node = graph.add(VARIABLE, label=("flop", self.flop_rows[key[1]]))
        elif self.functions.get(base_name(instance.master)):
            node = graph.add(GATE, label=("pin", key[1], key[2]))
            self.pending.append((key[1], frames, instance))
        else:
            node = graph.add(OPEN, label=("cell", instance.master, key[1]))
        self.nodes[key] = node
        return node

    def expand(self, path, frames, instance):
        """Primitive nodes of a combinational cell, its output pins' nodes included."""
        function = self.functions[base_name(instance.master)]
        graph = self.graph
        local = {}
        for pin in function.inputs:
            net = instance.pins.get(pin)
            local[pin] = self.node(frames, net) if net else graph.add(OPEN, label=("pin", path, pin))
        for op, output, _ in function.primitives:
            key = ("pin", path, output)
            if output in function.outputs and key in self.nodes:
                local[output] = self.nodes[key]
            elif output in function.outputs:
                local[output] = self.nodes[key] = graph.add(GATE, label=key)
            else:
                local[output] = graph.add(GATE, label=("wire", path, output))
            graph.op[local[output]] = op
        for op, output, terminals in function.primitives:
            graph.fanin[local[output]] = [self.terminal(local, terminal) for terminal in terminals]

    def terminal(self, local, terminal):
        if terminal in ("1'b0", "1'b1"):
            return self.graph.add(CONSTANT, op=int(terminal[-1]), label=("tie", terminal))
        if terminal not in local:
            raise PatternError(f"cell model wire {terminal} is undefined")
        return local[terminal]

    def gate_open_node(self, path):
        """Node of ENA | SE of the clock gate at the path."""
        frames, name = self.frames_of(path)
        instance = self.instance_named(self.module(frames), name)
        fanin = [self.node(frames, instance.pins[pin]) for pin in ("ENA", "SE")]
        node = self.graph.add(GATE, op="or", label=("gate", path))
        self.graph.fanin[node] = fanin
        return node

    def flop_change_node(self, path):
        """Node that is 1 when the chained flop's D differs from its value, the complement of its QN."""
        frames, name = self.frames_of(path)
        instance = self.instance_named(self.module(frames), name)
        fanin = [self.node(frames, instance.pins[pin]) for pin in ("D", "QN")]
        if self.graph.kind[fanin[1]] != VARIABLE:
            raise PatternError(f"{path}: QN is not a chained flop's output")
        node = self.graph.add(GATE, op="xnor", label=("change", path))
        self.graph.fanin[node] = fanin
        return node

    def frames_of(self, path):
        names = path.split("/")
        frames = ()
        for name in names[:-1]:
            instance = self.instance_named(self.module(frames), name)
            frames = frames + ((name, instance.master),)
        return frames, names[-1]

    def finish(self):
        while self.pending:
            self.expand(*self.pending.pop())


def topological(graph, roots):
    """Nodes of the roots' cones, every node after its fan-in."""
    order = []
    state = {}
    for root in roots:
        stack = [(root, False)]
        while stack:
            node, done = stack.pop()
            if done:
                order.append(node)
                continue
            if node in state:
                continue
            state[node] = True
            stack.append((node, True))
            stack.extend((parent, False) for parent in graph.fanin[node] if parent not in state)
    return order


def controllability(graph, order, cost):
    """SCOAP costs (cc0, cc1) added to cost for the order's nodes; INFINITE where no variable sets the value."""
    for node in order:
        if node in cost:
            continue
        kind = graph.kind[node]
        if kind == VARIABLE:
            cost[node] = (1, 1)
        elif kind == CONSTANT:
            cost[node] = (0, INFINITE) if graph.op[node] == ZERO else (INFINITE, 0)
        elif kind == OPEN:
            cost[node] = (INFINITE, INFINITE)
        else:
            cost[node] = gate_cost(graph.op[node], [cost[parent] for parent in graph.fanin[node]])


def gate_cost(op, inputs):
    if op in ("buf", "not"):
        zero, one = inputs[0]
    elif op in ("and", "nand"):
        zero, one = min(cost[0] for cost in inputs), sum(cost[1] for cost in inputs)
    elif op in ("or", "nor"):
        zero, one = sum(cost[0] for cost in inputs), min(cost[1] for cost in inputs)
    else:
        zero, one = inputs[0]
        for other in inputs[1:]:
            zero, one = (min(zero + other[0], one + other[1]), min(zero + other[1], one + other[0]))
    zero, one = min(zero + 1, INFINITE), min(one + 1, INFINITE)
    if op in ("not", "nand", "nor", "xnor"):
        zero, one = one, zero
    return zero, one


class Justifier:
    """PODEM: sets variables until every target node is 1, or proves within its limit that it can't."""

    def __init__(self, graph):
        self.graph = graph
        self.cost = {}
        self.orders = {}

    def order(self, targets):
        key = tuple(targets)
        if key not in self.orders:
            self.orders[key] = topological(self.graph, targets)
            controllability(self.graph, self.orders[key], self.cost)
        return self.orders[key]

    def simulate(self, order, assigned):
        graph = self.graph
        values = {}
        for node in order:
            kind = graph.kind[node]
            if kind == VARIABLE:
                values[node] = assigned.get(node, UNKNOWN)
            elif kind == CONSTANT:
                values[node] = graph.op[node]
            elif kind == OPEN:
                values[node] = UNKNOWN
            else:
                values[node] = evaluate(graph.op[node], [values[parent] for parent in graph.fanin[node]])
        return values

    def backtrace(self, node, want, values):
        """(variable, value) that moves the node towards want, or None."""
        graph = self.graph
        while graph.kind[node] == GATE:
            op = graph.op[node]
            if op in ("not", "nand", "nor", "xnor"):
                want = 1 - want
            candidates = [parent for parent in graph.fanin[node]
                          if values[parent] == UNKNOWN and min(self.cost[parent]) < INFINITE]
            if not candidates:
                return None
            if op in ("buf", "not"):
                node = candidates[0]
            elif op in ("and", "nand", "or", "nor"):
                every = (want == ONE) == (op in ("and", "nand"))
                usable = [parent for parent in candidates if self.cost[parent][want] < INFINITE]
                if not usable:
                    return None
                pick = max if every else min
                node = pick(usable, key=lambda parent: self.cost[parent][want])
            else:
                known = sum(values[parent] for parent in graph.fanin[node] if values[parent] != UNKNOWN)
                node = min(candidates, key=lambda parent: min(self.cost[parent]))
                want = (want + known) % 2
        if graph.kind[node] != VARIABLE:
            return None
        return node, want

    def justify(self, targets, fixed):
        """{variable: value} added to fixed that sets every target to 1, or None."""
        order = self.order(targets)
        if any(self.cost[target][ONE] >= INFINITE for target in targets):
            return None
        assigned = dict(fixed)
        decisions = []
        backtracks = 0
        while True:
            values = self.simulate(order, assigned)
            states = [values[target] for target in targets]
            if all(state == ONE for state in states):
                return {node: value for node, value in assigned.items() if node not in fixed}
            step = None
            if ZERO not in states:
                target = targets[states.index(UNKNOWN)]
                step = self.backtrace(target, ONE, values) or self.free_variable(target, assigned)
            if step:
                assigned[step[0]] = step[1]
                decisions.append((step[0], step[1], False))
                continue
            backtracks += 1
            if backtracks > BACKTRACK_LIMIT or not self.flip(decisions, assigned):
                return None

    def free_variable(self, target, assigned):
        """(variable, 0) of the target's cone not yet set, or None; keeps the search complete where the
        backtrace finds no way."""
        for node in self.order([target]):
            if self.graph.kind[node] == VARIABLE and node not in assigned:
                return node, ZERO
        return None

    @staticmethod
    def flip(decisions, assigned):
        while decisions:
            node, value, flipped = decisions.pop()
            del assigned[node]
            if not flipped:
                assigned[node] = 1 - value
                decisions.append((node, 1 - value, True))
                return True
        return False


class Goal:
    """What a load should do in one domain: open a clock gate ("gate", index) or change a flop ("flop", row)."""

    def __init__(self, kind, index, domain, targets):
        self.kind = kind
        self.index = index
        self.domain = domain
        self.targets = targets


class Pattern:
    def __init__(self, domain):
        self.domain = domain
        self.assigned = {}
        self.opens = []
        self.changes = []


def pack_goals(justifier, goals):
    """[Pattern] by greedy first fit, hardest goal first, and the goals that no load reaches."""
    patterns = []
    unreached = []
    for goal in sorted(goals, key=lambda goal: -len(justifier.order(goal.targets))):
        placed = False
        for pattern in patterns:
            if pattern.domain != goal.domain:
                continue
            found = justifier.justify(goal.targets, pattern.assigned)
            if found is not None:
                pattern.assigned.update(found)
                placed = True
                break
        if placed:
            continue
        found = justifier.justify(goal.targets, {})
        if found is None:
            unreached.append(goal)
            continue
        pattern = Pattern(goal.domain)
        pattern.assigned.update(found)
        patterns.append(pattern)
    return patterns, unreached


def fill_patterns(justifier, patterns, goals):
    """Reaches in each pattern every further goal of its domain that its assignment still allows."""
    for pattern in patterns:
        for goal in goals:
            if goal.domain == pattern.domain:
                found = justifier.justify(goal.targets, pattern.assigned)
                if found is not None:
                    pattern.assigned.update(found)


def claim_goals(justifier, patterns, goals):
    """Each pattern's open gates and changing flops, by a final simulation of its assignment."""
    for pattern in patterns:
        pattern.opens = []
        pattern.changes = []
        for goal in goals:
            if goal.domain != pattern.domain:
                continue
            values = justifier.simulate(justifier.order(goal.targets), pattern.assigned)
            if all(values[target] == ONE for target in goal.targets):
                (pattern.opens if goal.kind == "gate" else pattern.changes).append(goal.index)


def find_patterns(builder, gates, gate_domains, changes):
    """(patterns, goals that no load reaches).

    gates: [(path, [indices of the gates upstream])]; changes: [(flop path, row, domain)], the flops
    for which a load is sought whose D differs from the value loaded."""
    open_nodes = [builder.gate_open_node(path) for path, _ in gates]
    goals = [Goal("gate", gate, gate_domains[gate], [open_nodes[gate]] + [open_nodes[other] for other in chain])
             for gate, (_, chain) in enumerate(gates)]
    goals.extend(Goal("flop", row, domain, [builder.flop_change_node(path)]) for path, row, domain in changes)
    builder.finish()
    justifier = Justifier(builder.graph)
    patterns, unreached = pack_goals(justifier, goals)
    fill_patterns(justifier, patterns, goals)
    claim_goals(justifier, patterns, goals)
    return patterns, unreached
