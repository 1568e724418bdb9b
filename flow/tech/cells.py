import fnmatch
import glob
import gzip
import os
import re
from dataclasses import dataclass

SUFFIX = "_ASAP7_75t_"
FLAVOURS = ("R", "L", "SL")
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")

# bulk flavours carry the full logic set, the fast flavour only these
MAIN_FLAVOURS = ("L", "R")
FAST_FLAVOUR = "SL"
FAST_CELLS = (
    "INVx1", "INVx2", "INVx3", "INVx4", "INVx6",
    "BUFx2", "BUFx4", "BUFx6f", "BUFx8",
    "NAND2xp5", "NAND2x1", "NAND2x2", "NOR2xp67", "NOR2x1", "NOR2x2",
    "NAND3x1", "NOR3x1", "AND2x2", "OR2x2",
    "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1",
    "XOR2x1", "XNOR2x1", "MAJx2", "FAx1", "HAxp5",
)

# drive strengths below one half are left out of synthesis and repair
WEAK_SIZE = re.compile(r"x(p33|p25|p2)$")

CLOCK_FLAVOUR = "L"
CLOCK_CELLS = ("BUFx4", "BUFx6f", "BUFx8", "BUFx12f", "BUFx16f", "INVx4", "INVx8")

# clock gates are instantiated in the RTL among the logic, in the bulk flavour
GATE_FLAVOUR = "R"
GATE_CELLS = ("ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5")

HOLD_FLAVOUR = "R"
HOLD_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2")

TIE_FLAVOUR = "R"
TIE_CELLS = ("TIEHIx1", "TIELOx1")

FLOP = re.compile(r"^DFFHQN(x\d+)$")
SCAN_FLOP = re.compile(r"^SDFH(x\d+)$")

# tie and hold cells have lists of their own, and the large clock inverters are left out
SEPARATE = re.compile(r"^(TIEHI|TIELO|HB\d|CKINVDC)$")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SIZE = re.compile(r"^(.*?)(x\d.*|xp\d.*)$")


@dataclass(frozen=True)
class Cell:
    name: str
    base: str
    flavour: str
    kind: str

    @property
    def family(self):
        return SIZE.match(self.base).group(1)

    @property
    def size(self):
        return SIZE.match(self.base).group(2)


def split_name(name):
    base, flavour = name.split(SUFFIX)
    return base, flavour


def library_files(platform):
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise SystemExit(f"expected one Liberty file for {pattern}, found {len(found)}")
            files.append(found[0])
    return files


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = []
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
        if re.search(r"\n\s*clock_gating_integrated_cell\s*:", chunk):
            kind = "gate"
        elif re.search(r"\n\s*ff\s*\(", chunk):
            kind = "flop"
        elif re.search(r"\n\s*latch\s*\(", chunk):
            kind = "latch"
        else:
            kind = "logic"
        base, flavour = split_name(name)
        cells.append(Cell(name, base, flavour, kind))
    if not cells:
        raise SystemExit(f"{path}: no cells read")
    return cells


def lef_macros(platform, flavour):
    path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    with open(path) as handle:
        return re.findall(r"^MACRO (\S+)", handle.read(), re.M)


def read_kit(platform):
    cells = {}
    for path in library_files(platform):
        for cell in read_liberty(path):
            cells[cell.name] = cell
    drawn = {name for flavour in FLAVOURS for name in lef_macros(platform, flavour)}
    missing = sorted(name for name in cells if name not in drawn)
    if missing:
        raise SystemExit(f"Liberty cells without a LEF view: {' '.join(missing)}")
    physical = sorted(name for name in drawn if PHYSICAL.match(name))
    return cells, physical


def named(cells, bases, flavour):
    names = [f"{base}{SUFFIX}{flavour}" for base in bases]
    unknown = [name for name in names if name not in cells]
    if unknown:
        raise SystemExit(f"cells not in the kit: {' '.join(unknown)}")
    return set(names)


def production(cells):
    fast = named(cells, FAST_CELLS, FAST_FLAVOUR)
    chosen = set()
    for cell in cells.values():
        if cell.flavour == FAST_FLAVOUR:
            if cell.name not in fast:
                continue
        elif cell.flavour not in MAIN_FLAVOURS:
            continue
        if cell.kind == "flop":
            match = FLOP.match(cell.base)
            twin = f"SDFH{match.group(1)}{SUFFIX}{cell.flavour}" if match else None
            if twin in cells:
                chosen.add(cell.name)
            continue
        if cell.kind != "logic":
            continue
        if SEPARATE.match(cell.family):
            continue
        if WEAK_SIZE.search(cell.base):
            continue
        chosen.add(cell.name)
    return chosen


def scan(cells, chosen):
    flavours = {cells[name].flavour for name in chosen if cells[name].kind == "flop"}
    return {cell.name for cell in cells.values() if cell.flavour in flavours and SCAN_FLOP.match(cell.base)}


def build_lists(cells):
    lists = {
        "production": production(cells),
        "clock": named(cells, CLOCK_CELLS, CLOCK_FLAVOUR) | named(cells, GATE_CELLS, GATE_FLAVOUR),
        "hold": named(cells, HOLD_CELLS, HOLD_FLAVOUR),
        "tie": named(cells, TIE_CELLS, TIE_FLAVOUR),
    }
    lists["scan"] = scan(cells, lists["production"])
    gates = {name for name in lists["clock"] if cells[name].kind == "gate"}
    everything = set(cells)
    repair = lists["production"] | lists["clock"] | lists["hold"] | lists["tie"] | lists["scan"]
    synthesis = lists["production"] | gates | lists["tie"]
    lists["dont_use"] = everything - repair
    lists["dont_use_synthesis"] = everything - synthesis
    return lists


def compress(excluded, cells):
    """Glob patterns that match exactly the excluded cells, chosen greedily by coverage."""
    allowed = set(cells) - excluded
    candidates = set()
    for name in excluded:
        cell = cells[name]
        candidates.update({f"{cell.family}x*{SUFFIX}*", f"{cell.family}x*{SUFFIX}{cell.flavour}", name})
        if WEAK_SIZE.search(cell.base):
            candidates.add(f"*{cell.size}{SUFFIX}*")
    usable = {}
    for pattern in candidates:
        matched = set(fnmatch.filter(cells, pattern))
        if matched and not matched & allowed:
            usable[pattern] = matched
    patterns = []
    uncovered = set(excluded)
    while uncovered:
        best = max(usable, key=lambda p: (len(usable[p] & uncovered), -len(p), p))
        patterns.append(best)
        uncovered -= usable[best]
    for pattern in list(patterns):
        others = set().union(*(usable[p] for p in patterns if p != pattern))
        if usable[pattern] <= others:
            patterns.remove(pattern)
    covered = set().union(*(usable[p] for p in patterns)) if patterns else set()
    if covered != excluded:
        raise SystemExit("dont-use patterns do not cover the excluded cells exactly")
    return sorted(patterns)
