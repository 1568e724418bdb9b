#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
PARTS = ("lef", "pins", "liberty", "spef", "sdc", "netlists", "gds", "shift")
EDGES = ("north", "south", "west", "east")
CHANNEL_LAYER = "M7"
CORNER_ORDER = ("ss", "tt", "ff")
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]|scan_en")

# the kit's Liberty time unit, in which the constraints and the views give times
TIME_UNIT_NS = 0.001

# largest difference between a shift model in its wrapper and the flat block at a scan port, in ps,
# derived in the document on the hand-off views and their check, section Shift models
SHIFT_TOLERANCE = 1.5


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def section(text, name, path):
    match = re.search(r"^%s\b.*?$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section in {path}")
    return match.group(1)


# rectangles are (x0, y0, x1, y1) in database units

def clip(rect, frame):
    x0, y0 = max(rect[0], frame[0]), max(rect[1], frame[1])
    x1, y1 = min(rect[2], frame[2]), min(rect[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def uncovered_area(target, covers):
    """Area of the target that no cover reaches, by a sweep over x."""
    clipped = sorted(filter(None, (clip(cover, target) for cover in covers)))
    xs = sorted({target[0], target[2]} | {c[0] for c in clipped} | {c[2] for c in clipped})
    active = []
    index = 0
    total = 0
    for left, right in zip(xs, xs[1:]):
        while index < len(clipped) and clipped[index][0] <= left:
            active.append(clipped[index])
            index += 1
        active = [c for c in active if c[2] > left]
        covered = 0
        y = target[1]
        for low, high in sorted((c[1], c[3]) for c in active):
            low = max(low, y)
            if high > low:
                covered += high - low
                y = high
        total += (right - left) * (target[3] - target[1] - covered)
    return total


def overlap_area(target, covers):
    return area(target) - uncovered_area(target, covers)


def edge_of(rect, die):
    edges = []
    if rect[3] == die[3]:
        edges.append("north")
    if rect[1] == die[1]:
        edges.append("south")
    if rect[0] == die[0]:
        edges.append("west")
    if rect[2] == die[2]:
        edges.append("east")
    return edges[0] if len(edges) == 1 else None


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


# documents

def list_table_rows(text, heading, path):
    """Rows of the first list table under the heading, each a list of cells, header row left out."""
    match = re.search(r"^%s\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)" % re.escape(heading), text, re.M | re.S)
    if not match or ".. list-table::" not in match.group(1):
        raise Unreadable(f"no table under {heading} in {path}")
    lines = match.group(1).split(".. list-table::", 1)[1].splitlines()[1:]
    table = []
    for line in lines:
        if line.strip() and not line[0].isspace():
            break
        table.append(line)
    rows = []
    for block in re.split(r"^\s*\* - ", "\n".join(table), flags=re.M)[1:]:
        cells = re.split(r"^\s*- ", "- " + block, flags=re.M)
        rows.append([" ".join(cell.split()) for cell in cells if cell.strip()])
    if len(rows) < 2:
        raise Unreadable(f"no rows in the table under {heading} in {path}")
    return rows[1:]


def expected_ports(path):
    """Every port bit with its edge, from the ports table of the interface document."""
    ports = {}
    for row in list_table_rows(read_text(path), "Ports", path):
        if len(row) != 5:
            raise Unreadable(f"a row of the ports table in {path} has {len(row)} cells: {row}")
        names, _, widths, edge, _ = row
        if edge not in EDGES:
            raise Unreadable(f"unknown edge {edge} in {path}")
        groups = []
        for part in re.split(r",\s*(?=``)", names):
            found = re.findall(r"``(\w+)``", part)
            if len(found) == 2 and " to " in part:
                first, last = (re.fullmatch(r"(\D+?)(\d+)(\D*)", name) for name in found)
                if not first or not last or first.group(1, 3) != last.group(1, 3):
                    raise Unreadable(f"cannot expand {part} in {path}")
                groups.append([f"{first.group(1)}{index}{first.group(3)}"
                               for index in range(int(first.group(2)), int(last.group(2)) + 1)])
            elif len(found) == 1:
                groups.append(found)
            else:
                raise Unreadable(f"cannot read the port names {part} in {path}")
        sizes = [int(size) for size in re.findall(r"\d+", widths)]
        if len(sizes) != len(groups):
            raise Unreadable(f"{len(groups)} port groups and {len(sizes)} widths in {names} ({path})")
        for group, size in zip(groups, sizes):
            for name in group:
                for bit in bits(name, size):
                    ports[bit] = edge
    return ports


def expected_layers(path):
    """Pin layers of each edge, from the pins table of the layout document."""
    layers = {}
    for row in list_table_rows(read_text(path), "Pins", path):
        if len(row) != 3 or row[0] not in EDGES:
            raise Unreadable(f"cannot read the pins table row {row} in {path}")
        layers[row[0]] = set(re.findall(r"\bM\d+\b", row[2]))
    if set(layers) != set(EDGES):
        raise Unreadable(f"the pins table of {path} names the edges {sorted(layers)}")
    return layers


# the routed design

class Design:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text, re.M)
        if not die:
            raise Unreadable(f"no rectangular DIEAREA in {path}")
        self.die = tuple(int(value) for value in die.groups())
        self._pins = None
        self._supply_shapes = None

    def pins(self):
        """{name: (direction, use, [(layer, rect)])} of every port."""
        if self._pins is None:
            self._pins = {}
            body = section(self.text, "PINS", self.path)
            for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
                name = block.split()[0]
                direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
                use = re.search(r"\+ USE (\w+)", block)
                shapes = []
                for port in re.split(r"\+ PORT", block)[1:] or [block]:
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                    if not place:
                        raise Unreadable(f"pin {name} has no placement in {self.path}")
                    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                    for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) "
                                                  r"\( (-?\d+) (-?\d+) \)", port):
                        shapes.append((layer, transform([int(value) for value in box], (x, y), orientation)))
                self._pins[name] = (direction, use.group(1) if use else "SIGNAL", shapes)
        return self._pins

    def channels(self):
        """Full-height obstructions on the channel layer, as x spans."""
        body = section(self.text, "BLOCKAGES", self.path)
        spans = []
        for line in body.splitlines():
            match = re.search(r"- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) == CHANNEL_LAYER:
                x0, y0, x1, y1 = (int(value) for value in match.group(2, 3, 4, 5))
                if y0 <= self.die[1] and y1 >= self.die[3]:
                    spans.append((x0, self.die[1], x1, self.die[3]))
        return sorted(spans)

    def supply_shapes(self):
        """{(net, layer): [rect]} of the special wires that are not vias."""
        if self._supply_shapes is None:
            self._supply_shapes = {}
            body = section(self.text, "SPECIALNETS", self.path)
            for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
                net = block.split()[0]
                for layer, width, x0, y0, x1, y1 in re.findall(
                        r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
                    width = int(width)
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if x0 == x1:
                        rect = (x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
                    elif y0 == y1:
                        rect = (min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
                    else:
                        raise Unreadable(f"a diagonal special wire of {net} in {self.path}")
                    self._supply_shapes.setdefault((net, layer), []).append(rect)
        return self._supply_shapes

    def components(self):
        body = section(self.text, "COMPONENTS", self.path)
        return re.findall(r"^\s*- (\S+) (\S+)", body, re.M)


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    turned = []
    for x, y in ((x1, y1), (x2, y2)):
        x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]
        turned.append((x + origin[0], y + origin[1]))
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return min(xs), min(ys), max(xs), max(ys)


# technology and views

def read_tech_lef(path):
    text = read_text(path)
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        layers[name] = kind.group(1) if kind else None
        order.append(name)
    if not layers:
        raise Unreadable(f"no layers in {path}")
    return float(grid.group(1)) if grid else None, layers, order


class Abstract:
    def __init__(self, path, units):
        self.path = path
        self.units = units
        self.macros = {}
        self.header = {}
        text = re.sub(r"#[^\n]*", "", read_text(path))
        self.tokens = text.replace(";", " ; ").split()
        self.index = 0
        self.parse()

    def next(self):
        if self.index >= len(self.tokens):
            raise Unreadable(f"{self.path} ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            value = float(word)
        except ValueError:
            raise Unreadable(f"{word} is not a number in {self.path}")
        scaled = value * self.units
        if abs(scaled - round(scaled)) > 1e-6:
            self.off_grid.append(word)
        return int(round(scaled))

    def parse(self):
        self.off_grid = []
        while self.index < len(self.tokens):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.header[word] = self.statement()
            elif word == "UNITS":
                while self.tokens[self.index] != "END":
                    self.header.setdefault("UNITS", []).append(self.statement())
                self.next()
                if self.next() != "UNITS":
                    raise Unreadable(f"UNITS does not end in {self.path}")
            elif word == "MACRO":
                name = self.next()
                self.macros[name] = self.macro(name)
            elif word == "END" and self.next() == "LIBRARY":
                if self.index != len(self.tokens):
                    raise Unreadable(f"text after END LIBRARY in {self.path}")
                return
            else:
                raise Unreadable(f"unparsed statement {word} in {self.path}")
        raise Unreadable(f"no END LIBRARY in {self.path}")

    def macro(self, name):
        macro = {"pins": {}, "obs": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise Unreadable(f"macro {name} does not end in {self.path}")
                return macro
            if word == "PIN":
                pin = self.next()
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                macro["obs"] = self.shapes("OBS")
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                macro[word] = self.statement()
            elif word == "ORIGIN":
                macro[word] = [self.number(value) for value in self.statement()]
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise Unreadable(f"SIZE {' '.join(words)} in {self.path}")
                macro[word] = (self.number(words[0]), self.number(words[2]))
            else:
                raise Unreadable(f"unparsed statement {word} in macro {name} of {self.path}")

    def pin(self, name):
        pin = {"shapes": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise Unreadable(f"pin {name} does not end in {self.path}")
                return pin
            if word == "PORT":
                pin["shapes"] += self.shapes("PORT")
            elif word in ("DIRECTION", "USE", "SHAPE"):
                pin[word] = " ".join(self.statement())
            else:
                raise Unreadable(f"unparsed statement {word} in pin {name} of {self.path}")

    def shapes(self, owner):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER" and len(words) == 1:
                layer = words[0]
            elif word == "RECT" and len(words) == 4 and layer:
                x0, y0, x1, y1 = (self.number(value) for value in words)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                raise Unreadable(f"unparsed statement {word} {' '.join(words)} in {owner} of {self.path}")


class Liberty:
    TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

    def __init__(self, path):
        self.path = path
        tokens = [token for token in self.TOKEN.findall(read_text(path))
                  if not token.startswith("/*") and token != "\\\n"]
        self.tokens = tokens
        self.index = 0
        groups = self.statements()
        if len(groups) != 1 or groups[0][0] != "library":
            raise Unreadable(f"{path} does not hold one library group")
        self.library = groups[0]

    def next(self):
        if self.index >= len(self.tokens):
            raise Unreadable(f"{self.path} ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def statements(self):
        """A list of (name, arguments or value, children or None)."""
        items = []
        while self.index < len(self.tokens) and self.tokens[self.index] != "}":
            name = self.next()
            word = self.next()
            if word == ":":
                value = self.next()
                if self.next() != ";":
                    raise Unreadable(f"attribute {name} is not closed in {self.path}")
                items.append((name, value.strip('"'), None))
            elif word == "(":
                arguments = []
                while True:
                    word = self.next()
                    if word == ")":
                        break
                    if word != ",":
                        arguments.append(word.strip('"'))
                if self.index < len(self.tokens) and self.tokens[self.index] == "{":
                    self.next()
                    children = self.statements()
                    if self.next() != "}":
                        raise Unreadable(f"group {name} is not closed in {self.path}")
                    items.append((name, arguments, children))
                else:
                    if self.index < len(self.tokens) and self.tokens[self.index] == ";":
                        self.next()
                    items.append((name, arguments, None))
            else:
                raise Unreadable(f"cannot read the statement {name} {word} in {self.path}")
        return items


def attribute(children, name):
    for item, value, nested in children:
        if item == name and nested is None:
            return value
    return None


def groups(children, name):
    return [(value, nested) for item, value, nested in children if item == name and nested is not None]


def liberty_pins(cell):
    pins = {}
    for item, value, nested in cell[2]:
        if item == "pin" and nested is not None:
            pins[value[0]] = nested
        elif item == "bus" and nested is not None:
            for names, pin in groups(nested, "pin"):
                pins.update({name: pin for name in names})
    return pins


def table_values(timing, kinds):
    values = []
    for kind in kinds:
        for _, table in groups(timing, kind):
            for item, arguments, nested in table:
                if item == "values":
                    for row in arguments:
                        values += [float(value) for value in row.replace("\\", "").split(",") if value.strip()]
    return values


def read_sdc_budgets(path):
    text = read_text(path)
    budgeted = set()
    held = set()
    for line in text.splitlines():
        match = re.match(r"\s*set_(input|output)_delay\b.*\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", line)
        if match:
            budgeted.update((match.group(2) or match.group(3)).split())
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", line)
        if match:
            held.update((match.group(1) or match.group(2)).split())
    if not budgeted:
        raise Unreadable(f"no port budget in {path}")
    return budgeted, held


def read_clock_periods(path, included=False):
    """{clock: period} of the constraints, with the files that they source from their own folder."""
    periods = {}
    for line in read_text(path).splitlines():
        source = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
        if source:
            periods.update(read_clock_periods(os.path.join(os.path.dirname(path), source.group(1)), True))
        elif re.match(r"\s*create_clock\b", line):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)(?=\s)", line)
            if not name or not period:
                raise Unreadable(f"cannot read the clock's name and period in '{line.strip()}' ({path})")
            periods[name.group(1)] = float(period.group(1))
    if not periods and not included:
        raise Unreadable(f"no create_clock in {path}")
    return periods


def labelled(label, text):
    return f"{label} {text}" if label else text


class Netlist:
    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")

    def __init__(self, path):
        self.path = path
        text = read_text(path)
        module = re.search(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not module:
            raise Unreadable(f"no module in {path}")
        self.top = module.group(1)
        body = module.group(3)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.replace(",", " ").split():
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.port_groups = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M)
        declarations = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri")
        self.instances = [(master, name.strip(), dict(self.CONNECTION.findall(pins)))
                          for master, name, pins in self.INSTANCE.findall(body) if master not in declarations]
        if not self.instances:
            raise Unreadable(f"no instance in {path}")

    def wrapper(self, path):
        """A module that holds the top alone, as one instance of its own name, with the same ports."""
        names = [name for _, _, group in self.port_groups for name in group.replace(",", " ").split()]
        lines = [f"module {self.top}_wrapper ({', '.join(names)});"]
        for direction, width, group in self.port_groups:
            for name in group.replace(",", " ").split():
                lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
        lines.append(f"  {self.top} u_model ({', '.join(f'.{name}({name})' for name in names)});")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def constant_outputs(self):
        """Output ports driven by a tie cell, directly or through buffers."""
        drivers = {}
        for master, name, pins in self.instances:
            for pin, net in pins.items():
                if re.match(r"TIE(LO|HI)", master) or (pin == "Y" and re.match(r"(BUF|HB|INV)", master)):
                    drivers[net.strip()] = (master, pins)
        constants = set()
        for port, direction in self.ports.items():
            net = port
            for _ in range(64):
                if net not in drivers:
                    break
                master, pins = drivers[net]
                if master.startswith("TIE"):
                    constants.add(port)
                    break
                net = pins.get("A", "").strip()
        return constants


# parts

class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        self.views = arguments.views
        self.top = arguments.top
        self._design = None
        self._abstract = None
        self.lock = threading.Lock()

    def view(self, suffix):
        return os.path.join(self.views, self.top + suffix)

    def grades(self):
        """(label, view name, constraints) of each grade. The grade whose views take the top's name has
        no label, so its problem lines name no grade."""
        found = []
        for name, constraints in self.arguments.grade:
            if name == self.top:
                label = ""
            elif name.startswith(self.top + "_"):
                label = name[len(self.top) + 1:]
            else:
                label = name
            found.append((label, name, constraints))
        return found

    def design(self):
        with self.lock:
            if self._design is None:
                self._design = Design(self.arguments.def_file)
                self._design.pins()
            return self._design

    def abstract(self):
        with self.lock:
            if self._abstract is None:
                abstract = Abstract(self.view(".lef"), self._design.units)
                if self.top not in abstract.macros:
                    raise Unreadable(f"no macro {self.top} in {abstract.path}")
                self._abstract = abstract
            return self._abstract

    def openroad(self, part, files, netlist=False, settings=None):
        environment = dict(os.environ, VIEWS_READ=part, VIEWS_TOP=self.top, VIEWS_FILE=" ".join(files))
        if netlist:
            environment["VIEWS_NETLIST"] = self.view(".v")
        environment.update(settings or {})
        command = shlex.split(self.arguments.openroad) + [os.path.join(HERE, "read_views.tcl")]
        try:
            result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=self.arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"the {part} read did not end within {self.arguments.timeout} s")
        lines = result.stdout.splitlines()
        log = os.path.join(self.arguments.work, f"read_{part}_{os.path.basename(files[0])}.log")
        os.makedirs(self.arguments.work, exist_ok=True)
        with open(log, "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0 or "views-read: done" not in lines or "views-read: begin" not in lines:
            tail = [line for line in lines if "Error" in line or "ERROR" in line][-1:] or lines[-1:]
            raise Unreadable(f"the {part} read failed ({' '.join(tail)}; see {log})")
        after = lines[lines.index("views-read: begin") + 1:lines.index("views-read: done")]
        messages = [line for line in after if line.startswith(("[WARNING", "[ERROR", "Warning", "Error"))]
        results = [line[len("views-read: "):] for line in after if line.startswith("views-read: ")]
        return messages, results

    def part_lef(self):
        problems = []
        design = self.design()
        abstract = self.abstract()
        macro = abstract.macros[self.top]
        die = design.die
        grid, layers, order = read_tech_lef(self.arguments.tech_lef)

        # size and grid
        size = (die[2] - die[0], die[3] - die[1])
        if macro.get("SIZE") != size:
            problems.append(f"size {macro.get('SIZE')} against the die {size} (dbu)")
        if macro.get("CLASS") != ["BLOCK"]:
            problems.append(f"class {macro.get('CLASS')} is not BLOCK")
        if macro.get("ORIGIN", [0, 0]) != [0, 0]:
            problems.append(f"origin {macro.get('ORIGIN')}")
        if grid:
            step = round(grid * design.units)
            for layer, rect in [shape for pin in macro["pins"].values() for shape in pin["shapes"]] + macro["obs"]:
                if any(value % step for value in rect):
                    problems.append(f"{layer} rectangle {rect} is off the manufacturing grid")
                    break
        if abstract.off_grid:
            problems.append(f"{len(abstract.off_grid)} numbers finer than the database unit, "
                            f"{abstract.off_grid[0]} first")
        for layer in {shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]} | \
                {shape[0] for shape in macro["obs"]}:
            if layers.get(layer) != "ROUTING":
                problems.append(f"layer {layer} is not a routing layer of the technology LEF")

        # pins against the design and the documents
        ports = design.pins()
        expected = expected_ports(self.arguments.interface)
        edge_layers = expected_layers(self.arguments.pin_plan)
        signal_ports = {name for name, (_, use, _) in ports.items() if use not in ("POWER", "GROUND")}
        supply_ports = set(ports) - signal_ports
        for name in sorted(set(expected) - signal_ports):
            problems.append(f"port {name} of the interface is not in the design")
        for name in sorted(signal_ports - set(expected)):
            problems.append(f"port {name} of the design is not in the interface")
        for name in sorted(set(ports) - set(macro["pins"])):
            problems.append(f"no pin for port {name}")
        for name in sorted(set(macro["pins"]) - set(ports)):
            problems.append(f"pin {name} is no port of the design")
        channels = design.channels()
        if not channels:
            problems.append(f"the design has no full-height {CHANNEL_LAYER} obstruction to take the channels from")
        for name in sorted(signal_ports & set(macro["pins"])):
            pin = macro["pins"][name]
            direction, use, shapes = ports[name]
            if pin.get("DIRECTION") != direction:
                problems.append(f"pin {name} is {pin.get('DIRECTION')}, the port {direction}")
            if sorted(pin["shapes"]) != sorted(shapes):
                problems.append(f"pin {name} shapes {pin['shapes']} differ from the layout's {shapes}")
            for layer, rect in pin["shapes"]:
                edge = edge_of(rect, die)
                if name in expected and edge != expected[name]:
                    problems.append(f"pin {name} on {edge or 'no single'} edge, specified {expected[name]}")
                if edge and layer not in edge_layers[edge]:
                    problems.append(f"pin {name} on {layer}, the {edge} edge takes "
                                    f"{' and '.join(sorted(edge_layers[edge]))}")
                if layer == CHANNEL_LAYER and any(overlap_area(rect, [channel]) for channel in channels):
                    problems.append(f"pin {name} on {layer} stands in a reserved channel")
        for name in sorted(supply_ports & set(macro["pins"])):
            pin = macro["pins"][name]
            direction, use, shapes = ports[name]
            if pin.get("USE") != use:
                problems.append(f"supply pin {name} has use {pin.get('USE')}, the port {use}")
            layers_of_port = {layer for layer, _ in shapes}
            straps = sorted({rect for layer in layers_of_port
                             for rect in design.supply_shapes().get((name, layer), [])})
            if {layer for layer, _ in pin["shapes"]} != layers_of_port:
                problems.append(f"supply pin {name} on {sorted({layer for layer, _ in pin['shapes']})}, "
                                f"the port on {sorted(layers_of_port)}")
            if sorted({rect for _, rect in pin["shapes"]}) != straps:
                problems.append(f"supply pin {name} has {len(pin['shapes'])} shapes, the layout "
                                f"{len(straps)} straps on {' and '.join(sorted(layers_of_port))}")
        if not supply_ports:
            problems.append("the design has no supply port")

        # obstructions, every layer up to the channel layer closed but for the pins and the channels
        obstructions = {}
        for layer, rect in macro["obs"]:
            obstructions.setdefault(layer, []).append(rect)
        pins_by_layer = {}
        for name in signal_ports & set(macro["pins"]):
            for layer, rect in macro["pins"][name]["shapes"]:
                pins_by_layer.setdefault(layer, []).append(rect)
        routing = [layer for layer in order if layers[layer] == "ROUTING"]
        if CHANNEL_LAYER not in routing:
            raise Unreadable(f"{CHANNEL_LAYER} is no routing layer of {self.arguments.tech_lef}")
        for layer in routing[:routing.index(CHANNEL_LAYER) + 1]:
            covers = obstructions.get(layer, [])
            pins = pins_by_layer.get(layer, [])
            kept = pins + (channels if layer == CHANNEL_LAYER else [])
            gap = uncovered_area(die, covers + kept)
            if gap:
                problems.append(f"{layer} is open over {gap / design.units ** 2:.3f} um2 outside the pins"
                                + (" and channels" if layer == CHANNEL_LAYER else ""))
            over_pins = sum(overlap_area(rect, covers) for rect in pins)
            if over_pins:
                problems.append(f"{layer} obstructions cover {over_pins / design.units ** 2:.4f} um2 of pins")
            if layer == CHANNEL_LAYER:
                blocked = [channel for channel in channels if overlap_area(channel, covers)]
                for channel in blocked[:3]:
                    problems.append(f"{layer} obstructed in the channel {channel[0] / design.units:.3f} to "
                                    f"{channel[2] / design.units:.3f} um")
                if len(blocked) > 3:
                    problems.append(f"{len(blocked)} of {len(channels)} channels obstructed")
        for layer in routing[routing.index(CHANNEL_LAYER) + 1:]:
            covers = obstructions.get(layer, []) + [rect for name in supply_ports & set(macro["pins"])
                                                    for shape_layer, rect in macro["pins"][name]["shapes"]
                                                    if shape_layer == layer]
            for (net, shape_layer), rects in design.supply_shapes().items():
                if shape_layer != layer:
                    continue
                open_area = sum(uncovered_area(rect, covers) for rect in rects)
                if open_area:
                    problems.append(f"{net} grid on {layer} is open over {open_area / design.units ** 2:.3f} um2")

        # read by OpenROAD
        messages, results = self.openroad("lef", [abstract.path])
        problems += [f"reading: {message}" for message in messages[:5]]
        count = [line for line in results if line.startswith("macro ")]
        if not count or f"pins {len(macro['pins'])} " not in count[0] + " ":
            problems.append(f"the reader sees {count[0] if count else 'no macro'}, the parse {len(macro['pins'])} pins")
        notes = [f"{len(macro['pins'])} pins, {len(channels)} {CHANNEL_LAYER} channels"]
        return problems, notes

    def part_pins(self):
        problems = []
        macro = self.abstract().macros[self.top]
        die = self.design().die
        units = self.design().units
        rows = []
        for number, line in enumerate(read_text(self.view(".pins")).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in EDGES:
                raise Unreadable(f"line {number} of {self.view('.pins')} is not 'pin edge layer position'")
            rows.append((words[0], words[1], words[2], round(float(words[3]) * units)))
        listed = [row[0] for row in rows]
        signal = {name for name, pin in macro["pins"].items() if pin.get("USE") not in ("POWER", "GROUND")}
        for name in sorted(signal - set(listed)):
            problems.append(f"pin {name} is not listed")
        for name in sorted({name for name in listed if listed.count(name) > 1}):
            problems.append(f"pin {name} is listed {listed.count(name)} times")
        for name, edge, layer, position in rows:
            if name not in signal:
                problems.append(f"{name} is no signal pin of the abstract")
                continue
            pin_layer, rect = macro["pins"][name]["shapes"][0]
            centre = (rect[0] + rect[2]) // 2 if edge in ("north", "south") else (rect[1] + rect[3]) // 2
            origin = die[0] if edge in ("north", "south") else die[1]
            if (edge, layer) != (edge_of(rect, die), pin_layer) or abs(centre - origin - position) > 1:
                problems.append(f"{name} listed as {edge} {layer} {position / units:.3f}, the abstract has "
                                f"{edge_of(rect, die)} {pin_layer} {(centre - origin) / units:.3f}")
        seen = []
        for index, (name, edge, layer, position) in enumerate(rows):
            if seen and seen[-1] != edge and edge in seen:
                problems.append(f"the {edge} pins are not listed together ({name})")
            if not seen or seen[-1] != edge:
                seen.append(edge)
            elif position <= rows[index - 1][3]:
                problems.append(f"{name} at {position / units:.3f} um follows {rows[index - 1][0]} at "
                                f"{rows[index - 1][3] / units:.3f} um on the {edge} edge")
        return problems, [f"{len(rows)} pins on {len(seen)} edges"]

    def part_liberty(self):
        problems = []
        notes = []
        with ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            grades = [pool.submit(self.liberty_grade, label, name) for label, name, _ in self.grades()]
        for grade in grades:
            found, noted = grade.result()
            problems += found
            notes += noted
        return problems, notes

    def liberty_grade(self, label, name):
        problems = []
        notes = []
        ports = {port: direction for port, (direction, use, _) in self.design().pins().items()
                 if use not in ("POWER", "GROUND")}
        budgeted, held = set(), set()
        try:
            budgeted, held = read_sdc_budgets(os.path.join(self.views, f"{name}.{self.arguments.timing_mode}.sdc"))
        except Unreadable as error:
            problems.append(labelled(label, f"budgets: {error}"))
        for port in sorted(budgeted - set(ports)):
            problems.append(labelled(label, f"budgeted port {port} is no port of the design"))
        constants = None
        levels = {}
        paths = []
        for corner in CORNER_ORDER:
            path = os.path.join(self.views, f"{name}_{corner}.lib")
            tag = labelled(label, corner)
            try:
                liberty = Liberty(path)
            except Unreadable as error:
                problems.append(f"{tag}: {error}")
                continue
            paths.append(path)
            library = liberty.library
            if library[1] != [f"{name}_{corner}"]:
                problems.append(f"{os.path.basename(path)}: library {library[1]}")
            cells = groups(library[2], "cell")
            cell = [(cell_name, children) for cell_name, children in cells if cell_name == [self.top]]
            if len(cells) != 1 or not cell:
                problems.append(f"{os.path.basename(path)}: cells {[cell_name for cell_name, _ in cells]}, "
                                f"not {self.top} alone")
                continue
            pins = liberty_pins(("cell", cell[0][0], cell[0][1]))
            for port in sorted(set(ports) - set(pins)):
                problems.append(f"{tag}: no pin {port}")
            for port in sorted(set(pins) - set(ports)):
                problems.append(f"{tag}: pin {port} is no port")
            for port in sorted(set(pins) & set(ports)):
                if (attribute(pins[port], "direction") or "").upper() != ports[port]:
                    problems.append(f"{tag}: pin {port} is {attribute(pins[port], 'direction')}, "
                                    f"the port {ports[port].lower()}")
            related = set()
            for pin in pins.values():
                for _, timing in groups(pin, "timing"):
                    related.update((attribute(timing, "related_pin") or "").split())
            missing = []
            for port in sorted(budgeted & set(pins)):
                timed = bool(groups(pins[port], "timing")) or port in related
                if not timed:
                    missing.append(port)
            if missing:
                if constants is None:
                    constants = Netlist(self.view(".v")).constant_outputs()
                exempt = [port for port in missing if port in held or port in constants]
                for port in missing:
                    if port not in exempt:
                        problems.append(f"{tag}: budgeted port {port} has no arc or constraint")
                if corner == CORNER_ORDER[0] and exempt and label:
                    notes.append(f"{label} {len(exempt)} ports without arcs, as constants")
                elif corner == CORNER_ORDER[0] and exempt:
                    notes.append("without arcs, as constants: " + ", ".join(
                        f"{port} ({'case analysis' if port in held else 'tied'})" for port in exempt))
            delays = []
            for pin in pins.values():
                for _, timing in groups(pin, "timing"):
                    if attribute(timing, "timing_type") in ("rising_edge", "falling_edge"):
                        delays += table_values(timing, ("cell_rise", "cell_fall"))
            voltage = attribute(library[2], "nom_voltage")
            if not delays or voltage is None:
                problems.append(f"{tag}: no clock-to-output table or no nominal voltage")
                continue
            levels[corner] = (float(voltage), sum(delays) / len(delays))
        if len(levels) == len(CORNER_ORDER):
            voltages = [levels[corner][0] for corner in CORNER_ORDER]
            delays = [levels[corner][1] for corner in CORNER_ORDER]
            if not voltages[0] < voltages[1] < voltages[2]:
                problems.append(labelled(label, f"nominal voltages {voltages} do not rise from SS to TT to FF"))
            if not delays[0] > delays[1] > delays[2]:
                problems.append(labelled(label, "mean clock-to-output " + ", ".join(f"{value:.1f}" for value in delays)
                                         + " does not fall from SS to TT to FF"))
            notes.append(labelled(label, "mean clock-to-output " + ", ".join(
                f"{corner.upper()} {levels[corner][1]:.1f}" for corner in CORNER_ORDER)))

        # read by OpenROAD, each grade's models in a session of their own
        if not paths:
            return problems, notes
        try:
            messages, results = self.openroad("liberty", paths)
        except Unreadable as error:
            problems.append(labelled(label, f"reading: {error}"))
            return problems, notes
        problems += [labelled(label, f"reading: {message}") for message in messages[:5]]
        read = [line for line in results if line.startswith("library ")]
        if len(read) != len(paths):
            problems.append(labelled(label, f"the reader found {len(read)} of {len(paths)} models"))
        return problems, notes

    def part_spef(self):
        problems = []
        path = self.view(".spef")
        header = read_text(path)[:4000]
        if not re.search(r'^\*DESIGN "%s"' % re.escape(self.top), header, re.M):
            problems.append(f"the SPEF is not of design {self.top}")
        models = len(re.findall(r"^DensityModel \d+", read_text(self.arguments.rules), re.M))
        spefs = [name for name in os.listdir(self.views) if name.endswith(".spef")]
        if models != len(spefs):
            problems.append(f"the extraction rules define {models} models, the views hold {len(spefs)} SPEF files")
        messages, results = self.openroad("spef", [path], netlist=True)
        problems += [f"reading: {message}" for message in messages[:5]]
        loaded = [line for line in results if line.startswith(("unannotated net", "unannotated driver "))]
        problems += loaded[:5]
        if len(loaded) > 5:
            problems.append(f"{len(loaded)} loaded nets without parasitics")
        summary = [line for line in results if line.startswith("unannotated drivers")]
        if not summary:
            problems.append("no annotation count")
        return problems, [f"{models} extraction model", *summary]

    def part_sdc(self):
        problems = []
        notes = []
        paths = sorted(name for name in os.listdir(self.views)
                       if name.startswith(self.top + ".") and name.endswith(".sdc"))
        views = {name[len(self.top) + 1:-len(".sdc")]: os.path.join(self.views, name) for name in paths}
        for mode in self.arguments.modes:
            if mode not in views:
                problems.append(f"no SDC of mode {mode}")

        # each grade's functional view, which for the grade of the top's name is that of its mode
        mode = self.arguments.timing_mode
        periods = {}
        for label, name, constraints in self.grades():
            key = labelled(label, mode)
            path = os.path.join(self.views, f"{name}.{mode}.sdc")
            try:
                periods[key] = (read_clock_periods(constraints), constraints)
            except Unreadable as error:
                problems.append(f"{key}: {error}")
            if key in views:
                continue
            if os.path.isfile(path):
                views[key] = path
            elif label:
                problems.append(f"{key}: no SDC view {os.path.basename(path)}")

        with ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            reads = {key: pool.submit(self.openroad, "sdc", [path], True) for key, path in views.items()}
        for key, read in reads.items():
            try:
                messages, results = read.result()
            except Unreadable as error:
                problems.append(f"{key}: {error}")
                continue
            if not [line for line in results if re.match(r"clocks [1-9]", line)]:
                problems.append(f"{key}: no clock after reading")
            problems += [f"{key}: {message}" for message in messages[:5]]
            if len(messages) > 5:
                problems.append(f"{key}: {len(messages)} messages")
            notes.append(f"{key} read without a message" if not messages else f"{key} {len(messages)} messages")

            # the grade's clock periods as its constraints set them
            if key not in periods:
                continue
            expected, constraints = periods[key]
            try:
                found = read_clock_periods(views[key])
            except Unreadable as error:
                problems.append(f"{key}: {error}")
                continue
            for clock, period in sorted(expected.items()):
                if clock not in found:
                    problems.append(f"{key}: no clock {clock}, which {constraints} sets at "
                                    f"{period * TIME_UNIT_NS:.3f} ns")
                elif abs(found[clock] - period) > 1e-6 * period:
                    problems.append(f"{key}: {clock} period {found[clock] * TIME_UNIT_NS:.3f} ns, not the "
                                    f"{period * TIME_UNIT_NS:.3f} ns of {constraints}")
            if "clk" in found:
                notes.append(f"{key} clk {found['clk'] * TIME_UNIT_NS:.3f} ns")
        return problems, notes

    def part_netlists(self):
        problems = []
        physical_cells = set()
        for line in read_text(self.arguments.physical_cells).splitlines():
            if re.match(r"^[A-Za-z]\S+$", line):
                physical_cells.add(line)
        components = self.design().components()
        physical_count = sum(1 for _, master in components if master in physical_cells)
        ports = {name for name, (_, use, _) in self.design().pins().items() if use not in ("POWER", "GROUND")}
        logical = Netlist(self.view(".v"))
        full = Netlist(self.view(".physical.v"))
        for netlist in (logical, full):
            if netlist.top != self.top:
                problems.append(f"{os.path.basename(netlist.path)}: module {netlist.top}")
        kept = [name for master, name, _ in logical.instances if master in physical_cells]
        if kept:
            problems.append(f"{os.path.basename(logical.path)} holds {len(kept)} physical cells, {kept[0]} first")
        if len(logical.instances) != len(components) - physical_count:
            problems.append(f"{os.path.basename(logical.path)} has {len(logical.instances)} instances, the layout "
                            f"{len(components) - physical_count} without physical cells")
        if len(full.instances) != len(components):
            problems.append(f"{os.path.basename(full.path)} has {len(full.instances)} instances, the layout "
                            f"{len(components)}")
        if set(logical.ports) != ports:
            problems.append(f"{os.path.basename(logical.path)} ports differ from the layout's in "
                            f"{len(set(logical.ports) ^ ports)} bits")
        supplies = set(full.ports) - ports
        if not supplies:
            problems.append(f"{os.path.basename(full.path)} has no supply port")
        return problems, [f"{len(logical.instances)} instances, {physical_count} physical cells more"]

    def part_gds(self):
        try:
            import klayout.db as db
        except ImportError:
            raise Unreadable("the klayout Python module is not installed")
        path = self.view(".gds")
        if not os.path.isfile(path):
            raise Unreadable(f"cannot read {path}")
        layout = db.Layout()
        layout.read(path)
        problems = []
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [self.top]:
            problems.append(f"top cells {tops}, not {self.top}")
            return problems, []
        box = layout.top_cell().bbox()
        scale = layout.dbu * self.design().units
        found = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
        if found != self.design().die:
            problems.append(f"extent {found} against the die {self.design().die} (dbu of the layout)")
        return problems, [f"{layout.cells()} cells"]

    def part_shift(self):
        ports = sorted((name for name in self.design().pins() if SCAN_PORT.fullmatch(name)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not ports:
            raise Unreadable(f"no scan port in {self.arguments.def_file}")
        corners = {entry[0]: entry[1:] for entry in self.arguments.liberty or []}
        if not corners or not all(corners.values()):
            raise Unreadable("no Liberty files given for the shift models (--liberty CORNER FILES)")
        os.makedirs(self.arguments.work, exist_ok=True)
        wrapper = os.path.join(self.arguments.work, f"{self.top}_wrapper.v")
        Netlist(self.view(".v")).wrapper(wrapper)

        # the block flat and the model in its wrapper, each corner with the constraints of its model
        sessions = {}
        with ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            for corner, liberty in corners.items():
                model = self.view(f"_shift_{corner}.lib")
                settings = {"FLOW_LIBERTY": " ".join(liberty), "VIEWS_SDC": self.view(f"_shift_{corner}.sdc"),
                            "VIEWS_PORTS": " ".join(ports), "VIEWS_SPEF": self.view(".spef"),
                            "VIEWS_LEF": self.view(".lef"), "VIEWS_WRAPPER": wrapper}
                for design, files in (("flat", [settings["VIEWS_SDC"]]), ("model", [model])):
                    sessions[corner, design] = pool.submit(self.openroad, design, files, design == "flat", settings)

        problems = []
        notes = []
        bounded = set()
        for corner in corners:
            path = self.view(f"_shift_{corner}.lib")
            name = os.path.basename(path)
            times = {}
            for design in ("flat", "model"):
                try:
                    messages, results = sessions[corner, design].result()
                except Unreadable as error:
                    problems.append(f"{corner} {design}: {error}")
                    continue
                problems += [f"{corner} {design}: {message}" for message in messages[:5]]
                times[design] = read_port_times(results, ports, f"{corner} {design}", problems)
            if len(times) != 2:
                continue
            flat, model = times["flat"], times["model"]

            # every scan port has an arc of the model to each clock that the flat timing finds for it
            liberty = Liberty(path)
            if liberty.library[1] != [f"{self.top}_shift_{corner}"]:
                problems.append(f"{name}: library {liberty.library[1]}")
            cells = groups(liberty.library[2], "cell")
            if [cell for cell, _ in cells] != [[self.top]]:
                problems.append(f"{name}: cells {[cell for cell, _ in cells]}, not {self.top} alone")
                continue
            pins = liberty_pins(("cell", cells[0][0], cells[0][1]))
            for port in ports:
                if port not in pins:
                    problems.append(f"{corner}: no pin {port}")
                    continue
                timings = [timing for _, timing in groups(pins[port], "timing")]
                if not timings:
                    problems.append(f"{corner}: {port} has no arc")
                    continue
                for check, clock in sorted({(check, clock) for check, clock in flat["times"].get(port, {})}):
                    kinds = ("rising_edge", "falling_edge") if port.startswith("scan_out") else \
                        (f"{check}_rising", f"{check}_falling")
                    source = flat["clocks"].get(clock)
                    if not any(attribute(timing, "related_pin") == source and attribute(timing, "timing_type") in kinds
                               for timing in timings):
                        problems.append(f"{corner}: {port} has no {check} arc to {source}")

            # times at the ports, the same in both within the tolerance
            worst = (0.0, None)
            for port in ports:
                if not flat["times"].get(port):
                    problems.append(f"{corner}: {port} is not timed in the flat block")
                for key in sorted(set(flat["times"].get(port, {})) | set(model["times"].get(port, {}))):
                    check, clock = key
                    if key not in model["times"].get(port, {}):
                        problems.append(f"{corner}: {port} {check} to {clock} has no time from the model")
                        continue
                    if key not in flat["times"].get(port, {}):
                        problems.append(f"{corner}: {port} {check} to {clock} has no time from the flat block")
                        continue
                    difference = model["times"][port][key] - flat["times"][port][key]
                    if abs(difference) >= abs(worst[0]):
                        worst = (difference, f"{port} {check}")
                    if abs(difference) > SHIFT_TOLERANCE:
                        problems.append(f"{corner}: {port} {check} to {clock} differs by {difference:+.3f} ps "
                                        f"(flat {flat['times'][port][key]:.3f}, model {model['times'][port][key]:.3f})")
                if flat["bounded"].get(port) != model["bounded"].get(port):
                    problems.append(f"{corner}: {port} has bounded paths {flat['bounded'].get(port)} flat and "
                                    f"{model['bounded'].get(port)} in the model")
            compared = sum(len(found) for found in flat["times"].values())
            notes.append(f"{corner.upper()} {compared} times, worst {worst[0]:+.3f} ps ({worst[1]})")
            bounded.update(f"{port} {check}" for port, checks in flat["bounded"].items() for check in checks)
        if bounded:
            notes.append("not compared, under a path delay bound: " + ", ".join(sorted(bounded)))
        return problems, [f"{len(ports)} scan ports, tolerance {SHIFT_TOLERANCE:.1f} ps", *notes]


def read_port_times(results, ports, label, problems):
    """The clocks, the times of each port by check and clock, and the ports with bounded paths."""
    found = {"clocks": {}, "times": {}, "bounded": {}}
    for line in results:
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            found["clocks"][words[1]] = words[2]
        elif len(words) == 5 and words[0] == "time" and words[1] in ports and words[2] in ("setup", "hold"):
            try:
                found["times"].setdefault(words[1], {})[words[2], words[3]] = float(words[4])
            except ValueError:
                problems.append(f"{label}: unparsed line '{line}'")
        elif len(words) == 4 and words[0] == "bounded" and words[1] in ports and words[3].isdigit():
            found["bounded"].setdefault(words[1], []).append(words[2])
        elif len(words) == 2 and words[0] == "missing":
            problems.append(f"{label}: no port {words[1]}")
        else:
            problems.append(f"{label}: unparsed line '{line}'")
    if not found["clocks"]:
        problems.append(f"{label}: no clock")
    for port, checks in found["times"].items():
        for check, clock in checks:
            if clock not in found["clocks"]:
                problems.append(f"{label}: {port} timed to an unknown clock {clock}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Read the hand-off views back and compare them with the routed design.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--interface", required=True, help="document with the ports table")
    parser.add_argument("--pin-plan", required=True, help="document with the pins table of edges and layers")
    parser.add_argument("--physical-cells", required=True)
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--timing-mode", default="func", help="the mode of the timing models")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("NAME", "CONSTRAINTS"),
                        help="a speed grade: the name of its functional views and models, and its constraints")
    parser.add_argument("--openroad", default="openroad -exit -no_init -threads 1")
    parser.add_argument("--liberty", nargs="+", action="append", metavar=("CORNER", "FILE"),
                        help="a corner of the shift models and its cell and memory Liberty files")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", default=None)
    parser.add_argument("--only", nargs="+", choices=PARTS, default=list(PARTS))
    arguments = parser.parse_args()
    arguments.work = arguments.work or os.path.join(arguments.views, "check")
    check = Check(arguments)

    def run(part):
        try:
            return getattr(check, "part_" + part)()
        except Unreadable as error:
            return [f"cannot check: {error}"], []
        except Exception as error:
            return [f"cannot check: {type(error).__name__}: {error}"], []

    # the parts that start a reader run side by side
    try:
        check.design()
    except Unreadable as error:
        print(f"FAIL check: {error}")
        print(f"0 passed, {len(arguments.only)} failed")
        return 1
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = {part: pool.submit(run, part) for part in arguments.only}
    passed = failed = 0
    for part in arguments.only:
        problems, notes = outcomes[part].result()
        if problems:
            failed += 1
            print(f"FAIL {part}: {problems[0]}")
            for problem in problems[1:12]:
                print(f"  {problem}")
            if len(problems) > 12:
                print(f"  and {len(problems) - 12} more")
        else:
            passed += 1
            print(f"PASS {part}" + (f": {'; '.join(notes)}" if notes else ""))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
