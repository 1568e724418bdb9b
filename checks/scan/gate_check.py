import argparse
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MAX_DEPTH = 256


class CheckError(Exception):
    pass


# verilog text

TOKEN = re.compile(r"""
    (?P<space>(?:\s+|//[^\n]*|/\*.*?\*/)+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:#=])
""", re.S | re.X)

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def tokens(text, path):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped" and PLAIN.match(value[1:]):
            value = value[1:]
        result.append(value)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
    return result


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit in "z?" else "x") * per_digit
            else:
                bits += format(int(digit, base), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.items = tokens(text, path)
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise CheckError(f"{self.path}: unexpected end of file")
        value = self.items[self.at]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected!r} at {value!r} (token {self.at})")
        self.at += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise CheckError(f"{self.path}: expected a number at {value!r}")
        return int(value)

    def span(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def modules(self):
        found = []
        while self.at < len(self.items):
            word = self.take()
            if word != "module":
                raise CheckError(f"{self.path}: expected a module at {word!r}")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if word in ("input", "output", "inout"):
                module.directions[name] = word
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on an instance of {master} are not handled")
        while True:
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.take() != ".":
                    raise CheckError(f"{self.path}: {name} ({master}) connects pins by position")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            module.instances.append((master, name, pins))
            if self.take() == ";":
                return


# cell models

BLOCKS = re.compile(r"\bprimitive\b.*?\bendprimitive\b|\bspecify\b.*?\bendspecify\b", re.S)
MODEL = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", re.S)
PORT_LINE = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
GATE = re.compile(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", re.M)


class Cell:
    def __init__(self, name, ports, directions, kind, falling=False):
        self.name = name
        self.ports = ports
        self.directions = directions
        self.kind = kind
        self.falling = falling

def classify(ports, directions, function):
    gates = [(word, [pin.strip() for pin in pins.split(",")]) for word, pins in GATE.findall(function)]
    inputs = [port for port in ports if directions[port] == "input"]
    outputs = [port for port in ports if directions[port] == "output"]
    sequential = any(word.startswith(("altos_dff", "altos_latch")) for word, _ in gates)
    if not inputs and outputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
        word, pins = gates[0]
        if pins == [outputs[0], inputs[0]]:
            if word == "buf":
                return "buffer"
            if word == "not":
                return "inverter"
    if sequential:
        if set(ports) == {"QN", "D", "SE", "SI", "CLK"}:
            return "scan_flop"
        if set(ports) == {"GCLK", "ENA", "SE", "CLK"}:
            return "clock_gate"
        return "register"
    return "logic"


def declared(path, name, ports, body):
    directions = {}
    for direction, names in PORT_LINE.findall(body):
        names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
        for port in names.split(","):
            directions[port.strip()] = direction
    if set(directions) != set(ports):
        raise CheckError(f"{path}: {name} declares {sorted(directions)} for ports {ports}")
    return directions


def read_cells(folder):
    cells = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {folder}")
    for path in files:
        text = BLOCKS.sub("", path.read_text())
        for name, header, body in MODEL.findall(text):
            ports = [port.strip() for port in header.split(",") if port.strip()]
            directions = declared(path.name, name, ports, body)
            # the kit's models keep their function between these two markers
            start = body.find("// Function")
            end = body.find("// Timing")
            if start < 0 or end < start:
                raise CheckError(f"{path.name}: {name} has no function section")
            function = body[start:end]
            kind = classify(ports, directions, function)
            falling = kind == "scan_flop" and "int_fwire_clk" in function
            cells[name] = Cell(name, ports, directions, kind, falling)
    return cells, files


def macro_header(text, path):
    found = []
    for name, header, body in MODEL.findall(text):
        ports = [port.strip() for port in header.split(",") if port.strip()]
        found.append(Cell(name, ports, declared(path, name, ports, body), "macro"))
    return found


FLAVOUR = re.compile(r"(.*_ASAP7_75t_)(R|L|SL)\Z")


class Library:
    def __init__(self, cell_folder, macro_files):
        self.cells, self.cell_files = read_cells(cell_folder)
        self.macro_files = [Path(path) for path in macro_files]
        for path in self.macro_files:
            for cell in macro_header(path.read_text(), path):
                self.cells[cell.name] = cell
        self.wrappers = {}
        self.stubs = []

    def resolve(self, master, connected):
        if master in self.cells:
            return self.cells[master]
        if master in self.wrappers:
            return self.cells[self.wrappers[master]]
        match = FLAVOUR.match(master)
        if match and match.group(1) + "R" in self.cells:
            self.wrappers[master] = match.group(1) + "R"
            return self.cells[match.group(1) + "R"]
        if connected:
            raise CheckError(f"no model for {master}, which has connected pins")
        if master not in self.stubs:
            self.stubs.append(master)
        return None

    def write_models(self, path):
        lines = []
        for master, model in sorted(self.wrappers.items()):
            cell = self.cells[model]
            lines.append(f"module {master} ({', '.join(cell.ports)});")
            for port in cell.ports:
                lines.append(f"  {cell.directions[port]} {port};")
            pins = ", ".join(f".{port}({port})" for port in cell.ports)
            lines.append(f"  {model} twin ({pins});")
            lines.append("endmodule")
        for master in sorted(self.stubs):
            lines.append(f"module {master};")
            lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


# netlist

class Netlist:
    def __init__(self, path, top, library):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"cannot read {path}")
        modules = {module.name: module for module in Parser(self.path.read_text(), str(path)).modules()}
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        if len(modules) > 1:
            others = sorted(set(modules) - {top})
            raise CheckError(f"{path} is not flat: it also holds {', '.join(others[:5])}")
        self.top = modules[top]
        self.library = library
        self.cells = []
        self.drivers = {}
        for direction_name, direction in self.top.directions.items():
            if direction == "input":
                for bit in self.top.bits(direction_name):
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for index, (master, name, pins) in enumerate(self.top.instances):
            cell = library.resolve(master, any(pins.values()))
            self.cells.append(cell)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"{name} ({master}) has no pin {pin}")
                if cell.directions[pin] == "output":
                    for bit in bits:
                        if not bit.startswith("'"):
                            self.drivers.setdefault(bit, []).append(("cell", index, pin))
        for target, source in self.top.assigns:
            self.drivers.setdefault(target, []).append(("assign", source))

    def instance(self, index):
        return self.top.instances[index]

    def pin(self, index, pin):
        bits = self.top.instances[index][2].get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def describe(self, index):
        master, name, _ = self.top.instances[index]
        return f"{name} ({master})"

    def back(self, net, through_gates=False):
        inverted = 0
        for _ in range(MAX_DEPTH):
            if net is None:
                return ("open", None, inverted)
            if net.startswith("'"):
                return ("constant", net[1:], inverted)
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("undriven", net, inverted)
            if len(drivers) > 1:
                return ("contention", net, inverted)
            driver = drivers[0]
            if driver[0] == "port":
                return ("port", driver[1], inverted)
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, index, pin = driver
            cell = self.cells[index]
            if cell.kind in ("buffer", "inverter"):
                inverted ^= cell.kind == "inverter"
                net = self.pin(index, [port for port in cell.ports if port != pin][0])
                continue
            if through_gates and cell.kind == "clock_gate" and pin == "GCLK":
                net = self.pin(index, "CLK")
                continue
            return (cell.kind, index, inverted)
        return ("loop", net, inverted)


# chains

def describe_source(netlist, source):
    kind, what, _ = source
    if kind in ("port", "undriven", "contention", "loop"):
        return f"{kind} {what}"
    if kind == "constant":
        return f"constant {what}"
    if kind == "open":
        return "an unconnected pin"
    return f"{kind} {netlist.describe(what)}"


def clock_domain(netlist, index, memo):
    net = netlist.pin(index, "CLK")
    if net not in memo:
        memo[net] = netlist.back(net, through_gates=True)
    kind, what, inverted = memo[net]
    if kind != "port":
        return None, describe_source(netlist, memo[net])
    edge = "falling" if inverted ^ netlist.cells[index].falling else "rising"
    return f"{what} {edge}", None


def bit_number(bit):
    match = re.search(r"\[(\d+)\]\Z", bit)
    return int(match.group(1)) if match else 0


def trace_chains(netlist):
    top = netlist.top
    faults = []
    for port in ("scan_in", "scan_out"):
        if port not in top.directions:
            raise CheckError(f"the netlist has no port {port}")
    inputs = sorted(top.bits("scan_in"), key=bit_number)
    outputs = sorted(top.bits("scan_out"), key=bit_number)
    if len(inputs) != len(outputs):
        raise CheckError(f"scan_in has {len(inputs)} bits and scan_out {len(outputs)}")
    count = len(inputs)

    flops = [index for index, cell in enumerate(netlist.cells) if cell is not None and cell.kind == "scan_flop"]
    registers = [index for index, cell in enumerate(netlist.cells) if cell is not None and cell.kind == "register"]
    for index in registers:
        faults.append(f"register without scan: {netlist.describe(index)}")

    successors = {}
    links = {}

    def link(sink, net):
        source = netlist.back(net)
        kind, what, inverted = source
        if kind == "scan_flop":
            key = ("flop", what)
        elif kind == "port" and what in inputs:
            key = ("in", inputs.index(what))
        else:
            faults.append(f"break: {describe_sink(sink)} is driven by {describe_source(netlist, source)}")
            return
        successors.setdefault(key, []).append(sink)
        links[sink] = (key, inverted)

    def describe_sink(sink):
        if sink[0] == "flop":
            return f"SI of {netlist.describe(sink[1])}"
        return outputs[sink[1]]

    # a spare flop has its scan input and its clock on tie cells, and stays off the chains (Layout,
    # Spare cells); a flop with only one of them tied is a break
    spares = [index for index in flops
              if netlist.back(netlist.pin(index, "SI"))[0] == "tie" and netlist.back(netlist.pin(index, "CLK"))[0] == "tie"]
    flops = [index for index in flops if index not in spares]
    for index in flops:
        link(("flop", index), netlist.pin(index, "SI"))
    for position, bit in enumerate(outputs):
        link(("out", position), bit)

    for key, sinks in successors.items():
        if len(sinks) > 1:
            source = f"QN of {netlist.describe(key[1])}" if key[0] == "flop" else inputs[key[1]]
            names = ", ".join(describe_sink(sink) for sink in sinks[:4])
            faults.append(f"branch: {source} feeds {len(sinks)} scan inputs ({names})")

    chains = []
    visited = {}
    clocks = {}
    for position in range(count):
        node = ("in", position)
        members = []
        inverted = 0
        ending = None
        while True:
            sinks = successors.get(node)
            if not sinks:
                where = inputs[position] if node[0] == "in" else f"QN of {netlist.describe(node[1])}"
                faults.append(f"break: chain {position} stops at {where}, which reaches no scan input")
                break
            sink = sinks[0]
            inverted ^= links[sink][1]
            if sink[0] == "out":
                ending = sink[1]
                if ending != position:
                    faults.append(f"chain {position}: {inputs[position]} ends at {outputs[ending]}")
                break
            index = sink[1]
            if index in visited:
                faults.append(f"flop reached twice: {netlist.describe(index)} in chains {visited[index]} and {position}")
                break
            visited[index] = position
            members.append(index)
            inverted ^= 1
            node = sink
        if ending is not None and not members:
            faults.append(f"chain {position}: {inputs[position]} reaches {outputs[ending]} through no flop")

        domains = {}
        for index in members:
            domain, problem = clock_domain(netlist, index, clocks)
            if problem:
                faults.append(f"chain {position}: the clock of {netlist.describe(index)} comes from {problem}")
                continue
            domains.setdefault(domain, []).append(index)
        if len(domains) > 1:
            parts = ", ".join(f"{len(group)} on {domain}" for domain, group in sorted(domains.items()))
            faults.append(f"chain {position} mixes clock domains: {parts}")
        chains.append({
            "chain": position,
            "length": len(members),
            "inverted": inverted,
            "domain": " and ".join(sorted(domains)) or "none",
            "members": members,
            "first": netlist.instance(members[0])[1] if members else "",
            "last": netlist.instance(members[-1])[1] if members else "",
        })

    loose = [index for index in flops if index not in visited]
    if loose:
        names = ", ".join(netlist.describe(index) for index in loose[:4])
        faults.append(f"{len(loose)} scan flops on no chain ({names})")
    return chains, faults, len(flops), len(spares)


# harness

def control_outputs(module):
    names = []
    for name, direction in module.directions.items():
        if direction == "output" and name not in module.ranges and re.search(r"_(valid|ready)\Z", name):
            names.append(name)
    return sorted(names)


def write_harness(path, netlist, chains):
    top = netlist.top
    lines = [f"// written by checks/scan/gate_check.py from {netlist.path}"]
    for name in top.ports:
        direction = top.directions.get(name)
        if direction is None:
            raise CheckError(f"port {name} has no direction")
        kind = "logic" if direction == "input" else "wire"
        span = top.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"{kind}{width} {name};")
    pins = ",\n    ".join(f".{name}({name})" for name in top.ports)
    lines.append(f"{top.name} dut (\n    {pins});")
    lines.append("")
    lines.append("task automatic idle_inputs();")
    for name in top.ports:
        if top.directions[name] == "input":
            lines.append(f"  {name} = '0;")
    lines.append("endtask")
    lines.append("")

    controls = control_outputs(top)
    if not controls:
        raise CheckError("the netlist has no valid or ready outputs")
    # the ring's ports are the only ones on ring_clk
    ring = [1 if name.startswith("ring_") else 0 for name in controls]
    lines.append(f"localparam int CONTROLS = {len(controls)};")
    lines.append("localparam string CONTROL_NAME [CONTROLS] = '{" + ", ".join(f'"{name}"' for name in controls) + "};")
    lines.append("localparam bit CONTROL_RING [CONTROLS] = '{" + ", ".join(str(bit) for bit in ring) + "};")
    lines.append("wire control [CONTROLS];")
    for position, name in enumerate(controls):
        lines.append(f"assign control[{position}] = {name};")
    lines.append("")

    if chains:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inversions = ", ".join(str(chain["inverted"]) for chain in chains)
        lines.append(f"localparam int CHAINS = {len(chains)};")
        lines.append("localparam int LENGTH [CHAINS] = '{" + lengths + "};")
        lines.append("localparam bit INVERTED [CHAINS] = '{" + inversions + "};")
    Path(path).write_text("\n".join(lines) + "\n")
    return controls


# simulation

def simulate(out, netlist_path, library, top):
    command = os.environ.get("GATE_SIMULATION", "").strip()
    if not command:
        raise CheckError("GATE_SIMULATION is not set")
    files = out / "files.f"
    entries = [str(path) for path in library.cell_files]
    entries += [str(path.resolve()) for path in library.macro_files]
    entries += [str(out / "models.v"), str(Path(netlist_path).resolve()), str(HERE / f"{top}.sv")]
    files.write_text("\n".join(entries) + "\n")
    log = out / f"{top}.log"
    environment = dict(os.environ, GATE_FILES=str(files), GATE_TOP=top, GATE_INCLUDE=str(out))
    start = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(["sh", "-c", command], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"simulation: {seconds:.0f} s, peak memory {peak:.0f} MB, exit {status} (log {log})")
    return status, log.read_text(errors="replace")


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    library = Library(arguments.cells, arguments.macros)
    netlist = Netlist(arguments.netlist, arguments.top, library)
    library.write_models(out / "models.v")
    print(f"netlist: {arguments.netlist}, {len(netlist.cells)} instances, read in {time.monotonic() - started:.0f} s")
    if library.wrappers:
        print(f"models: {len(library.wrappers)} L and SL masters run on the model of their R twin")
    if library.stubs:
        print(f"models: empty modules for {len(library.stubs)} masters with no pins and no model "
              f"({', '.join(sorted(library.stubs))})")
    return out, library, netlist


def report_chains(chains, faults, flops, spares):
    print(f"scan flops: {flops}, and {spares} spare flops with scan input and clock tied, off the chains")
    print("chain  length  inverted  domain           first flop / last flop")
    for chain in chains:
        print(f"{chain['chain']:>5}  {chain['length']:>6}  {chain['inverted']:>8}  {chain['domain']:<15}  "
              f"{chain['first']} / {chain['last']}")
    for fault in faults:
        print(f"FAIL trace: {fault}")
    if not faults:
        print(f"PASS trace: {len(chains)} chains, each from scan_in to scan_out of its own index")


def verdict(text, phrase, status, topic):
    lines = re.findall(rf"^{phrase} (PASS|FAIL)$", text, re.M)
    if status != 0:
        print(f"FAIL {topic}: the simulation exited {status}")
        return False
    if lines != ["PASS"]:
        print(f"FAIL {topic}: the testbench ended with {lines or 'no verdict'}")
        return False
    return True


SHIFT_LINE = re.compile(r"^chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+) unknown (\d+)$", re.M)


def run_shift(arguments):
    out, library, netlist = prepare(arguments)
    chains, faults, flops, spares = trace_chains(netlist)
    report_chains(chains, faults, flops, spares)
    if faults:
        print("FAIL shift: not simulated, since the chains do not trace")
        return 1
    write_harness(out / "harness.svh", netlist, chains)
    status, text = simulate(out, arguments.netlist, library, "scan_shift_tb")
    rows = {int(row[0]): [int(field) for field in row] for row in SHIFT_LINE.findall(text)}
    passed = True
    print("chain  length  bits checked  mismatches  unknown")
    for chain in chains:
        row = rows.get(chain["chain"])
        if row is None:
            print(f"FAIL shift: chain {chain['chain']} has no result")
            passed = False
            continue
        _, length, inverted, checked, mismatches, unknown = row
        print(f"{chain['chain']:>5}  {length:>6}  {checked:>12}  {mismatches:>10}  {unknown:>7}")
        if (length, inverted) != (chain["length"], chain["inverted"]):
            print(f"FAIL shift: chain {chain['chain']} ran as length {length}, inverted {inverted}")
            passed = False
        if checked < 8:
            print(f"FAIL shift: chain {chain['chain']} had only {checked} bits checked")
            passed = False
        if mismatches or unknown:
            print(f"FAIL shift: chain {chain['chain']} had {mismatches} wrong and {unknown} unknown bits")
            passed = False
    passed = verdict(text, "SCAN SHIFT", status, "shift") and passed
    print("PASS shift" if passed else "FAIL shift")
    return 0 if passed else 1


RESET_LINE = re.compile(r"^output (\w+) samples (\d+) unknown (\d+) high_in_reset (\d+)$", re.M)


def run_reset(arguments):
    out, library, netlist = prepare(arguments)
    controls = write_harness(out / "harness.svh", netlist, [])
    print(f"control outputs: {', '.join(controls)}")
    status, text = simulate(out, arguments.netlist, library, "reset_x_tb")
    rows = {row[0]: [int(field) for field in row[1:]] for row in RESET_LINE.findall(text)}
    passed = True
    print("output            samples  unknown  high in reset")
    for name in controls:
        row = rows.get(name)
        if row is None:
            print(f"FAIL reset: {name} has no result")
            passed = False
            continue
        samples, unknown, high = row
        print(f"{name:<16}  {samples:>7}  {unknown:>7}  {high:>13}")
        if samples == 0:
            print(f"FAIL reset: {name} was never sampled")
            passed = False
        if unknown or high:
            print(f"FAIL reset: {name} was unknown {unknown} times and high in reset {high} times")
            passed = False
    passed = verdict(text, "RESET X", status, "reset") and passed
    print("PASS reset" if passed else "FAIL reset")
    return 0 if passed else 1


def run_trace(arguments):
    _, _, netlist = prepare(arguments)
    chains, faults, flops, spares = trace_chains(netlist)
    report_chains(chains, faults, flops, spares)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="gate-level scan shift and reset checks")
    parser.add_argument("check", choices=["trace", "shift", "reset-x"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="partitioner")
    platform = os.environ.get("FLOW_PLATFORM", "")
    parser.add_argument("--cells", default=os.path.join(platform, "verilog", "stdcell") if platform else None)
    parser.add_argument("--macros", nargs="+", default=sorted(str(path) for path in Path("macros").glob("*.v")))
    arguments = parser.parse_args()
    if not arguments.cells:
        print("FAIL check: FLOW_PLATFORM is not set and --cells is not given")
        return 1
    if not arguments.macros:
        print("FAIL check: no macro models")
        return 1
    try:
        return {"trace": run_trace, "shift": run_shift, "reset-x": run_reset}[arguments.check](arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
