#!/usr/bin/env python3
import importlib.util
import os
import re
import sys

import numpy

sys.dont_write_bytecode = True
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("spares", os.path.join(here, "..", "..", "..", "checks", "spares.py"))
spares = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spares)

# each case and the item of the check that must fail on it
CASES = {
    "spare_removed": "groups",
    "wrong_type": "groups",
    "without_spares": "groups",
    "input_untied": "ties",
    "output_connected": "outputs",
    "flop_on_chain": "flops",
    "group_moved": "reach",
    "unreadable_component": "check",
}


class Text:
    def __init__(self, text, plan, masters):
        self.text = text
        self.plan = plan
        self.masters = masters
        self.prefix = plan["prefix"] + "_"

    def section(self, name):
        start = self.text.index(f"\n{name} ")
        return start, self.text.index(f"\nEND {name}\n", start)

    def components(self):
        start, end = self.section("COMPONENTS")
        return re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)(.*?);\s*$",
                           self.text[start:end], re.M)

    def groups(self):
        found = {}
        for match in self.components():
            name = match.group(1)
            if name.startswith(self.prefix) and not name.endswith("_tie"):
                group = name.rsplit("_", 1)[0]
                found.setdefault(group, []).append(match)
        if not found:
            raise SystemExit("no spare group in the layout")
        return found

    def member(self, cell):
        groups = self.groups()
        group = sorted(groups)[len(groups) // 2]
        for match in groups[group]:
            if match.group(2) == cell:
                return match.group(1)
        raise SystemExit(f"group {group} has no {cell}")

    def count(self, section, change):
        header = re.search(r"^" + section + r" (\d+) ;$", self.text, re.M)
        self.text = self.text[:header.start()] + f"{section} {int(header.group(1)) + change} ;" + self.text[header.end():]

    def replace_once(self, old, new):
        assert self.text.count(old) == 1, f"{old} appears {self.text.count(old)} times"
        self.text = self.text.replace(old, new)

    def remove_components(self, names):
        start, end = self.section("COMPONENTS")
        lines = self.text[start:end].split("\n")
        kept = [line for line in lines if not (line.split()[:1] == ["-"] and line.split()[1] in names)]
        assert len(lines) - len(kept) == len(names), "a component to remove spans lines or is missing"
        self.text = self.text[:start] + "\n".join(kept) + self.text[end:]
        self.count("COMPONENTS", -len(names))
        start, end = self.section("NETS")
        pattern = re.compile(r" ?\( (%s) [^ )]+ \)" % "|".join(re.escape(name) for name in names))
        self.text = self.text[:start] + pattern.sub("", self.text[start:end]) + self.text[end:]

    def move_connection(self, old, new_net):
        start, end = self.section("NETS")
        nets = self.text[start:end]
        assert nets.count(old) == 1, f"{old} appears {nets.count(old)} times"
        nets = nets.replace(" " + old, "", 1) if " " + old in nets else nets.replace(old, "", 1)
        head = re.search(r"^\s*- %s (?=\()" % re.escape(new_net), nets, re.M)
        assert head, f"no net {new_net}"
        nets = nets[:head.end()] + old + " " + nets[head.end():]
        self.text = self.text[:start] + nets + self.text[end:]

    def net_of(self, instance, pin):
        start, end = self.section("NETS")
        index = self.text.index(f"( {instance} {pin} )", start, end)
        head = self.text.rindex("\n    - ", start, index)
        return self.text[head:index].split()[1]


def spare_removed(layout):
    layout.remove_components([layout.member(layout.plan["members"][-1])])


def wrong_type(layout):
    name = layout.member("NAND2xp5_ASAP7_75t_R")
    layout.replace_once(f"- {name} NAND2xp5_ASAP7_75t_R ", f"- {name} NAND2xp33_ASAP7_75t_R ")


def without_spares(layout):
    names = [match.group(1) for match in layout.components() if match.group(1).startswith(layout.prefix)]
    layout.remove_components(names)
    start, end = layout.section("NETS")
    nets, removed = re.subn(r"\n\s*- %s\S+ [^;]*;" % re.escape(layout.prefix), "", layout.text[start:end])
    layout.text = layout.text[:start] + nets + layout.text[end:]
    layout.count("NETS", -removed)


def input_untied(layout):
    name = layout.member("NAND2xp5_ASAP7_75t_R")
    start, end = layout.section("NETS")
    nets = layout.text[start:end]
    assert nets.count(f" ( {name} B )") == 1
    layout.text = layout.text[:start] + nets.replace(f" ( {name} B )", "", 1) + layout.text[end:]


# the spare inverter takes over the input of a cell outside the spares, as a metal change would
def output_connected(layout):
    name = layout.member("INVx1_ASAP7_75t_R")
    for match in layout.components():
        if match.group(2) == "INVx1_ASAP7_75t_R" and not match.group(1).startswith(layout.prefix):
            target = match.group(1)
            break
    else:
        raise SystemExit("no inverter outside the spares")
    start, end = layout.section("NETS")
    nets = layout.text[start:end]
    assert nets.count(f" ( {target} A )") == 1
    nets = nets.replace(f" ( {target} A )", "", 1) + f"\n    - case_eco ( {name} Y ) ( {target} A ) + USE SIGNAL ;"
    layout.text = layout.text[:start] + nets + layout.text[end:]
    layout.count("NETS", 1)


# the spare flop's scan input moves from its tie net to a chain link
def flop_on_chain(layout):
    flop = next(cell for cell in layout.plan["members"] if layout.masters[cell].sequential())
    name = layout.member(flop)
    for match in layout.components():
        if match.group(2) == flop and not match.group(1).startswith(layout.prefix):
            chain = layout.net_of(match.group(1), "SI")
            break
    else:
        raise SystemExit(f"no {flop} outside the spares")
    layout.move_connection(f"( {name} SI )", chain)


# the group whose absence leaves cells farthest from their nearest group moves to the far corner
def group_moved(layout):
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout.text, re.M).group(1))
    groups = layout.groups()
    names = sorted(groups)
    centres = numpy.array([[numpy.mean([int(match.group(coordinate)) for match in groups[group]])
                            for coordinate in (3, 4)] for group in names]) / dbu
    cells = []
    for match in layout.components():
        master = layout.masters[match.group(2)]
        kind = master.kind.split()
        if kind[0] == "BLOCK" or (len(kind) > 1 and kind[1] in spares.PHYSICAL) or match.group(1).startswith(layout.prefix):
            continue
        cells.append((int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    cells = numpy.array(cells)
    distance = (numpy.abs(cells[:, None, 0] - centres[None, :, 0]) + numpy.abs(cells[:, None, 1] - centres[None, :, 1]))
    order = numpy.argsort(distance, axis=1)[:, :2]
    rows = numpy.arange(len(cells))
    nearest = distance[rows, order[:, 0]]
    second = distance[rows, order[:, 1]]
    without = numpy.array([max(second[order[:, 0] == index].max(initial=0.0), nearest[order[:, 0] != index].max(initial=0.0))
                           for index in range(len(names))])
    chosen = int(without.argmax())
    # the group whose absence leaves the largest gap, and then its nearest neighbours, until the cells
    # farthest from the groups left lie more than a micron beyond the plan's reach (on a dense grid no
    # single group does)
    moving = [chosen]
    gap = without[chosen]
    for index in numpy.argsort(numpy.abs(centres - centres[chosen]).sum(axis=1)):
        if gap > layout.plan["reach_um"] + 1.0:
            break
        if index == chosen:
            continue
        moving.append(int(index))
        left = [group for group in range(len(names)) if group not in moving]
        gap = distance[:, left].min(axis=1).max()
    print(f"moving {' '.join(names[index] for index in moving)}: {gap:.2f} um to the nearest other group without them")
    if gap <= layout.plan["reach_um"] + 1.0:
        raise SystemExit(f"no set of neighbouring groups leaves a gap over {layout.plan['reach_um']} um")
    far = int(numpy.abs(centres - centres[chosen]).sum(axis=1).argmax())
    shift = numpy.round((centres[far] - centres[chosen]) * dbu).astype(int)
    start, end = layout.section("COMPONENTS")
    lines = layout.text[start:end].split("\n")
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["-"] and words[1].rsplit("_", 1)[0] in {names[index] for index in moving}:
            x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
            lines[number] = line.replace(f"( {x} {y} )", f"( {x + shift[0]} {y + shift[1]} )", 1)
            moved += 1
    assert moved == sum(len(groups[names[index]]) + 1 for index in moving), "the groups' members and ties were not all moved"
    layout.text = layout.text[:start] + "\n".join(lines) + layout.text[end:]


def unreadable_component(layout):
    name = layout.member(layout.plan["members"][0])
    start, end = layout.section("COMPONENTS")
    components = re.sub(r"^(\s*- %s) \S+ " % re.escape(name), r"\1 + ", layout.text[start:end], count=1, flags=re.M)
    layout.text = layout.text[:start] + components + layout.text[end:]


def main():
    if sys.argv[1:] == ["--list"]:
        print(" ".join(f"{name}:{item}" for name, item in CASES.items()))
        return 0
    if len(sys.argv) != 6 or sys.argv[1] not in CASES:
        raise SystemExit(f"usage: mutate.py CASE GOOD_DEF OUT_DEF PLAN 'LEF ...', CASE one of {' '.join(CASES)}")
    case, good, out, plan_path, lefs = sys.argv[1:]
    plan = spares.read_plan(plan_path)
    masters = {}
    for lef in lefs.split():
        spares.read_lef(lef, masters, {})
    with open(good) as text:
        layout = Text(text.read(), plan, masters)
    before = layout.text
    globals()[case](layout)
    if layout.text == before:
        raise SystemExit("the edit changed nothing")
    with open(out, "w") as text:
        text.write(layout.text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
