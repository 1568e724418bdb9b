import re
from dataclasses import dataclass

# routing layers of the kit's technology LEF: direction, default width and pitch in nm
LAYERS = {
    "M1": ("V", 18, 36),
    "M2": ("H", 18, 36),
    "M3": ("V", 18, 36),
    "M4": ("H", 24, 48),
    "M5": ("V", 24, 48),
    "M6": ("H", 32, 64),
    "M7": ("V", 32, 64),
    "M8": ("H", 40, 80),
    "M9": ("V", 40, 80),
}

# track grid as the platform lays it: offset and period in nm, and the track positions within a period
# every wire is put on these tracks, because crossings placed off their tracks moved the extracted
# capacitance by more than 10% in trials
TRACKS = {
    "M1": (9, 36, [0]),
    "M2": (0, 270, [0, 45, 81, 117, 153, 189, 225]),
    "M3": (9, 36, [0]),
    "M4": (12, 48, [0]),
    "M5": (12, 48, [0]),
    "M6": (16, 64, [0]),
    "M7": (16, 64, [0]),
    "M8": (116, 80, [0]),
    "M9": (116, 80, [0]),
}

VIAS = {"V1": "VIA12", "V2": "VIA23", "V3": "VIA34", "V4": "VIA45",
        "V5": "VIA56", "V6": "VIA67", "V7": "VIA78", "V8": "VIA89"}

BUNDLE_WIRES = 7
PHASES = 4
NEIGHBOUR_TRACKS = 2
CROSSING_TRACKS = 2
VIA_ARM_UM = 2.0


@dataclass
class Probe:
    net: str
    kind: str
    layer: str
    length_um: float
    phase: int = 0


def tracks(layer, low, high):
    """Track positions of a layer from low to high, across its direction."""
    offset, period, positions = TRACKS[layer]
    found = []
    start = (low - offset) // period - 1
    while True:
        base = offset + start * period
        for position in positions:
            if low <= base + position <= high:
                found.append(base + position)
        if base > high:
            return sorted(found)
        start += 1


def layer_below(layer):
    return f"M{int(layer[1:]) - 1}" if layer != "M1" else None


def layer_above(layer):
    return f"M{int(layer[1:]) + 1}" if layer != "M9" else None


class Layout:
    def __init__(self):
        self.pins = []
        self.nets = []
        self.probes = []
        self.cursor_y = 2000
        self.width = 2000

    def _pin(self, name, net, layer, x, y):
        half = LAYERS[layer][1] // 2
        self.pins.append(
            f"- {name} + NET {net} + DIRECTION INPUT + USE SIGNAL + LAYER {layer} "
            f"( {-half} {-half} ) ( {half} {half} ) + PLACED ( {x} {y} ) N ;")

    def _wire(self, net, layer, start, end, pins=True):
        (x0, y0), (x1, y1) = start, end
        if pins:
            self._pin(f"{net}_a", net, layer, x0, y0)
            self._pin(f"{net}_b", net, layer, x1, y1)
            connections = f"( PIN {net}_a ) ( PIN {net}_b ) "
        else:
            connections = ""
        self.nets.append(f"- {net} {connections}+ ROUTED {layer} ( {x0} {y0} ) ( {x1} {y1} ) + USE SIGNAL ;")

    def add_bundle(self, layer, length_um, phase=0):
        """Parallel wires on every second track, crossed by wires on every second track of the layers next to it.

        Each phase moves the bundle by one track of its own layer and by one track of the crossing layers."""
        direction = LAYERS[layer][0]
        length = round(length_um * 1000)
        margin = 1000
        origin_x, origin_y = 2000, self.cursor_y
        tag = f"{layer}_{round(length_um * 1000)}_{phase}"

        def place(along, across):
            return (along, across) if direction == "H" else (across, along)

        crossing_pitch = LAYERS[layer_below(layer) or layer_above(layer)][2]
        along_start = (origin_x if direction == "H" else origin_y) + phase * crossing_pitch
        across_start = (origin_y if direction == "H" else origin_x) + phase * LAYERS[layer][2]
        across = tracks(layer, across_start + margin, across_start + 100000)[::NEIGHBOUR_TRACKS][:BUNDLE_WIRES]
        along_end = along_start + length
        for index, position in enumerate(across):
            net = f"w_{tag}_{index}"
            self._wire(net, layer, place(along_start, position), place(along_end, position), pins=True)
            if index == BUNDLE_WIRES // 2:
                self.probes.append(Probe(net, "wire", layer, length_um, phase))

        across_low = across[0] - margin
        across_high = across[-1] + margin
        for neighbour in (layer_below(layer), layer_above(layer)):
            if neighbour is None:
                continue
            crossings = tracks(neighbour, along_start, along_end)[::CROSSING_TRACKS]
            for count, position in enumerate(crossings):
                self._wire(f"x_{tag}_{neighbour}_{count}", neighbour,
                           place(position, across_low), place(position, across_high), pins=False)

        top = across_high if direction == "H" else along_end
        self.cursor_y = top + 10000
        right = (along_end if direction == "H" else across_high) + 2000
        self.width = max(self.width, right)

    def add_via(self, cut):
        """A short arm on each metal with one via between them."""
        lower = f"M{int(cut[1:])}"
        upper = f"M{int(cut[1:]) + 1}"
        arm = round(VIA_ARM_UM * 1000)
        x, y = 2000 + arm, self.cursor_y + arm
        start = (x, y - arm) if LAYERS[lower][0] == "V" else (x - arm, y)
        end = (x, y + arm) if LAYERS[upper][0] == "V" else (x + arm, y)
        net = f"v_{cut}"
        self._pin(f"{net}_a", net, lower, *start)
        self._pin(f"{net}_b", net, upper, *end)
        first = f"{lower} ( {start[0]} {start[1]} ) ( {x} {y} ) {VIAS[cut]}"
        second = f"NEW {upper} ( {x} {y} ) ( {end[0]} {end[1]} )"
        self.nets.append(f"- {net} ( PIN {net}_a ) ( PIN {net}_b ) + ROUTED {first}\n    {second} + USE SIGNAL ;")
        self.probes.append(Probe(net, "via", cut, 0.0))
        self.cursor_y += 2 * arm + 10000

    def write_def(self, path):
        height = self.cursor_y + 2000
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rc_structures ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.width} {height} ) ;",
                 f"PINS {len(self.pins)} ;", *self.pins, "END PINS",
                 f"NETS {len(self.nets)} ;", *self.nets, "END NETS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def read_spef(path):
    """Total capacitance (F) and summed series resistance (ohm, None without resistors) of each net."""
    text = open(path).read()
    units = {}
    for key in ("C_UNIT", "R_UNIT"):
        match = re.search(rf"^\*{key} ([\d.eE+-]+) (\w+)", text, re.M)
        if not match:
            raise SystemExit(f"{path}: no *{key}")
        scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}[match.group(2).upper()]
        units[key] = float(match.group(1)) * scale
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    nets = {}
    for match in re.finditer(r"^\*D_NET (\S+) ([\d.eE+-]+)\n(.*?)^\*END", text, re.M | re.S):
        name = match.group(1)
        name = names.get(name[1:], name) if name.startswith("*") else name
        body = match.group(3)
        resistance = None
        if "*RES" in body:
            values = re.findall(r"^\d+ \S+ \S+ ([\d.eE+-]+)\s*$", body.split("*RES", 1)[1], re.M)
            resistance = sum(float(v) for v in values) * units["R_UNIT"] if values else None
        nets[name] = (float(match.group(2)) * units["C_UNIT"], resistance)
    return nets
