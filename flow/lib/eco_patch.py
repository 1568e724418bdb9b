"""The functional patch of a metal-only ECO: what the routed netlist must change to equal the changed RTL's
synthesis, made of the spare plan's cell types.

1. Both netlists on one hashed AND graph (buffers, sizes and inverter pairs vanish; registers by name, with
   scan_en held at 0), reduced by simulation with 2,048 biased random words and by proofs on small windows,
   so that a node of the new netlist equal to a routed node becomes that node.
2. Compare points (register next states, outputs, memory and clock-gate inputs) that simulation or a proof
   tells apart are the changed points.
3. Internal points: greedily, a node of the new netlist (those that read a new register first, then those
   below the most changed points) whose function replaces a routed net's at some or all of its loads, where
   that leaves the fewest points apart in simulation; a change is so made where it enters the logic.
4. The cones of the internal points, of the points still apart and of new registers, cut at nets that the
   routed netlist already has (and that no moved load changes), mapped onto the spare types by the map
   command (synthesis, for area) or here cut by cut; where many XOR2 or XNOR2 are needed, they are shared
   between the two types as the spares near one place allow (an XOR2 becomes an XNOR2 with an inverter,
   and the other way round), and those beyond the two types' spares near one place are rebuilt from
   and-or gates.
5. The patched netlist rebuilt and proved equal to the new netlist at every compare point; points that the
   internal points alone leave apart are then patched at their own pins. patch.json lists gates, flops,
   moved pins and internal points for the layout half (spare_eco.tcl)."""
import argparse
import collections
import gzip
import heapq
import itertools
import json
import os
import random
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
    def __init__(self, path, read_aliases=False):
        self.path = path
        self.read_aliases = read_aliases
        self.aliases = {}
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
            elif kind == "key" and value == "assign" and self.read_aliases:
                _, left = self.next()
                self.expect("=")
                _, right = self.next()
                self.expect(";")
                self.aliases[left] = right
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



# functional reduction: the netlists on one graph are hashed again with every node that simulation and a
# proof show equal to an earlier node replaced by it

def biased_word(source, width, blocks=(1, 1, 1, 2, -2, 4, -4, 1)):
    """random bits in blocks that are each one with probability 1/2, 1/4, 3/4, 1/16 or 15/16, so that
    wide AND and OR terms are seen true and false too"""
    size = width // len(blocks)
    word = 0
    for index, depth in enumerate(blocks):
        part = source.getrandbits(size)
        for _ in range(abs(depth) - 1):
            part = part & source.getrandbits(size) if depth > 0 else part | source.getrandbits(size)
        word |= part << (index * size)
    return word


class Reduced:
    """the graph reduced to classes of equal nodes: literal(x) gives the reduced literal of a literal of
    the shared graph, signature(x) its simulated values"""

    def __init__(self, graph, first_new, preferred, width=2048, seed=1, budget=2000, tries=3, keep=8, window=3000):
        self.graph = graph
        self.width = width
        self.mask = (1 << width) - 1
        self.reduced = Graph()
        self.prover = Prover(self.reduced, budget)
        self.budget = budget
        self.window = window
        self.tries = tries
        self.keep = keep
        self.preferred = preferred
        self.calls = self.merged = self.refused = self.undecided = 0
        self.random_source = random.Random(seed)
        self.signatures = [0]
        self.mapped = [0]
        self.classes = {0: [0]}
        self.new_classes = {}
        self.extend(first_new)

    def extend(self, first_new=None):
        """reduces the nodes that the graph gained since the last call; those from first_new on (all of
        them by default) are merged into earlier classes where a proof allows"""
        graph, reduced, mask, width = self.graph, self.reduced, self.mask, self.width
        signature, mapped, classes = self.signatures, self.mapped, self.classes
        tries, keep, preferred = self.tries, self.keep, self.preferred
        begin, count = len(mapped), len(graph)
        if first_new is None:
            first_new = begin
        signature.extend([0] * (count - begin))
        mapped.extend([0] * (count - begin))
        fanin0, fanin1 = graph.fanin0, graph.fanin1
        started = time.time()
        for node in range(begin, count):
            if node % 50000 == 0 and node >= first_new:
                log(f"  reduction at node {node} of {count}: {self.calls} proof calls, {self.merged} merged, "
                    f"{self.refused} refused ({time.time() - started:.1f} s)")
            a, b = fanin0[node], fanin1[node]
            if a < 0:
                value = biased_word(self.random_source, width)
                literal = reduced.leaf(graph.leaf_name[node])
            else:
                value = (signature[a >> 1] ^ (mask if a & 1 else 0)) & (signature[b >> 1] ^ (mask if b & 1 else 0))
                literal = reduced.conj(mapped[a >> 1] ^ (a & 1), mapped[b >> 1] ^ (b & 1))
            signature[node] = value
            phase = value & 1
            key = value ^ mask if phase else value
            normal = literal ^ phase
            members = classes.get(key)
            if members is None:
                classes[key] = [normal]
            elif normal not in members:
                if node >= first_new:
                    # the earlier nodes of the class, then the new nodes that joined none of them
                    others = self.new_classes.setdefault(key, [])
                    for candidate in members[:tries] + [item for item in others[:2] if item != normal]:
                        self.calls += 1
                        answer = self.local_differ(normal, candidate)
                        if answer is False:
                            self.merged += 1
                            normal = candidate
                            literal = candidate ^ phase
                            break
                        if answer is None:
                            self.undecided += 1
                        else:
                            self.refused += 1
                    else:
                        if len(others) < keep:
                            others.append(normal)
                elif node in preferred:
                    members.insert(0, normal)
                    del members[keep:]
                elif len(members) < keep:
                    members.append(normal)
            mapped[node] = literal

    def local_differ(self, first, second):
        """a proof on the two cones down to a frontier of free inputs: False (equal for any value of the
        frontier, so equal), True (a witness, which the frontier may have made up), None (no answer)"""
        graph = self.reduced
        nodes, stack = set(), collections.deque([first >> 1, second >> 1])
        frontier = set()
        while stack:
            node = stack.popleft()
            if node in nodes or node in frontier:
                continue
            if graph.is_leaf(node) or node == 0:
                nodes.add(node)
                continue
            if len(nodes) >= self.window:
                frontier.add(node)
                continue
            nodes.add(node)
            stack.append(graph.fanin0[node] >> 1)
            stack.append(graph.fanin1[node] >> 1)
        # variables numbered within the window, so that the solver holds these cones alone
        number = {0: 1}
        for node in nodes:
            number.setdefault(node, len(number) + 1)
        for node in frontier:
            number.setdefault(node, len(number) + 1)

        def variable(literal):
            value = number[literal >> 1]
            return -value if literal & 1 else value
        solver = Solver(name="m22")
        solver.add_clause([-1])
        for node in nodes:
            if node == 0 or graph.is_leaf(node):
                continue
            out, x, y = number[node], variable(graph.fanin0[node]), variable(graph.fanin1[node])
            solver.add_clause([-out, x])
            solver.add_clause([-out, y])
            solver.add_clause([out, -x, -y])
        try:
            for a, b in ((first, second ^ 1), (first ^ 1, second)):
                solver.conf_budget(self.budget)
                answer = solver.solve_limited(assumptions=[variable(a), variable(b)])
                if answer is None:
                    return None
                if answer:
                    return True
            return False
        finally:
            solver.delete()

    def literal(self, literal):
        return self.mapped[literal >> 1] ^ (literal & 1)

    def signature(self, literal):
        return self.signatures[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def differ(self, first, second, budget=None):
        """on two literals of the shared graph: True (a witness), False (proved equal), None (no answer)"""
        first, second = self.literal(first), self.literal(second)
        if first == second:
            return False
        return self.prover.differ(first, second, budget)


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


def type_costs(plan, library):
    """the cost of a spare type: one where a group holds two of it, one and a half where it holds one, so
    that a patch leans on the types that the grid has most of near any one place"""
    counts = collections.Counter()
    for entry in plan["mix"]:
        counts[entry["cell"]] += entry.get("count", 1)
    return {name: 1.0 if counts[name] >= 2 else 1.5 for name, *_ in library.gates}


class Mapper:
    """cut-based cover of the patch cone; a cost is the count of spare gates"""

    def __init__(self, graph, library, terminals, limit=4, keep=12, costs=None):
        self.costs = costs or {}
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
                invert = self.costs.get(self.library.inverter[0], 1) if self.library.inverter else None
                if self.library.inverter and other[0] + invert < self.best[(current, wanted)][0]:
                    self.best[(current, wanted)] = (other[0] + invert, ("invert",))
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
                total = self.costs.get(name, 1)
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
        self.internal = []
        self.reused = []
        self.serial = 0

    def new_net(self):
        self.serial += 1
        return {"new": f"eco_n{self.serial}"}


def main():
    parser = argparse.ArgumentParser(description="functional patch of a metal-only ECO on spare cells")
    parser.add_argument("--name", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--skip-port", action="append", default=["scan_out"])
    parser.add_argument("--budget", type=int, default=200000, help="conflicts for the proof of a compare point")
    parser.add_argument("--node-budget", type=int, default=2000, help="conflicts for the proof of one node pair")
    parser.add_argument("--window", type=int, default=300, help="nodes of the two cones in the proof of one node pair")
    parser.add_argument("--check", help="prove a given patch (JSON) instead of making one; --out is not written")
    parser.add_argument("--map-command", help="maps a patch cone onto the spare types: COMMAND IN.v OUT.v TYPE...; "
                        "without it the patch is mapped here, cut by cut")
    parser.add_argument("--timing", help="the base's timing at SS (pin, max arrival and required time in ps, tab "
                        "separated): the mapping gets the arrivals at the cone's inputs and the required times at its "
                        "roots, and the inverters that share XOR2 and XNOR2 go on the earlier input")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)


def log(text):
    print(text, flush=True)


def read_timing(path):
    """pin or port name -> (max arrival, required time) in ps, None where the base has none"""
    timing = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise PatchError(f"{path}:{number}: not a line of pin, arrival and required time")
            try:
                timing[fields[0]] = tuple(None if field == "-" else float(field) for field in fields[1:])
            except ValueError:
                raise PatchError(f"{path}:{number}: not a line of pin, arrival and required time")
    if not timing:
        raise PatchError(f"{path} holds no timing")
    return timing


class Timing:
    """the base's arrival at a routed net (at its driver) and required time at a pin"""

    def __init__(self, table, base):
        self.table = table
        self.base = base

    def arrival(self, net):
        source = self.base.driver.get(net)
        if source is None:
            return None
        name = source[1] if source[0] == "port" else f"{source[0]}/{source[1]}"
        return self.table.get(name, (None, None))[0]

    def required(self, instance, pin):
        return self.table.get(f"{instance}/{pin}", (None, None))[1]


def run(arguments):
    start = time.time()
    with open(arguments.plan) as source:
        plan = json.load(source)
    prefix = plan["prefix"]
    spare_pattern = re.compile(rf"^{re.escape(prefix)}_\d+_\d+_")
    mix = [entry["cell"] for entry in plan["mix"]]
    base_netlist = Netlist(arguments.base)
    new_netlist = Netlist(arguments.new)
    netlists = (base_netlist, new_netlist)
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

    # the routed netlist and the new synthesis on one hashed graph (buffers and sizes vanish in it), then
    # reduced: a node of the new netlist that simulation and a proof show equal to a routed node is that node
    graph = Graph()
    base = Design(base_netlist, cells, graph, "base", constants, skip_ports, spare_pattern)
    base_points = base.points()
    for net in list(base.driver):
        base.net(net)
    timing = Timing(read_timing(arguments.timing), base) if arguments.timing else None
    first_new = len(graph)
    new = Design(new_netlist, cells, graph, "synthesis", constants, skip_ports)
    new_points = new.points()
    log(f"graph: {first_new} nodes of the routed netlist, {len(graph) - first_new} more of the new netlist "
        f"({time.time() - start:.1f} s)")
    preferred = {literal >> 1 for literal in base.literal.values()}
    reduced = Reduced(graph, first_new, preferred, budget=arguments.node_budget, window=arguments.window)
    log(f"reduction: {reduced.calls} proof calls, {reduced.merged} nodes merged, {reduced.refused} refused, "
        f"{reduced.undecided} undecided, {len(reduced.reduced)} nodes left ({time.time() - start:.1f} s)")

    other_new = sorted(key for key in new_points if not key.startswith("reg:") and key not in base_points)
    if other_new:
        raise PatchError(f"the new netlist has points that the routed netlist lacks, such as {other_new[0]}")
    new_registers = sorted(key for key in new_points if key.startswith("reg:") and key not in base_points)
    gone = sorted(key for key in base_points if key.startswith("reg:") and key not in new_points)

    # a point is changed when simulation tells the two apart, or a proof does
    shared = sorted(set(base_points) & set(new_points))
    matched, changed, unchanged, undecided = 0, [], [], []
    for key in shared:
        old, fresh = base_points[key], new_points[key]
        if reduced.literal(old) == reduced.literal(fresh):
            matched += 1
        elif reduced.signature(old) != reduced.signature(fresh):
            changed.append(key)
        else:
            answer = reduced.differ(old, fresh, arguments.budget)
            if answer is None:
                undecided.append(key)
            elif answer:
                changed.append(key)
            else:
                unchanged.append(key)
    log(f"compare points: {len(shared)} shared, {matched} matched on the reduced graph, {len(unchanged)} proved "
        f"unchanged, {len(changed)} changed, {len(undecided)} undecided, {len(new_registers)} new registers, "
        f"{len(gone)} registers gone ({time.time() - start:.1f} s)")
    if undecided:
        raise PatchError(f"{len(undecided)} points undecided within the proof budget, such as {undecided[0]}")

    for key in changed + new_registers:
        kind, name = key.split(":", 1)
        if kind == "reg" and key in base_points and name not in base.registers:
            raise PatchError(f"the changed register {name} is not in the routed netlist")

    if arguments.check:
        # a given patch, proved as the stage proves its own
        with open(arguments.check) as source:
            given = json.load(source)
        check_existing(given, base)
        compared, proved, differ = verify_patched(base_netlist, given, cells, graph, reduced, constants, skip_ports,
                                                  spare_pattern, new_points, arguments.budget)
        if differ:
            raise PatchError(f"the patch {arguments.check} leaves {len(differ)} compare points apart from the "
                             f"new netlist, such as {differ[0]}")
        log(f"the patch {arguments.check}: {compared} compare points equal to the new netlist's")
        return

    clock_nets = set()
    for instance, nets in base.pin_nets.items():
        for pin in base.cell_of(instance).clock_pins:
            if pin in nets:
                clock_nets.add(nets[pin])
    substitutions, apart = rectify(graph, reduced, base, base_points, new_points, changed, first_new, clock_nets)
    log(f"internal points: {len(substitutions)}; by simulation, {len(apart)} compare points stay apart "
        f"({time.time() - start:.1f} s)")

    # the spares of one type that a patch can count on near one place: the groups that the plan's grid puts
    # within its reach of a point, at the least, times the type's count in a group. The layout measures the
    # reach as a Manhattan distance, so the groups are counted in a diamond, not a circle.
    groups_near = groups_within(plan["pitch_um"], plan["reach_um"])
    capacity = collections.Counter()
    for entry in plan["mix"]:
        capacity[entry["cell"]] += groups_near * entry.get("count", 1)
    inverter = spare_kinds(cells, mix).get("inverter", (None,))[0]

    def make_patch(points_to_patch):
        # a type used more than the grid holds near one place costs more in the next mapping
        costs, avoid, best = None, set(), None
        for attempt in range(4 if arguments.map_command else 8):
            patch = Patch(arguments.name)
            try:
                build_patch(patch, graph, reduced, base, new, cells, plan, mix, points_to_patch, new_registers,
                            new_points, substitutions, clock_nets, costs, arguments.map_command, avoid, timing)
            except PatchError as error:
                if best is None:
                    raise
                log(f"mapping {attempt + 1}: {error}")
                break
            rebuilt = split_exclusive(patch, cells, mix, capacity, timing)
            if rebuilt:
                log(f"mapping {attempt + 1}: {rebuilt} XOR2 or XNOR2 beyond the two types' spares near one place "
                    f"rebuilt from and-or gates")
            rebalance(patch, cells, mix, capacity, timing)
            usage = collections.Counter(gate["cell"] for gate in patch.gates)
            over = sorted(name for name, count in usage.items() if count > capacity[name])
            overflow = sum(usage[name] - capacity[name] for name in over)
            if best is None or (overflow, len(patch.gates)) < best[0]:
                best = ((overflow, len(patch.gates)), patch)
            if not over:
                break
            log(f"mapping {attempt + 1}: {len(patch.gates)} gates, more than the grid holds near one place of "
                f"{', '.join(f'{name} ({usage[name]} of {capacity[name]})' for name in over)}")
            if costs is None:
                costs = type_costs(plan, Library(cells, [name for name in mix if name != plan["tie"]
                                                         and cells[name].kind == "logic"]))
            for name in over:
                costs[name] += 1.0
            # the inverter is never barred: the mapping needs one, and inverters spread over the patch
            if arguments.map_command:
                avoid |= set(over) - {inverter}
        patch = best[1]
        log(f"mapping taken: {len(patch.gates)} gates, {best[0][0]} over the estimate of the spares near one place")
        result = {
            "change": arguments.name,
            "changed": [key.split(":", 1)[1] for key in changed],
            "new_registers": [key.split(":", 1)[1] for key in new_registers],
            "gone_registers": [key.split(":", 1)[1] for key in gone],
            "gates": patch.gates,
            "flops": patch.flops,
            "sinks": patch.sinks,
            "internal_points": patch.internal,
            "patched_points": [key.split(":", 1)[1] for key in points_to_patch],
        }
        check_existing(result, base)
        compared, proved, differ = verify_patched(base_netlist, result, cells, graph, reduced, constants,
                                                  skip_ports, spare_pattern, new_points, arguments.budget)
        return patch, result, compared, proved, differ

    # the internal points alone first; the points that the patched netlist still gets wrong are then
    # patched at their own pins
    patch, result, compared, proved, differ = make_patch([])
    if differ:
        log(f"with the internal points alone {len(differ)} compare points differ (the estimate was {len(apart)}); "
            f"they are patched at their own pins ({time.time() - start:.1f} s)")
        patch, result, compared, proved, differ = make_patch(differ)
    if differ:
        raise PatchError(f"the patched netlist differs from the new netlist at {differ[0]} "
                         f"and {len(differ) - 1} more points")
    log(f"the patched netlist: {compared} compare points equal to the new netlist's ({proved} by proof) "
        f"({time.time() - start:.1f} s)")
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


class Substitution:
    """an internal point: the loads of the routed nets of node base move to the patch's node new (its
    complement where phase is 1); moves lists each load pin with the phase that it takes"""

    def __init__(self, new, base, phase, moves, starts):
        self.new, self.base, self.phase, self.moves, self.starts = new, base, phase, moves, starts
        self.fanout = set()


SCAN_PINS = {"SI", "SE"}


def net_roots(base, clock_nets):
    """node -> the nets of the routed netlist that carry its function or complement from a port, a
    logic cell or a register, not through a buffer from another such net"""
    roots = collections.defaultdict(list)
    for net, literal in base.literal.items():
        source = base.driver.get(net)
        if source is None or net in clock_nets or net.startswith("1'b"):
            continue
        instance = source[0]
        if instance != "port":
            if instance in base.spares:
                continue
            cell = base.cell_of(instance)
            if cell.kind not in ("logic", "flop"):
                continue
            if buffer_like(cell):
                before = base.pin_nets[instance].get(cell.inputs[0])
                if before is not None and base.literal.get(before, -2) == literal:
                    continue
        roots[literal >> 1].append((net, literal & 1))
    return roots


def inverter_like(cell):
    outputs = cell.outputs
    if cell.kind != "logic" or len(outputs) != 1 or len(cell.inputs) != 1:
        return False
    return parse_function(cell, outputs[0]) == ("not", ("pin", cell.inputs[0]))


def functional_loads(base, net, flip=0, depth=0):
    """(the load pins that read the net's function, each with 1 where it reads it through an inverter,
    and whether a pin stays), through buffers and inverters: one whose loads all move is moved as one;
    scan pins of registers and spare inputs stay. None where a load is an output port."""
    moves, kept = [], False
    for instance, pin in base.loads.get(net, ()):
        if instance == "port":
            return None
        if instance in base.spares:
            kept = True
            continue
        cell = base.cell_of(instance)
        if cell.kind == "flop" and pin in SCAN_PINS:
            kept = True
            continue
        through = 0 if buffer_like(cell) else 1 if inverter_like(cell) else None
        if through is not None and depth < 8:
            below = functional_loads(base, base.pin_nets[instance][cell.outputs[0]], flip ^ through, depth + 1)
            if below is None:
                return None
            inner, inner_kept = below
            if not inner_kept:
                moves.append((instance, pin, flip))
            else:
                moves.extend(inner)
                kept = True
            continue
        moves.append((instance, pin, flip))
    return moves, kept


def leaf_loads(base, net, flip=0, depth=0):
    """the pins past buffers and inverters that read the net's function, each with 1 where it reads it
    inverted; scan pins and spare inputs left out; None where a load is an output port"""
    found = []
    for instance, pin in base.loads.get(net, ()):
        if instance == "port":
            return None
        if instance in base.spares:
            continue
        cell = base.cell_of(instance)
        if cell.kind == "flop" and pin in SCAN_PINS:
            continue
        through = 0 if buffer_like(cell) else 1 if inverter_like(cell) else None
        if through is not None and depth < 8:
            below = leaf_loads(base, base.pin_nets[instance][cell.outputs[0]], flip ^ through, depth + 1)
            if below is None:
                return None
            found.extend(below)
            continue
        found.append((instance, pin, flip))
    return found


def logic_fanout(base, pins, through=None):
    """the routed nets that the given load pins reach through logic cells (those that through accepts)"""
    nets, stack = set(), list(pins)
    while stack:
        instance, _ = stack.pop()
        if instance == "port":
            continue
        cell = base.cell_of(instance)
        if cell.kind != "logic" or through and not through(cell):
            continue
        for output in cell.outputs:
            net = base.pin_nets[instance].get(output)
            if net is None or net in nets:
                continue
            nets.add(net)
            stack.extend(base.loads.get(net, ()))
    return nets


class SignatureOps:
    def __init__(self, mask):
        self.mask = mask

    def const(self, bit):
        return self.mask if bit else 0

    def inv(self, a):
        return a ^ self.mask


setattr(SignatureOps, "and", lambda self, a, b: a & b)
setattr(SignatureOps, "or", lambda self, a, b: a | b)
setattr(SignatureOps, "xor", lambda self, a, b: a ^ b)


def rectify(graph, reduced, base, base_points, new_points, changed, first_new, clock_nets,
            new_limit=40, base_limit=3, rounds=4):
    """internal points: greedily, the pair of a node of the new netlist and a routed node whose nets'
    loads move to it, that leaves the fewest compare points apart in simulation, while that is fewer
    than before; each point so mended needs no patch of its own. The routed nodes tried for a new node
    are those equal to its inputs and theirs (logic put in front of a net) and those nearest in
    simulation."""
    if not changed:
        return [], changed
    started = time.time()
    debug = bool(os.environ.get("ECO_PATCH_DEBUG"))
    mask = reduced.mask
    signature = reduced.signatures
    fanin0, fanin1 = graph.fanin0, graph.fanin1
    fanouts = collections.defaultdict(list)
    for node in range(1, first_new):
        if fanin0[node] >= 0:
            fanouts[fanin0[node] >> 1].append(node)
            fanouts[fanin1[node] >> 1].append(node)
    keys_at = collections.defaultdict(list)
    for key, literal in base_points.items():
        if key in new_points:
            keys_at[literal >> 1].append(key)
    wanted = {key: reduced.signature(new_points[key]) for keys in keys_at.values() for key in keys}
    changed_by_proof = {key for key in changed if reduced.signature(base_points[key]) == wanted.get(key)}
    apart = {key for key in wanted if reduced.signature(base_points[key]) != wanted[key]} | set(changed)
    initial = set(apart)

    def value(values, literal):
        found = values.get(literal >> 1)
        if found is None:
            found = signature[literal >> 1]
        return found ^ mask if literal & 1 else found

    def propagate(overrides):
        """simulated values of the routed nodes that change with the overrides"""
        values = dict(overrides)
        heap, queued = [], set(overrides)
        for node in overrides:
            for out in fanouts.get(node, ()):
                if out not in queued:
                    queued.add(out)
                    heapq.heappush(heap, out)
        while heap:
            node = heapq.heappop(heap)
            result = value(values, fanin0[node]) & value(values, fanin1[node])
            if result == signature[node]:
                continue
            values[node] = result
            for out in fanouts.get(node, ()):
                if out not in queued:
                    queued.add(out)
                    heapq.heappush(heap, out)
        return values

    def apart_with(overrides, point_values):
        values = propagate(overrides)
        now = set(initial)
        for node in values:
            for key in keys_at.get(node, ()):
                if value(values, base_points[key]) == wanted[key] and key not in changed_by_proof:
                    now.discard(key)
                else:
                    now.add(key)
        for key, got in point_values.items():
            if key not in wanted:
                continue
            if got == wanted[key] and key not in changed_by_proof:
                now.discard(key)
            else:
                now.add(key)
        return now

    ops = SignatureOps(mask)
    sequential = {}
    for key in base_points:
        kind, name = key.split(":", 1)
        if kind == "reg" and name in base.registers:
            sequential[(base.registers[name], "D")] = key
        elif kind in ("macro", "seq"):
            sequential[tuple(name.split("/", 1))] = key

    def net_value(net, values):
        return value(values, base.literal[net]) if net in base.literal else value(values, base.net(net))

    def load_effects(loads, new_value, values):
        """(node overrides, point values) when the loads read new_value (its complement where the flip is
        1) in place of their net"""
        by_instance = collections.defaultdict(dict)
        for instance, pin, flip in loads:
            by_instance[instance][pin] = new_value ^ (mask if flip else 0)
        nodes, points = {}, {}
        for instance, pins in by_instance.items():
            cell = base.cell_of(instance)
            if cell.kind == "logic":
                nets = base.pin_nets[instance]
                output = nets.get(cell.outputs[0])
                if output is None or output not in base.literal:
                    return None
                got = evaluate(parse_function(cell, cell.outputs[0]),
                               lambda name: pins[name] if name in pins else net_value(nets.get(name, "1'b0"), values), ops)
                literal = base.literal[output]
                nodes[literal >> 1] = got ^ (mask if literal & 1 else 0)
            else:
                for pin, got in pins.items():
                    key = sequential.get((instance, pin))
                    if key is None:
                        return None
                    points[key] = got
        return nodes, points

    roots = net_roots(base, clock_nets)
    loads_of = {}

    def moves_of(node):
        if node not in loads_of:
            found = []
            for net, root_phase in roots.get(node, ()):
                result = functional_loads(base, net)
                if result is None:
                    found = None
                    break
                found.extend((instance, pin, flip ^ root_phase) for instance, pin, flip in result[0])
            # a root reached through a buffer that another root of the node drives lists that buffer's
            # loads again
            if found is not None:
                found = list(dict.fromkeys(found))
            # an inverter on a root is a root too, and a load behind an inverter that moves as one would
            # move twice. Such a load takes the new function through the inverter.
            if found:
                behind = logic_fanout(base, [(instance, pin) for instance, pin, _ in found],
                                      lambda cell: buffer_like(cell) or inverter_like(cell))
                found = [load for load in found if base.pin_nets[load[0]][load[1]] not in behind]
            loads_of[node] = found or None
        return loads_of[node]

    base_nodes = {reduced.mapped[node] >> 1 for node in range(1, first_new)}
    # the routed node of each reduced node, for the inputs of new nodes
    routed_of = {}
    for node in range(1, first_new):
        routed_of.setdefault(reduced.mapped[node] >> 1, node)
    # new-only nodes that feed, within a few levels, a node equal to a routed one belong to a cone that
    # synthesis built another way, not to the change
    new_fanouts = collections.defaultdict(list)
    for node in range(first_new, len(graph)):
        if fanin0[node] >= 0:
            new_fanouts[fanin0[node] >> 1].append(node)
            new_fanouts[fanin1[node] >> 1].append(node)

    def restructured(node, levels=4):
        level = [node]
        for _ in range(levels):
            above = []
            for item in level:
                for out in new_fanouts.get(item, ()):
                    if reduced.mapped[out] >> 1 in base_nodes:
                        return True
                    above.append(out)
            level = above
        return False

    new_leaves = [2 * node for node in range(first_new, len(graph)) if fanin0[node] < 0]
    sizes = {}

    def cone_size(node):
        """nodes of the new netlist that the patch of node would have to build: its cone down to nodes
        equal to routed ones"""
        if node not in sizes:
            seen, stack = set(), [node]
            while stack:
                item = stack.pop()
                if item in seen or item == 0 or graph.is_leaf(item) or reduced.mapped[item] >> 1 in base_nodes:
                    continue
                seen.add(item)
                stack.append(fanin0[item] >> 1)
                stack.append(fanin1[item] >> 1)
            sizes[node] = len(seen)
        return sizes[node]
    # a change enters the logic only where it reaches changed points alone: loads whose cone reaches an
    # unchanged compare point would put the patch's gates on that point's paths, where the spares'
    # delay was never timed (the points stay equal, but their paths grow)
    changed_keys = set(changed)
    reach_cache = {}

    def reaches_changed_only(starts, points, limit=50000):
        if any(key not in changed_keys for key in points):
            return False
        for start in starts:
            if start not in reach_cache:
                seen, stack, verdict = set(), [start], True
                while stack and verdict:
                    node = stack.pop()
                    if node in seen:
                        continue
                    seen.add(node)
                    if len(seen) > limit or any(key not in changed_keys for key in keys_at.get(node, ())):
                        verdict = False
                    stack.extend(fanouts.get(node, ()))
                reach_cache[start] = verdict
            if not reach_cache[start]:
                return False
        return True

    substitutions, overrides, point_overrides = [], {}, {}
    for _ in range(rounds):
        if not apart:
            break
        # nodes of the new netlist that no routed node equals, below the points still apart, those below
        # the most points first: a node that a restructured cone adds reaches few of them
        reach = collections.Counter()
        for key in sorted(apart):
            stack, seen = [new_points[key] >> 1], set()
            while stack:
                node = stack.pop()
                if node in seen or graph.is_leaf(node) or node == 0 or reduced.mapped[node] >> 1 in base_nodes:
                    continue
                seen.add(node)
                reach[node] += 1
                stack.append(fanin0[node] >> 1)
                stack.append(fanin1[node] >> 1)
        # first the nodes that read a register or port that the routed netlist lacks, nearest first
        sources, level, seen = [], [leaf >> 1 for leaf in new_leaves], set()
        while level and len(sources) < new_limit // 4:
            above = []
            for item in level:
                for out in new_fanouts.get(item, ()):
                    if out in reach and out not in seen:
                        seen.add(out)
                        sources.append(out)
                        above.append(out)
            level = above
        candidates = sources[:new_limit // 4] + sorted(
            (node for node in reach if node not in seen and not restructured(node)),
            key=lambda node: (-reach[node], node))[:new_limit]
        if debug:
            for node in candidates:
                names = [graph.leaf_name.get(fanin >> 1, fanin) for fanin in (fanin0[node], fanin1[node])]
                log(f"  candidate {node} (reach {reach[node]}): inputs {names}")
        # routed nodes with nets of their own below the points still apart
        cone, stack = set(), [base_points[key] >> 1 for key in sorted(apart)]
        while stack:
            node = stack.pop()
            if node in cone or node == 0:
                continue
            cone.add(node)
            if fanin0[node] >= 0:
                stack.append(fanin0[node] >> 1)
                stack.append(fanin1[node] >> 1)
        targets = sorted(node for node in cone if node in roots and node not in overrides)
        best = None
        for node in candidates:
            mine = signature[node]
            tried = {}
            # the routed nodes equal to the node's inputs, two levels down
            level, near = [node], []
            for _ in range(2):
                below = []
                for item in level:
                    for fanin in (fanin0[item], fanin1[item]):
                        if fanin < 0:
                            continue
                        routed = routed_of.get(reduced.mapped[fanin >> 1] >> 1)
                        if routed is not None:
                            near.append(routed)
                        elif not graph.is_leaf(fanin >> 1):
                            below.append(fanin >> 1)
                level = below
            for target in near:
                if target in roots and target not in overrides:
                    for phase in (0, 1):
                        tried[(target, phase)] = (signature[target] ^ mine ^ (mask if phase else 0)).bit_count()
            ranked = sorted(((signature[target] ^ mine ^ (mask if phase else 0)).bit_count(), target, phase)
                            for target in targets for phase in (0, 1))
            for distance, target, phase in [item for item in ranked if item[0]][:base_limit]:
                tried[(target, phase)] = distance
            for (target, phase), distance in sorted(tried.items(), key=lambda item: (item[1], item[0])):
                if not distance or moves_of(target) is None:
                    continue
                replacement = mine ^ (mask if phase else 0)
                # all loads as one, then the loads of one cell alone, then all but one cell's
                leaves = []
                for net, root_phase in roots.get(target, ()):
                    found = leaf_loads(base, net)
                    if found is None:
                        leaves = None
                        break
                    leaves.extend((instance, pin, flip ^ root_phase) for instance, pin, flip in found)
                if leaves:
                    leaves = list(dict.fromkeys(leaves))
                subsets = [("all", None)]
                if leaves:
                    cells_read = sorted({instance for instance, _, _ in leaves})
                    if len(cells_read) > 1:
                        for instance in cells_read[:8]:
                            subsets.append(("only", [load for load in leaves if load[0] == instance]))
                            subsets.append(("but", [load for load in leaves if load[0] != instance]))
                for kind, chosen in subsets:
                    trial = dict(overrides)
                    points = dict(point_overrides)
                    if chosen is None:
                        trial[target] = replacement
                        moves, starts = moves_of(target), {target}
                        # the reach is taken from the cells that read the node past buffers and inverters. The
                        # node's own fanout also holds the next register of the scan chain, whose next state
                        # keeps a term in SI with scan_en at 0 (the cell's function is not reduced), though
                        # its scan pin does not move.
                        effects = load_effects(leaves, replacement, {}) if leaves else None
                        reach_starts, reach_points = starts, {}
                        if effects:
                            reach_starts = set(effects[0])
                            reach_points = {key: 1 for key in effects[1] if key not in point_overrides}
                    else:
                        effects = load_effects(chosen, replacement, {})
                        if effects is None:
                            continue
                        trial.update(effects[0])
                        points.update(effects[1])
                        moves, starts = chosen, set(effects[0])
                        reach_starts = starts
                        reach_points = {key: 1 for key in points if key not in point_overrides}
                    if not reaches_changed_only(reach_starts, reach_points):
                        continue
                    now = apart_with(trial, points)
                    score = (len(now), cone_size(node) + len(moves), distance, node, target, phase)
                    if debug:
                        log(f"    {node} (reach {reach[node]}) -> {target}/{phase} {kind}: {len(now)} apart, "
                            f"{len(moves)} loads, distance {distance}")
                    if best is None or score < best[0]:
                        best = (score, trial, now, points, moves, starts)
        if best is None or best[0][0] >= len(apart):
            break
        (left, _, _, node, target, phase), overrides, apart, point_overrides, moves, starts = best
        loads = len(moves)
        substitutions.append(Substitution(node, target, phase, moves, starts))
        log(f"internal point {len(substitutions)}: {loads} loads of the routed nets of a node move to a node of "
            f"the new netlist; {left} compare points stay apart ({time.time() - started:.1f} s)")
    # the routed nodes that read a substituted node, whose nets the patch may no longer use
    for item in substitutions:
        stack = [out for start in item.starts for out in fanouts.get(start, ())]
        stack += [start for start in item.starts if start != item.base]
        while stack:
            node = stack.pop()
            if node in item.fanout:
                continue
            item.fanout.add(node)
            stack.extend(fanouts.get(node, ()))
    return substitutions, sorted(apart)


def keys_at_keys(keys_at):
    return [key for keys in keys_at.values() for key in keys]


PATCH_PERIOD_PS = 1000.0


def arrival_or_late(timing, end):
    """the base's arrival at a patch input (ps); a net of the patch, or one without a time, counts as late"""
    time_there = timing.arrival(end["existing"]) if timing and "existing" in end else None
    return float("inf") if time_there is None else time_there


def patch_constraints(inputs, targets, port_of, timing, required):
    """constraints of the patch cone's mapping: the base's arrival at each routed net that it reads as an input
    delay, and the period less the earliest required time of each output's roots as an output delay, on a
    virtual clock of the block's period (ps); an input or output without a time in the base gets none"""
    lines = ["# the patch cone's timing in the base at SS, written by flow/lib/eco_patch.py",
             f"create_clock -name patch_clock -period {PATCH_PERIOD_PS:.1f}"]
    for port, end in inputs.items():
        arrival = timing.arrival(end["existing"]) if "existing" in end else None
        if arrival is not None:
            lines.append(f"set_input_delay -clock patch_clock {max(0.0, arrival):.1f} [get_ports {port}]")
    earliest = {}
    for key, literal in targets:
        if required.get(key) is not None:
            port = port_of[literal]
            earliest[port] = min(required[key], earliest.get(port, required[key]))
    for port, time_there in sorted(earliest.items()):
        lines.append(f"set_output_delay -clock patch_clock {PATCH_PERIOD_PS - time_there:.1f} [get_ports {port}]")
    return "\n".join(lines) + "\n"


def map_externally(command, patch, graph, reduced, cone_nodes, terminals, targets, available, register_nets, made,
                   cells, library, avoid, timing=None, required=None):
    """the patch cone written as a module of AND gates between the routed nets that it reads and its roots,
    mapped by synthesis onto the plan's spare types (command IN.v OUT.v TYPES), and read back as patch
    gates; returns the net of each root. Roots of one function share one output, since two outputs of one
    net would cost a buffer. With the base's timing, the mapping is given the arrival at each input and
    the required time at each output (MAP_SDC, constraints on a virtual clock of the base's period)."""
    import subprocess
    import tempfile
    folder = tempfile.mkdtemp(prefix="eco_patch_")
    inputs, body, wires = {}, [], {}

    def name_of(literal):
        node, phase = literal >> 1, literal & 1
        if node == 0:
            return "1'b1" if phase else "1'b0"
        if node in wires:
            return ("~" if phase else "") + wires[node]
        raise PatchError(f"the patch cone reads node {node} before it is made")

    order = sorted(cone_nodes)
    for node in order:
        if node == 0:
            continue
        if node in terminals:
            if node in register_nets:
                port = f"r{len(inputs)}"
                inputs[port] = register_nets[node]
                wires[node] = f"(~{port})"
                continue
            positive = reduced.literal(2 * node)
            port = f"i{len(inputs)}"
            # where the base has the node in both phases, the cone reads the phase that arrives first: a
            # rebuffering inverter's output arrives 40 to 60 ps after its input, and the mapping absorbs
            # the phase in its gates
            phases = [phase for phase in (0, 1) if positive ^ phase in available]
            if timing and len(phases) == 2:
                phases.sort(key=lambda phase: arrival_or_late(timing, available[positive ^ phase]))
            inputs[port] = available[positive ^ phases[0]]
            wires[node] = f"(~{port})" if phases[0] else port
            continue
        wire = f"w{node}"
        body.append(f"  assign {wire} = {name_of(graph.fanin0[node])} & {name_of(graph.fanin1[node])};")
        wires[node] = wire
    outputs = {}
    port_of, literals = {}, []
    for key, literal in targets:
        if literal not in port_of:
            port_of[literal] = f"o{len(literals)}"
            literals.append(literal)
    lines = [f"module patch ({', '.join(list(inputs) + [f'o{index}' for index in range(len(literals))])});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output o{index};" for index in range(len(literals))]
    lines += [f"  wire w{node};" for node in order if node in wires and wires[node] == f"w{node}"]
    lines += body
    for index, literal in enumerate(literals):
        lines.append(f"  assign o{index} = {name_of(literal)};")
    lines.append("endmodule")
    source = os.path.join(folder, "patch_cone.v")
    mapped = os.path.join(folder, "patch_mapped.v")
    with open(source, "w") as target:
        target.write("\n".join(lines) + "\n")
    types = [name for name, *_ in library.gates if name not in avoid]
    environment = dict(os.environ)
    environment.pop("MAP_SDC", None)
    if timing:
        constraints = os.path.join(folder, "patch_cone.sdc")
        with open(constraints, "w") as target:
            target.write(patch_constraints(inputs, targets, port_of, timing, required or {}))
        environment["MAP_SDC"] = constraints
    run = subprocess.run(command.split() + [source, mapped] + types, capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        raise PatchError(f"the mapping of the patch cone failed: {(run.stdout + run.stderr)[-600:]}")
    netlist = Netlist(mapped, read_aliases=True)
    # port and wire names of the mapped module become the routed nets, the roots' nets and new nets
    names = {}
    for bit in (0, 1):
        if bit in available:
            names[f"1'b{bit}"] = available[bit]
    for port, net in inputs.items():
        names[port] = net
    for instance, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = cells.get(cell_name)
        if cell is None or cell_name not in types:
            raise PatchError(f"the mapped patch holds {cell_name}, which is no spare type of the plan")
        for pin, nets in pins.items():
            if cell.direction.get(pin) == "output" and nets[0] not in names:
                names[nets[0]] = patch.new_net()
    for key, literal in targets:
        port = port_of[literal]
        if port in names:
            outputs[key] = names[port]
        elif port in netlist.aliases:
            source_name = netlist.aliases[port]
            if source_name in ("1'b0", "1'b1"):
                raise PatchError(f"the mapped patch ties {key} to a constant")
            outputs[key] = names[source_name]
        else:
            raise PatchError(f"the mapped patch does not drive {key}")
    for instance, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = cells[cell_name]
        gate = {"name": f"p{len(patch.gates)}", "cell": cell_name, "inputs": {}, "output": {}}
        for pin, nets in pins.items():
            net = netlist.aliases.get(nets[0], nets[0])
            if net not in names:
                raise PatchError(f"the mapped patch's net {net} has no driver")
            side = "output" if cell.direction.get(pin) == "output" else "inputs"
            gate[side][pin] = names[net]
        patch.gates.append(gate)
    return outputs


def groups_within(pitch, reach, steps=60):
    """the fewest points of a grid of the given pitch within a Manhattan distance reach of any point, found
    on a raster of a quarter of one grid cell (the count is symmetric about the cell's middle lines)"""
    width, height = pitch
    columns, rows = int(reach // width) + 1, int(reach // height) + 1
    fewest = None
    for step_x in range(steps + 1):
        x = width / 2 * step_x / steps
        for step_y in range(steps + 1):
            y = height / 2 * step_y / steps
            count = sum(1 for column in range(-columns, columns + 1) for row in range(-rows, rows + 1)
                        if abs(column * width - x) + abs(row * height - y) <= reach)
            fewest = count if fewest is None else min(fewest, count)
    return max(1, fewest)


def spare_kinds(cells, mix):
    """the plan's types by function: kind -> (type, its input pins in the order of the kind's arguments)"""
    functions = {
        "inverter": (1, lambda a: not a),
        "xor": (2, lambda a, b: a != b),
        "xnor": (2, lambda a, b: a == b),
        "nand": (2, lambda a, b: not (a and b)),
        "nor": (2, lambda a, b: not (a or b)),
        "aoi21": (3, lambda a, b, c: not (a and b or c)),
        "oai21": (3, lambda a, b, c: not ((a or b) and c)),
    }
    kinds = {}
    for name in mix:
        cell = cells[name]
        if cell.kind != "logic" or len(cell.outputs) != 1:
            continue
        width = len(cell.inputs)
        table = evaluate(parse_function(cell, cell.outputs[0]),
                         lambda pin: variable_table(cell.inputs.index(pin), width), TruthOps(width))
        for kind, (arity, function) in functions.items():
            if kind in kinds or arity != width:
                continue
            for order in itertools.permutations(range(width)):
                expected = sum(1 << row for row in range(1 << width)
                               if function(*(bool(row >> index & 1) for index in order)))
                if expected == table:
                    kinds[kind] = (name, [cell.inputs[index] for index in order])
                    break
    return kinds


def split_exclusive(patch, cells, mix, capacity, timing=None):
    """XOR2 and XNOR2 gates beyond what lies near one place of the two types together (the sharing makes
    them one pool) are rebuilt from and-or gates: an XOR2 as an AOI21 whose OR input is the NOR2 of the
    same pair, an XNOR2 as an OAI21 with a NAND2. The gates with the earliest inputs in the base's timing
    go first (a net of the patch counts as late); returns how many were rebuilt"""
    kinds = spare_kinds(cells, mix)
    if not all(kind in kinds for kind in ("xor", "xnor", "nand", "nor", "aoi21", "oai21")):
        return 0
    forms = {kinds["xor"][0]: ("aoi21", "nor"), kinds["xnor"][0]: ("oai21", "nand")}
    gates = [gate for gate in patch.gates if gate["cell"] in forms]
    excess = len(gates) - sum(capacity[name] for name in forms)
    if excess <= 0:
        return 0

    def latest(gate):
        return max(arrival_or_late(timing, end) for end in gate["inputs"].values())
    for gate in sorted(gates, key=latest)[:excess]:
        outer, inner = forms[gate["cell"]]
        a, b = (gate["inputs"][pin] for pin in cells[gate["cell"]].inputs)
        inner_type, inner_pins = kinds[inner]
        pair = patch.new_net()
        patch.gates.append({"name": f"p{len(patch.gates)}", "cell": inner_type,
                            "inputs": dict(zip(inner_pins, [a, b])),
                            "output": {cells[inner_type].outputs[0]: pair}})
        outer_type, outer_pins = kinds[outer]
        gate["cell"] = outer_type
        gate["inputs"] = dict(zip(outer_pins, [a, b, pair]))
    return excess


def rebalance(patch, cells, mix, capacity, timing=None):
    """XOR2 and XNOR2 gates, where either type is used beyond half of what lies near one place (capacity),
    are shared between the two types in proportion to that capacity: an XOR2 becomes an XNOR2 with an
    inverter on one input, or the other way round. With the base's timing the inverter goes on the input
    that arrives first (a routed net's arrival in the base; a net of the patch counts as late), else on the
    second input."""
    kinds, inverter = {}, None
    for name in mix:
        cell = cells[name]
        if cell.kind != "logic" or len(cell.outputs) != 1 or len(cell.inputs) not in (1, 2):
            continue
        width = len(cell.inputs)
        table = evaluate(parse_function(cell, cell.outputs[0]),
                         lambda pin: variable_table(cell.inputs.index(pin), width), TruthOps(width))
        if width == 1 and table == 0b01:
            inverter = inverter or name
        elif width == 2 and table == 0b0110:
            kinds.setdefault("xor", name)
        elif width == 2 and table == 0b1001:
            kinds.setdefault("xnor", name)
    if len(kinds) < 2 or inverter is None:
        return
    xor, xnor = kinds["xor"], kinds["xnor"]
    usage = collections.Counter(gate["cell"] for gate in patch.gates)
    if all(usage[name] <= max(1, capacity[name] // 2) for name in (xor, xnor)):
        return
    total = usage[xor] + usage[xnor]
    share = capacity[xor] / (capacity[xor] + capacity[xnor]) if capacity[xor] + capacity[xnor] else 0.5
    want = {xor: round(total * share)}
    want[xnor] = total - want[xor]
    for one, other in ((xor, xnor), (xnor, xor)):
        for gate in [gate for gate in patch.gates if gate["cell"] == one][want[one]:]:
            a, b = (gate["inputs"][pin] for pin in cells[one].inputs)
            if timing and arrival_or_late(timing, a) < arrival_or_late(timing, b):
                a, b = b, a
            inverted = patch.new_net()
            patch.gates.append({"name": f"p{len(patch.gates)}", "cell": inverter,
                                "inputs": {cells[inverter].inputs[0]: b},
                                "output": {cells[inverter].outputs[0]: inverted}})
            gate["cell"] = other
            gate["inputs"] = dict(zip(cells[other].inputs, [a, inverted]))


def build_patch(patch, graph, reduced, base, new, cells, plan, mix, changed, new_registers, new_points, substitutions,
                clock_nets, costs=None, map_command=None, avoid=(), timing=None):
    library_names = [name for name in mix if name != plan["tie"] and cells[name].kind == "logic"]
    flop_types = [name for name in mix if cells[name].kind == "flop"]
    library = Library(cells, library_names)

    # the sinks to move
    moved = {}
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
        sink_instance, sink_pin, _ = first_buffer(base, instance, pin)
        moved[key] = (sink_instance, sink_pin)

    # every net behind a moved pin changes with the patch, and a patch that read one would close a loop.
    # Such a net can carry the substituted node itself (behind a moved inverter or buffer), so the nodes
    # that read a substituted node do not cover it.
    moved_pins = list(moved.values()) + [(instance, pin) for item in substitutions for instance, pin, _ in item.moves]
    changing_nets = logic_fanout(base, moved_pins)

    # nets of the routed netlist, by their literal on the reduced graph; clock nets and spare outputs are
    # left out, and of equal nets the one that a port or a logic cell drives is taken before a buffer's
    # nets that read a substituted net change with it, and are left out too
    later = set()
    for item in substitutions:
        later |= item.fanout
    available = {}
    for net, base_literal in base.literal.items():
        literal = reduced.literal(base_literal)
        source = base.driver.get(net)
        if source is None or net in changing_nets or net in clock_nets or net.startswith("1'b"):
            continue
        if base_literal >> 1 in later:
            continue
        if source[0] != "port" and source[0] in base.spares:
            continue
        score = (0 if source[0] == "port" or not buffer_like(base.cell_of(source[0])) else 1, net)
        if literal not in available or score < available[literal][0]:
            available[literal] = (score, net)
    # tie cells of the routed netlist give the constants
    for net, (instance, pin) in base.driver.items():
        if instance != "port" and instance not in base.spares and not base.cell_of(instance).inputs:
            literal = reduced.literal(base.net(net))
            if literal in (0, 1) and literal not in available:
                available[literal] = ((0, net), net)
    available = {literal: {"existing": net} for literal, (_, net) in available.items()}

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
        if reduced.literal(2 * node) in available or reduced.literal(2 * node + 1) in available:
            cost = [0 if reduced.literal(2 * node + phase) in available else invert for phase in (0, 1)]
        if node in register_nets:
            cost = [1 if library.inverter else float("inf"), 0]
        if cost is not None:
            terminals[node] = cost
        return cost

    # the cone of each root, cut where the routed netlist has a net of the node or its complement
    roots = [(key, new_points[key]) for key in changed + new_registers]
    for index, item in enumerate(substitutions):
        for flip in sorted({flip for _, _, flip in item.moves}):
            roots.append((f"internal:{index}:{flip}", 2 * item.new + (item.phase ^ flip)))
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
    mapper = Mapper(graph, library, terminals, costs=costs or type_costs(plan, library))
    made, made_reduced = {}, {}

    def realise(node, phase):
        if node == 0:
            return constant_net(phase)
        if (node, phase) in made:
            return made[(node, phase)]
        # a node equal to one already made (the new netlist may hold a function twice) is that net
        same = reduced.literal(2 * node + phase) if node < len(reduced.mapped) else None
        if same is not None and same in made_reduced:
            made[(node, phase)] = made_reduced[same]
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
                literal = reduced.literal(2 * node + phase)
                if literal in available:
                    net = available[literal]
                else:
                    net = add_gate(library.inverter, [available[literal ^ 1]])
        elif choice[0] == "invert":
            net = add_gate(library.inverter, [realise(node, phase ^ 1)])
        else:
            _, name, inputs, output, cut, order, flips = choice
            nets = [realise(cut[order[i]], flips >> i & 1) for i in range(len(cut))]
            net = add_gate((name, inputs, output), nets)
        made[(node, phase)] = net
        if same is not None:
            made_reduced[same] = net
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
            return available[wanted]
        raise PatchError(f"the patch needs a constant {wanted} and the base has no tie net for it")

    outputs = {}
    if map_command:
        # the required time of each root: the earliest of the base's required times at the pins that it takes
        required = {}
        if timing:
            for key in changed:
                instance, pin = moved[key]
                if instance != "port":
                    required[key] = timing.required(instance, pin)
            for index, item in enumerate(substitutions):
                for instance, pin, flip in item.moves:
                    key = f"internal:{index}:{flip}"
                    time_there = timing.required(instance, pin)
                    if time_there is not None:
                        required[key] = min(time_there, required.get(key) or time_there)
        outputs = map_externally(map_command, patch, graph, reduced, cone_nodes, terminals, targets, available,
                                 register_nets, made, cells, library, avoid, timing, required)
    for key, literal in targets:
        if key not in outputs:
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

    # the loads of each internal point move to the patch
    for index, item in enumerate(substitutions):
        for instance, pin, flip in item.moves:
            patch.sinks.append({"instance": instance, "pin": pin, "net": outputs[f"internal:{index}:{flip}"]})
        patch.internal.append({"loads": len(item.moves),
                               "nets": sorted({base.pin_nets[instance][pin] for instance, pin, _ in item.moves})})

    pins = collections.Counter((sink["instance"], sink["pin"]) for sink in patch.sinks if "instance" in sink)
    twice = [pin for pin, count in pins.items() if count > 1]
    if twice:
        raise PatchError(f"the patch moves {twice[0][0]}/{twice[0][1]} twice")
    patch.reused = sorted({end["existing"] for gate in patch.gates + patch.flops for end in gate["inputs"].values()
                           if "existing" in end} | {sink["net"]["existing"] for sink in patch.sinks
                                                    if "existing" in sink["net"]})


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


class PatchedNetlist:
    """the routed netlist with the patch made on it: new instances for the patch's gates and flops (a
    flop under its register's name), and the moved pins on their new nets"""

    def __init__(self, base_netlist, result):
        self.path = base_netlist.path + " with the patch"
        self.inputs = base_netlist.inputs
        self.outputs = base_netlist.outputs
        self.instances = dict(base_netlist.instances)

        def name_of(end):
            return end.get("existing") or end["new"]
        for sink in result["sinks"]:
            if "port" in sink:
                raise PatchError("a patch that drives an output port is not checked yet")
            cell, pins = self.instances[sink["instance"]]
            pins = dict(pins)
            pins[sink["pin"]] = [name_of(sink["net"])]
            self.instances[sink["instance"]] = (cell, pins)
        for gate in result["gates"]:
            pins = {pin: [name_of(end)] for ends in (gate["inputs"], gate["output"]) for pin, end in ends.items()}
            self.instances["eco_patch." + gate["name"]] = (gate["cell"], pins)
        for flop in result["flops"]:
            pins = {pin: [name_of(end)] for ends in (flop["inputs"], flop["output"]) for pin, end in ends.items()}
            self.instances[flop["register"]] = (flop["cell"], pins)


def verify_patched(base_netlist, result, cells, graph, reduced, constants, skip_ports, spare_pattern, new_points,
                   budget):
    """the compare points of the patched routed netlist against the new netlist's: (how many, how many
    needed a proof, those that differ)"""
    patched = Design(PatchedNetlist(base_netlist, result), cells, graph, "patched", constants, skip_ports,
                     spare_pattern)
    points = patched.points()
    reduced.extend()
    missing = sorted(set(new_points) - set(points))
    extra = sorted(set(points) - set(new_points))
    if missing or extra:
        raise PatchError(f"the patched netlist's compare points differ from the new netlist's: "
                         f"{(missing + extra)[0]} and {len(missing) + len(extra) - 1} more")
    proved, differ = 0, []
    for key, literal in sorted(points.items()):
        first, second = literal, new_points[key]
        if reduced.literal(first) == reduced.literal(second):
            continue
        if reduced.signature(first) != reduced.signature(second):
            differ.append(key)
            continue
        answer = reduced.differ(first, second, budget)
        if answer is None:
            raise PatchError(f"the patched netlist at {key} could not be proved within the budget")
        if answer:
            differ.append(key)
        else:
            proved += 1
    return len(points), proved, differ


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
