import argparse
import collections
import gzip
import itertools
import json
import os
import re
import sys
import time

from pysat.solvers import Solver


class PatchError(Exception):
    pass


# liberty

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;|\{|\}', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.bus_type = {}
        self.ff = None
        self.latch = None
        self.statetable = False
        self.is_macro = False

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    @property
    def kind(self):
        if self.is_macro:
            return "macro"
        if self.ff:
            return "flop"
        if self.latch:
            return "latch"
        if self.statetable:
            return "gate"
        if not self.direction:
            return "physical"
        return "logic"


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").strip()


def parse_cell(text, name, types):
    cell = Cell(name)
    stack = []
    for match in GROUP.finditer(text):
        group, args, key, value = match.group(1), match.group(2), match.group(3), match.group(4)
        token = match.group(0)
        if group:
            stack.append((group, args.strip().strip('"')))
            if group == "statetable" and len(stack) == 2:
                cell.statetable = True
            elif group == "memory" and len(stack) == 2:
                cell.is_macro = True
            elif group == "ff" and len(stack) == 2:
                cell.ff = {"vars": [word.strip() for word in args.split(",")]}
            elif group == "latch" and len(stack) == 2:
                cell.latch = {"vars": [word.strip() for word in args.split(",")]}
            continue
        if key:
            if not stack:
                continue
            owner, owner_name = stack[-1]
            value = unquote(value)
            if len(stack) == 2 and owner in ("pin", "bus"):
                if key == "direction":
                    cell.direction[owner_name] = value
                elif key in ("function", "state_function"):
                    cell.function[owner_name] = value
                elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clock_pins.add(owner_name)
                elif key == "bus_type":
                    cell.bus_type[owner_name] = types.get(value)
            elif len(stack) == 2 and owner == "ff":
                cell.ff[key] = value
            elif len(stack) == 2 and owner == "latch":
                cell.latch[key] = value
            continue
        if token == "}":
            stack.pop()
            if not stack:
                break
        elif token == "{":
            stack.append(("", ""))
    if cell.ff and "clocked_on" in cell.ff:
        cell.clock_pins.update(re.findall(r"\w+", cell.ff["clocked_on"]))
    if cell.latch and "enable" in cell.latch:
        cell.clock_pins.update(re.findall(r"\w+", cell.latch["enable"]))
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        types = {}
        for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            if "bit_from" in fields and "bit_to" in fields:
                types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start:end], name, types)
    return cells


# boolean expressions of the Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function '{text}'")
        elif token == "!":
            return ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise PatchError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise PatchError(f"cannot read the Liberty function '{text}'")
    return tree


def evaluate(tree, value, ops):
    kind = tree[0]
    if kind == "pin":
        return value(tree[1])
    if kind == "const":
        return ops.const(tree[1])
    if kind == "not":
        return ops.inv(evaluate(tree[1], value, ops))
    left = evaluate(tree[1], value, ops)
    right = evaluate(tree[2], value, ops)
    return getattr(ops, kind)(left, right)


class TruthOps:
    def __init__(self, width):
        self.mask = (1 << (1 << width)) - 1

    def const(self, bit):
        return self.mask if bit else 0

    def inv(self, a):
        return a ^ self.mask

    def and_(self, a, b):
        return a & b

    def or_(self, a, b):
        return a | b

    def xor(self, a, b):
        return a ^ b


setattr(TruthOps, "and", TruthOps.and_)
setattr(TruthOps, "or", TruthOps.or_)


def variable_table(index, width):
    table = 0
    for row in range(1 << width):
        if row >> index & 1:
            table |= 1 << row
    return table


# gate-level netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=#])|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, sized, number, mark, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word) if word not in KEYWORDS else ("key", word))
            elif sized is not None:
                tokens.append(("const", sized))
            elif number is not None:
                tokens.append(("num", int(number)))
            elif mark is not None:
                tokens.append(("mark", mark))
            else:
                raise PatchError(f"{path}: unexpected character {other!r}")
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if kind == "key" and value == "module":
                modules += 1
                if modules > 1:
                    raise PatchError(f"{path}: more than one module; the netlist must be flat")
                self.skip_to(";")
            elif kind == "key" and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == "key" and value == "assign":
                raise PatchError(f"{path}: assign statements are not read")
            elif kind == "key" and value == "endmodule":
                continue
            elif kind == "id":
                self.instance(value)
            else:
                raise PatchError(f"{path}: unexpected {value!r}")
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, mark):
        kind, value = self.next()
        if value != mark:
            raise PatchError(f"{self.path}: expected {mark!r}, found {value!r}")

    def skip_to(self, mark):
        while self.next()[1] != mark:
            pass

    def declaration(self, kind):
        bounds = None
        if self.peek()[1] == "[":
            self.next()
            msb = self.next()[1]
            self.expect(":")
            lsb = self.next()[1]
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            _, name = self.next()
            if bounds:
                self.ranges[name] = bounds
            bits = self.bits_of(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            _, mark = self.next()
            if mark == ";":
                return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.next()
        if kind == "mark" and value == "{":
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.next()
                    return bits
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.next()
        if kind == "mark" and value == ")":
            self.position -= 1
            return []
        if kind == "const":
            width, digits = value.split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            number = int(digits, {"b": 2, "d": 10, "h": 16}[base])
            width = int(width) if width else 32
            return [f"1'b{number >> bit & 1}" for bit in range(width - 1, -1, -1)]
        if kind != "id":
            raise PatchError(f"{self.path}: unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.next()
            msb = self.next()[1]
            if self.peek()[1] == ":":
                self.next()
                lsb = self.next()[1]
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{value}[{msb}]"]
        return self.bits_of(value)

    def instance(self, cell):
        _, name = self.next()
        self.expect("(")
        pins = {}
        while True:
            kind, value = self.next()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise PatchError(f"{self.path}: instance {name} has positional connections")
            _, pin = self.next()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


# and-inverter graph shared by both netlists; literal = 2 * node + complement, node 0 is false

class Graph:
    def __init__(self):
        self.fanin0 = [-1]
        self.fanin1 = [-1]
        self.leaf_name = {0: "false"}
        self.leaf_of = {}
        self.table = {}

    def __len__(self):
        return len(self.fanin0)

    def leaf(self, name):
        if name not in self.leaf_of:
            node = len(self.fanin0)
            self.fanin0.append(-1)
            self.fanin1.append(-1)
            self.leaf_name[node] = name
            self.leaf_of[name] = 2 * node
        return self.leaf_of[name]

    def is_leaf(self, node):
        return self.fanin0[node] < 0

    def const(self, bit):
        return 1 if bit else 0

    def inv(self, a):
        return a ^ 1

    def conj(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (a, b) if a < b else (b, a)
        found = self.table.get(key)
        if found is None:
            node = len(self.fanin0)
            self.fanin0.append(key[0])
            self.fanin1.append(key[1])
            found = 2 * node
            self.table[key] = found
        return found

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))


setattr(Graph, "and", Graph.conj)
setattr(Graph, "or", Graph.disj)


REGISTER_SUFFIX = re.compile(r"\$_\w*$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Design:
    """One netlist on the shared graph: the literal of every net it reads, its compare points."""

    def __init__(self, netlist, cells, graph, label, constants, skip_ports, spare_pattern=None):
        self.netlist = netlist
        self.graph = graph
        self.label = label
        self.constants = constants
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.undriven = set()
        for bit in netlist.inputs:
            self.driver[bit] = ("port", bit)
        for bit in netlist.outputs:
            self.loads[bit].append(("port", bit))
        self.pin_nets = {}
        self.spares = set()
        for name, (cell_name, pins) in netlist.instances.items():
            if not pins:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise PatchError(f"{netlist.path}: no Liberty view of {cell_name} ({name})")
            if cell.kind == "physical":
                continue
            if spare_pattern and spare_pattern.match(name):
                self.spares.add(name)
            bits = {}
            for pin, nets in pins.items():
                for bit, net in zip(pin_bits(cell, pin, len(nets)), nets):
                    bits[bit] = net
                    way = cell.direction.get(pin) or cell.direction.get(bit)
                    if way == "output":
                        if net in self.driver:
                            raise PatchError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    elif way == "input":
                        self.loads[net].append((name, bit))
                    else:
                        raise PatchError(f"{netlist.path}: {cell_name} has no pin {pin}")
            self.pin_nets[name] = bits
            if cell.kind == "flop" and name not in self.spares:
                register = register_name(name)
                if register in self.registers:
                    raise PatchError(f"{netlist.path}: register {register} appears twice")
                self.registers[register] = name
        self.literal = {}
        self.skip_ports = skip_ports

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def flop_state(self, instance):
        """literals of the flop's two state variables; the register's own value is what D held"""
        cell = self.cell_of(instance)
        first, second = cell.ff["vars"]
        tree = parse_expression(cell.ff["next_state"])
        data = [pin for pin in cell.inputs if pin == "D"]
        if not data:
            raise PatchError(f"{cell.name}: no D pin")

        def truth(d):
            return evaluate(tree, lambda pin: d if pin == "D" else 0, BitOps())
        if (truth(0), truth(1)) == (0, 1):
            polarity = 0
        elif (truth(0), truth(1)) == (1, 0):
            polarity = 1
        else:
            raise PatchError(f"{cell.name}: next state is not D or its complement with scan off")
        value = self.graph.leaf("reg:" + self.register_of(instance))
        return {first: value ^ polarity, second: value ^ polarity ^ 1}, polarity, tree

    def register_of(self, instance):
        if instance in self.spares:
            return f"{self.label}:{instance}"
        return register_name(instance)

    def net(self, net):
        if net in self.literal:
            return self.literal[net]
        path = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                if self.resolve(current):
                    raise PatchError(f"{self.netlist.path}: net {current} could not be resolved")
                path.discard(current)
                continue
            if current in self.literal:
                continue
            missing = self.resolve(current)
            if not missing:
                continue
            path.add(current)
            stack.append((current, True))
            for item in missing:
                if item in path:
                    raise PatchError(f"{self.netlist.path}: combinational loop through {item}")
                stack.append((item, False))
        return self.literal[net]

    def resolve(self, net):
        graph = self.graph
        if net in ("1'b0", "1'b1"):
            self.literal[net] = graph.const(net == "1'b1")
            return None
        source = self.driver.get(net)
        if source is None:
            self.undriven.add(net)
            self.literal[net] = graph.leaf(f"open:{self.label}:{net}")
            return None
        instance, pin = source
        if instance == "port":
            if pin in self.constants:
                self.literal[net] = graph.const(self.constants[pin])
            else:
                self.literal[net] = graph.leaf("port:" + pin)
            return None
        cell = self.cell_of(instance)
        kind = cell.kind
        if kind == "macro":
            self.literal[net] = graph.leaf(f"macro:{instance}/{pin}")
            return None
        if kind in ("latch", "gate"):
            self.literal[net] = graph.leaf(f"seq:{instance}/{pin}")
            return None
        nets = self.pin_nets[instance]
        if kind == "flop":
            state, _, _ = self.flop_state(instance)
            self.literal[net] = evaluate(parse_function(cell, pin), lambda name: state[name], graph)
            return None
        tree = parse_function(cell, pin)
        needed = [nets.get(name, "1'b0") for name in expression_pins(tree)]
        missing = [item for item in needed if item not in self.literal]
        if missing:
            return missing
        self.literal[net] = evaluate(tree, lambda name: self.literal[nets[name]], graph)
        return None

    def pin_literal(self, instance, pin):
        net = self.pin_nets[instance].get(pin)
        if net is None:
            raise PatchError(f"{self.netlist.path}: {instance}/{pin} is not connected")
        return self.net(net)

    def points(self):
        """compare points: next state of every register, outputs, data pins of memories and clock gates"""
        points = {}
        for register, instance in self.registers.items():
            state, polarity, tree = self.flop_state(instance)
            nets = self.pin_nets[instance]
            next_state = evaluate(tree, lambda name: self.net(nets.get(name, "1'b0")), self.graph)
            points["reg:" + register] = next_state ^ polarity
        for bit in self.netlist.outputs:
            if bit.split("[")[0] not in self.skip_ports:
                points["out:" + bit] = self.net(bit)
        for instance, nets in self.pin_nets.items():
            cell = self.cell_of(instance)
            if cell.kind not in ("macro", "gate", "latch") or instance in self.spares:
                continue
            prefix = "macro" if cell.kind == "macro" else "seq"
            for bit, net in nets.items():
                pin = bit.split("[")[0]
                if cell.direction.get(pin) == "input" and pin not in cell.clock_pins:
                    points[f"{prefix}:{instance}/{bit}"] = self.net(net)
        return points


class BitOps:
    def const(self, bit):
        return bit

    def inv(self, a):
        return a ^ 1


setattr(BitOps, "and", lambda self, a, b: a & b)
setattr(BitOps, "or", lambda self, a, b: a | b)
setattr(BitOps, "xor", lambda self, a, b: a ^ b)


FUNCTION_CACHE = {}


def parse_function(cell, pin):
    key = (cell.name, pin)
    if key not in FUNCTION_CACHE:
        text = cell.function.get(pin)
        if text is None:
            raise PatchError(f"{cell.name}/{pin} has no function")
        FUNCTION_CACHE[key] = parse_expression(text)
    return FUNCTION_CACHE[key]


def expression_pins(tree):
    if tree[0] == "pin":
        return [tree[1]]
    if tree[0] == "const":
        return []
    return [pin for branch in tree[1:] for pin in expression_pins(branch)]


def pin_bits(cell, pin, width):
    if pin in cell.bus_type and cell.bus_type[pin]:
        first, last = cell.bus_type[pin]
        step = -1 if first >= last else 1
        bits = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
        if len(bits) != width:
            raise PatchError(f"{cell.name}/{pin}: {width} bits connected to a bus of {len(bits)}")
        return bits
    if width == 1:
        return [pin]
    return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


# proofs

class Prover:
    def __init__(self, graph, budget):
        self.graph = graph
        self.budget = budget
        self.solver = Solver(name="m22")
        self.solver.add_clause([-1])
        self.encoded = bytearray(1)
        self.encoded[0] = 1
        self.calls = 0

    def encode(self, literal):
        graph = self.graph
        grow = len(graph) - len(self.encoded)
        if grow > 0:
            self.encoded.extend(bytes(grow))
        stack = [literal >> 1]
        while stack:
            node = stack.pop()
            if self.encoded[node]:
                continue
            self.encoded[node] = 1
            if graph.is_leaf(node):
                continue
            a, b = graph.fanin0[node], graph.fanin1[node]
            out, x, y = node + 1, sat_literal(a), sat_literal(b)
            self.solver.add_clause([-out, x])
            self.solver.add_clause([-out, y])
            self.solver.add_clause([out, -x, -y])
            stack.append(a >> 1)
            stack.append(b >> 1)

    def differ(self, first, second, budget=None):
        """True with a witness, False when proved equal, None when the budget ran out"""
        if first == second:
            return False
        if first == second ^ 1:
            return True
        self.encode(first)
        self.encode(second)
        for a, b in ((first, second ^ 1), (first ^ 1, second)):
            self.calls += 1
            self.solver.conf_budget(budget or self.budget)
            answer = self.solver.solve_limited(assumptions=[sat_literal(a), sat_literal(b)])
            if answer is None:
                return None
            if answer:
                return True
        return False


def sat_literal(literal):
    variable = (literal >> 1) + 1
    return -variable if literal & 1 else variable


# mapping onto the spare gate types

class Library:
    def __init__(self, cells, names):
        self.gates = []
        for name in names:
            cell = cells.get(name)
            if cell is None:
                raise PatchError(f"the plan's {name} has no Liberty view")
            outputs = cell.outputs
            if cell.kind != "logic" or len(outputs) != 1:
                continue
            tree = parse_function(cell, outputs[0])
            inputs = sorted(set(expression_pins(tree)))
            if len(inputs) > 4 or not inputs and not cell.inputs:
                continue
            width = len(inputs)
            ops = TruthOps(width)
            table = evaluate(tree, lambda pin: variable_table(inputs.index(pin), width), ops)
            self.gates.append((name, inputs, outputs[0], width, table))
        self.matches = collections.defaultdict(list)
        for name, inputs, output, width, table in self.gates:
            if width == 0:
                continue
            tree = parse_function(cells[name], output)
            full = (1 << (1 << width)) - 1
            ops = TruthOps(width)
            for order in itertools.permutations(range(width)):
                for flips in range(1 << width):
                    # gate input i reads cut leaf order[i], through an inverter where flips has bit i
                    tables = []
                    for i in range(width):
                        leaf = variable_table(order[i], width)
                        tables.append(leaf ^ full if flips >> i & 1 else leaf)
                    value = evaluate(tree, lambda pin: tables[inputs.index(pin)], ops)
                    self.matches[(width, value)].append((name, inputs, output, order, flips))
        self.inverter = self.pick(1, 0b01)
        self.buffer = self.pick(1, 0b10)

    def pick(self, width, table):
        for name, inputs, output, order, flips in self.matches.get((width, table), []):
            if flips == 0:
                return name, inputs, output
        return None


def cut_table(graph, root, leaves):
    """truth table of node root over the cut leaves, or None when the cone leaves the cut"""
    width = len(leaves)
    full = (1 << (1 << width)) - 1
    known = {leaf: variable_table(index, width) for index, leaf in enumerate(leaves)}
    known[0] = 0

    def table(node):
        stack = [node]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            if graph.is_leaf(current):
                return None
            a, b = graph.fanin0[current], graph.fanin1[current]
            pending = [x >> 1 for x in (a, b) if (x >> 1) not in known]
            if pending:
                stack.extend(pending)
                continue
            left = known[a >> 1] ^ (full if a & 1 else 0)
            right = known[b >> 1] ^ (full if b & 1 else 0)
            known[current] = left & right
            stack.pop()
        return known[node]
    return table(root)


class Mapper:
    """cut-based cover of the patch cone; a cost is the count of spare gates"""

    def __init__(self, graph, library, terminals, limit=4, keep=12):
        self.graph = graph
        self.library = library
        self.terminals = terminals
        self.limit = limit
        self.keep = keep
        self.cuts = {}
        self.best = {}

    def enumerate(self, node):
        if node in self.cuts:
            return self.cuts[node]
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.cuts:
                stack.pop()
                continue
            if current in self.terminals or self.graph.is_leaf(current):
                self.cuts[current] = [(current,)]
                stack.pop()
                continue
            a, b = self.graph.fanin0[current] >> 1, self.graph.fanin1[current] >> 1
            pending = [x for x in (a, b) if x not in self.cuts]
            if pending:
                stack.extend(pending)
                continue
            found = set()
            for left in self.cuts[a]:
                for right in self.cuts[b]:
                    union = tuple(sorted(set(left) | set(right)))
                    if len(union) <= self.limit:
                        found.add(union)
            ranked = sorted(found, key=len)[: self.keep]
            self.cuts[current] = [(current,)] + ranked
            stack.pop()
        return self.cuts[node]

    def cost(self, node, phase):
        """least count of gates that give node in phase (0 true, 1 complement)"""
        key = (node, phase)
        if key in self.best:
            return self.best[key][0]
        order = self.topological(node)
        for current in order:
            for wanted in (0, 1):
                self.solve(current, wanted)
            for wanted in (0, 1):
                other = self.best[(current, wanted ^ 1)]
                if other[0] + 1 < self.best[(current, wanted)][0] and self.library.inverter:
                    self.best[(current, wanted)] = (other[0] + 1, ("invert",))
        return self.best[key][0]

    def topological(self, node):
        order, seen, stack = [], set(), [(node, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen or (current, 0) in self.best:
                continue
            seen.add(current)
            stack.append((current, True))
            if current in self.terminals or self.graph.is_leaf(current):
                continue
            for cut in self.enumerate(current):
                for leaf in cut:
                    if leaf != current and leaf not in seen:
                        stack.append((leaf, False))
        return order

    def solve(self, node, phase):
        infinite = float("inf")
        if node in self.terminals:
            costs = self.terminals[node]
            self.best[(node, phase)] = (costs[phase], ("terminal",))
            return
        if self.graph.is_leaf(node) or node == 0:
            self.best[(node, phase)] = (infinite, None)
            return
        best = (infinite, None)
        for cut in self.enumerate(node):
            if cut == (node,):
                continue
            table = cut_table(self.graph, node, list(cut))
            if table is None:
                continue
            full = (1 << (1 << len(cut))) - 1
            wanted = table ^ full if phase else table
            for name, inputs, output, order, flips in self.library.matches.get((len(cut), wanted), []):
                total = 1
                for i in range(len(cut)):
                    total += self.best.get((cut[order[i]], flips >> i & 1), (infinite,))[0]
                if total < best[0]:
                    best = (total, ("gate", name, inputs, output, cut, order, flips))
        self.best[(node, phase)] = best


# the patch

class Patch:
    def __init__(self, name):
        self.name = name
        self.gates = []
        self.flops = []
        self.sinks = []
        self.reused = []
        self.serial = 0

    def new_net(self):
        self.serial += 1
        return {"new": f"eco_n{self.serial}"}


def main():
    parser = argparse.ArgumentParser(description="functional patch of a metal-only ECO on spare cells")
    parser.add_argument("--name", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the release")
    parser.add_argument("--reference", help="the release's own synthesis (default: synth/synth.v beside --base)")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--skip-port", action="append", default=["scan_out"])
    parser.add_argument("--budget", type=int, default=200000)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)


def log(text):
    print(text, flush=True)


def run(arguments):
    start = time.time()
    with open(arguments.plan) as source:
        plan = json.load(source)
    prefix = plan["prefix"]
    spare_pattern = re.compile(rf"^{re.escape(prefix)}_\d+_\d+_")
    mix = [entry["cell"] for entry in plan["mix"]]
    reference_path = arguments.reference or os.path.join(os.path.dirname(arguments.base), "synth", "synth.v")

    base_netlist = Netlist(arguments.base)
    reference_netlist = Netlist(reference_path)
    new_netlist = Netlist(arguments.new)
    netlists = (base_netlist, reference_netlist, new_netlist)
    # fillers and taps have no pins and no Liberty view
    wanted = {cell for netlist in netlists for cell, pins in netlist.instances.values() if pins}
    wanted.update(mix)
    cells = read_liberty(arguments.liberty, wanted)
    for name in arguments.macros.split():
        if name in cells:
            cells[name].is_macro = True
    missing = sorted(wanted - set(cells))
    if missing:
        raise PatchError(f"no Liberty view of {', '.join(missing[:5])}")
    for netlist in netlists:
        log(f"{netlist.path}: {len(netlist.instances)} instances")

    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    skip_ports = set(arguments.skip_port)

    # structural match: both syntheses on one hashed graph, so that a node of the new netlist with the
    # function and matched inputs of a reference node is that node
    graph = Graph()
    reference = Design(reference_netlist, cells, graph, "synthesis", constants, skip_ports)
    reference_points = reference.points()
    reference_size = len(graph)
    new = Design(new_netlist, cells, graph, "synthesis", constants, skip_ports)
    new_points = new.points()
    log(f"graph: {reference_size} nodes of the reference, {len(graph) - reference_size} more of the new netlist "
        f"({time.time() - start:.1f} s)")

    other_new = sorted(key for key in new_points if not key.startswith("reg:") and key not in reference_points)
    if other_new:
        raise PatchError(f"the new netlist has points that the reference lacks, such as {other_new[0]}")
    new_registers = sorted(key for key in new_points if key.startswith("reg:") and key not in reference_points)
    gone = sorted(key for key in reference_points if key.startswith("reg:") and key not in new_points)

    # points that do not match are proved on their two cones
    prover = Prover(graph, arguments.budget)
    shared = sorted(set(reference_points) & set(new_points))
    matched, changed, unchanged, undecided = 0, [], [], []
    for key in shared:
        old, fresh = reference_points[key], new_points[key]
        if old == fresh:
            matched += 1
            continue
        answer = prover.differ(old, fresh)
        if answer is None:
            undecided.append(key)
        elif answer:
            changed.append(key)
        else:
            unchanged.append(key)
    log(f"compare points: {len(shared)} shared, {matched} matched structurally, {len(unchanged) + len(changed)} "
        f"proved ({len(unchanged)} unchanged, {len(changed)} changed, {len(undecided)} undecided), "
        f"{len(new_registers)} new registers, {len(gone)} registers gone; {prover.calls} proof calls "
        f"({time.time() - start:.1f} s)")
    if undecided:
        raise PatchError(f"{len(undecided)} points undecided within the proof budget, such as {undecided[0]}")

    base = Design(base_netlist, cells, graph, "base", constants, skip_ports, spare_pattern)
    for key in changed + new_registers:
        kind, name = key.split(":", 1)
        if kind == "reg" and key in reference_points and name not in base.registers:
            raise PatchError(f"the changed register {name} is not in the routed netlist")
        if kind == "reg" and key in new_registers and name in base.registers:
            raise PatchError(f"the new register {name} is already in the routed netlist")

    patch = Patch(arguments.name)
    build_patch(patch, graph, prover, base, reference, new, cells, plan, mix, changed, new_registers, new_points)

    result = {
        "change": arguments.name,
        "changed": [key.split(":", 1)[1] for key in changed],
        "new_registers": [key.split(":", 1)[1] for key in new_registers],
        "gone_registers": [key.split(":", 1)[1] for key in gone],
        "gates": patch.gates,
        "flops": patch.flops,
        "sinks": patch.sinks,
    }
    check_existing(result, base)
    with open(arguments.out, "w") as target:
        json.dump(result, target, indent=1)
        target.write("\n")

    log(f"change {arguments.name}: {len(changed)} changed points")
    for key in changed:
        log(f"  {key}")
    for key in new_registers:
        log(f"  new register {key[4:]}")
    for key in gone:
        log(f"  register gone {key[4:]}")
    usage = collections.Counter(gate["cell"] for gate in patch.gates)
    usage.update(flop["cell"] for flop in patch.flops)
    log(f"patch: {len(patch.gates)} gates, {len(patch.flops)} flops, {len(patch.sinks)} sinks moved, "
        f"{len(patch.reused)} nets reused ({time.time() - start:.1f} s)")
    for cell, count in sorted(usage.items()):
        log(f"  {count:4d} {cell}")
    if not changed and not new_registers:
        log("no point changed: the patch is empty")


def buffer_like(cell):
    outputs = cell.outputs
    if cell.kind != "logic" or len(outputs) != 1 or len(cell.inputs) != 1:
        return False
    tree = parse_function(cell, outputs[0])
    return tree == ("pin", cell.inputs[0])


def first_buffer(design, instance, pin):
    """the sink to move: the input of the first buffer of a chain that feeds only this pin"""
    chain = []
    while True:
        net = design.pin_nets[instance][pin] if instance != "port" else pin
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            return instance, pin, chain
        driver, _ = source
        cell = design.cell_of(driver)
        if not buffer_like(cell) or len(design.loads[net]) != 1:
            return instance, pin, chain
        chain.append(net)
        instance, pin = driver, cell.inputs[0]


def build_patch(patch, graph, prover, base, reference, new, cells, plan, mix, changed, new_registers, new_points):
    library_names = [name for name in mix if name != plan["tie"] and cells[name].kind == "logic"]
    flop_types = [name for name in mix if cells[name].kind == "flop"]
    library = Library(cells, library_names)

    # the sinks to move, and the nets behind them that change with the move
    moved = {}
    changing_nets = set()
    for key in changed:
        kind, name = key.split(":", 1)
        if kind == "reg":
            instance, pin = base.registers[name], "D"
        elif kind == "out":
            instance, pin = "port", name
        else:
            instance, pin = name.split("/", 1)
            if instance not in base.pin_nets:
                raise PatchError(f"{instance} of the changed point {key} is not in the routed netlist")
        sink_instance, sink_pin, chain = first_buffer(base, instance, pin)
        changing_nets.update(chain)
        moved[key] = (sink_instance, sink_pin)

    # reference nets whose names the routed netlist kept; clock nets and spare outputs are left out
    clock_nets = set()
    for instance, nets in base.pin_nets.items():
        for pin in base.cell_of(instance).clock_pins:
            if pin in nets:
                clock_nets.add(nets[pin])
    available = {}
    for net, literal in reference.literal.items():
        source = base.driver.get(net)
        if source is None or net in changing_nets or net in clock_nets or net.startswith("1'b"):
            continue
        if source[0] != "port" and source[0] in base.spares:
            continue
        score = (0 if source[0] == "port" or not buffer_like(base.cell_of(source[0])) else 1, net)
        if literal not in available or score < available[literal][0]:
            available[literal] = (score, net)
    # tie cells of the routed netlist give the constants
    for net, (instance, pin) in base.driver.items():
        if instance != "port" and instance not in base.spares and not base.cell_of(instance).inputs:
            literal = base.net(net)
            if literal in (0, 1) and literal not in available:
                available[literal] = ((0, net), net)
    available = {literal: net for literal, (_, net) in available.items()}

    # new registers come from spare flops; their output is the complement of the register
    register_nets = {}
    for key in new_registers:
        if not flop_types:
            raise PatchError("the plan has no flop type for the new register " + key[4:])
        register_nets[graph.leaf_of[key] >> 1] = patch.new_net()

    terminals = {}

    def terminal(node):
        if node in terminals:
            return terminals[node]
        cost = None
        invert = 1 if library.inverter else float("inf")
        if 2 * node in available or 2 * node + 1 in available:
            cost = [0 if 2 * node + phase in available else invert for phase in (0, 1)]
        if node in register_nets:
            cost = [1 if library.inverter else float("inf"), 0]
        if cost is not None:
            terminals[node] = cost
        return cost

    # the cone of each root, cut where the routed netlist has a net of the node or its complement
    roots = [(key, new_points[key]) for key in changed + new_registers]
    cone_nodes = set()
    stack = [literal >> 1 for _, literal in roots]
    while stack:
        node = stack.pop()
        if node in cone_nodes:
            continue
        cone_nodes.add(node)
        if terminal(node) is not None or node == 0:
            continue
        if graph.is_leaf(node):
            raise PatchError(f"the patch reads {graph.leaf_name[node]}, which the routed netlist has no net for")
        stack.append(graph.fanin0[node] >> 1)
        stack.append(graph.fanin1[node] >> 1)
    log(f"patch cone: {len(cone_nodes)} nodes, {len(terminals)} of them cut at routed nets")

    targets = roots
    mapper = Mapper(graph, library, terminals)
    made = {}

    def realise(node, phase):
        if node == 0:
            return constant_net(phase)
        if (node, phase) in made:
            return made[(node, phase)]
        cost = mapper.cost(node, phase)
        if cost == float("inf"):
            raise PatchError(f"the spare types of the plan cannot make the patch node {node} ({len(library.gates)} types)")
        choice = mapper.best[(node, phase)][1]
        if choice[0] == "terminal":
            if node in register_nets:
                if phase == 1:
                    net = register_nets[node]
                else:
                    net = add_gate(library.inverter, [realise(node, 1)])
            else:
                if 2 * node + phase in available:
                    net = {"existing": available[2 * node + phase]}
                else:
                    net = add_gate(library.inverter, [{"existing": available[2 * node + phase ^ 1]}])
        elif choice[0] == "invert":
            net = add_gate(library.inverter, [realise(node, phase ^ 1)])
        else:
            _, name, inputs, output, cut, order, flips = choice
            nets = [realise(cut[order[i]], flips >> i & 1) for i in range(len(cut))]
            net = add_gate((name, inputs, output), nets)
        made[(node, phase)] = net
        return net

    def add_gate(gate, nets):
        if gate is None:
            raise PatchError("the plan has no inverter")
        name, inputs, output = gate
        out = patch.new_net()
        patch.gates.append({"name": f"p{len(patch.gates)}", "cell": name,
                            "inputs": dict(zip(inputs, nets)), "output": {output: out}})
        return out

    def constant_net(phase):
        wanted = 1 if phase else 0
        if wanted in available:
            return {"existing": available[wanted]}
        raise PatchError(f"the patch needs a constant {wanted} and the base has no tie net for it")

    outputs = {}
    for key, literal in targets:
        outputs[key] = realise(literal >> 1, literal & 1)

    for key in changed:
        instance, pin = moved[key]
        if instance == "port":
            patch.sinks.append({"port": pin, "net": outputs[key]})
        else:
            patch.sinks.append({"instance": instance, "pin": pin, "net": outputs[key]})

    flop_cell = cells[flop_types[0]] if flop_types else None
    for key in new_registers:
        instance = new.registers[key[4:]]
        clock_net = new.pin_nets[instance].get("CLK")
        patch.flops.append({"name": f"f{len(patch.flops)}", "register": key[4:], "cell": flop_cell.name,
                            "clock": clock_root(new, base, clock_net),
                            "inputs": {"D": outputs[key]},
                            "output": {flop_cell.outputs[0]: register_nets[graph.leaf_of[key] >> 1]}})

    patch.reused = sorted({net["existing"] for net in made.values() if "existing" in net})
    verify(patch, graph, prover, cells, base, targets, new_registers, register_nets, library)


def clock_root(new, base, net):
    source = new.driver.get(net)
    while source and source[0] != "port":
        cell = new.cell_of(source[0])
        if cell.kind == "gate":
            gate_net = base.pin_nets.get(source[0], {}).get(source[1])
            if gate_net is None:
                raise PatchError(f"the clock gate {source[0]} of a new register is not in the base")
            return gate_net
        if not buffer_like(cell):
            raise PatchError(f"cannot follow the clock of a new register through {source[0]}")
        source = new.driver.get(new.pin_nets[source[0]][cell.inputs[0]])
    if source is None:
        raise PatchError("a new register has an undriven clock")
    return source[1]


def verify(patch, graph, prover, cells, base, targets, new_registers, register_nets, library):
    """the mapped patch rebuilt on the graph and proved equal to each target"""
    value = {}
    for node, net in register_nets.items():
        value[net["new"]] = 2 * node + 1

    def net_literal(net):
        if "existing" in net:
            return base.net(net["existing"])
        return value[net["new"]]
    for gate in patch.gates:
        cell = cells[gate["cell"]]
        (pin, out), = gate["output"].items()
        literal = evaluate(parse_function(cell, pin), lambda name: net_literal(gate["inputs"][name]), graph)
        value[out["new"]] = literal
    index = 0
    for key, literal in targets:
        if key in new_registers:
            flop = patch.flops[new_registers.index(key)]
            got = net_literal(flop["inputs"]["D"])
        else:
            got = net_literal(patch.sinks[index]["net"])
            index += 1
        answer = prover.differ(got, literal)
        if answer is None:
            raise PatchError(f"the mapped patch of {key} could not be proved within the budget")
        if answer:
            raise PatchError(f"the mapped patch of {key} differs from the new netlist")


def check_existing(result, base):
    names = set(base.driver) | set(base.loads)
    seen = []

    def walk(item):
        if isinstance(item, dict):
            if "existing" in item:
                seen.append(item["existing"])
            for value in item.values():
                walk(value)
        elif isinstance(item, list):
            for value in item:
                walk(value)
    walk(result)
    for net in seen:
        if net not in names:
            raise PatchError(f"the patch names {net}, which the base netlist does not have")
    for sink in result["sinks"]:
        if "instance" in sink and sink["instance"] not in base.netlist.instances:
            raise PatchError(f"the patch moves a pin of {sink['instance']}, which the base netlist does not have")


if __name__ == "__main__":
    main()
