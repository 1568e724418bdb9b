#!/usr/bin/env python3
import argparse
import json
import os
import sys

LISTS = ("production", "scan", "hold", "tie", "clock", "physical")


class Unreadable(Exception):
    pass


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Unreadable(f"cannot read {path}")
    return path


def read_list(path):
    names = set()
    with open(readable(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise Unreadable(f"{path}:{number}: not one cell name: {line.strip()}")
            names.add(words[0])
    if not names:
        raise Unreadable(f"{path} lists no cell")
    return names


class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]

    def clock_pins(self):
        return [pin for pin, (direction, use) in self.pins.items() if use == "CLOCK"]


def read_lef(path, masters):
    master = None
    pin = None
    direction = use = None
    definitions = False
    with open(readable(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if master is None:
                if keyword == "PROPERTYDEFINITIONS":
                    definitions = True
                elif keyword == "MACRO":
                    if len(words) != 2:
                        raise Unreadable(f"{path}:{number}: unreadable MACRO line")
                    master = Master(words[1])
                continue
            if pin is not None:
                if keyword == "DIRECTION":
                    direction = words[1]
                elif keyword == "USE":
                    use = words[1]
                elif keyword == "END" and len(words) == 2 and words[1] == pin:
                    master.pins[pin] = (direction, use or "SIGNAL")
                    pin = None
                continue
            if keyword == "PIN":
                pin = words[1]
                direction = use = None
            elif keyword == "CLASS":
                master.block = words[1] == "BLOCK"
            elif keyword == "END" and len(words) == 2 and words[1] == master.name:
                masters[master.name] = master
                master = None
    if master is not None:
        raise Unreadable(f"{path}: MACRO {master.name} has no END")


# the statements of one DEF section, each as its tokens up to the closing semicolon
class Section:
    def __init__(self, path, name):
        self.path = path
        self.name = name
        self.declared = None

    def __iter__(self):
        statement = []
        skipping = False
        with open(readable(self.path)) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if self.declared is None:
                    if words[0] == self.name:
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            raise Unreadable(f"{self.path}:{number}: unreadable {self.name} header")
                        self.declared = int(words[1])
                    continue
                if not statement and words[:2] == ["END", self.name]:
                    return
                for word in words:
                    if word == ";":
                        yield number, statement
                        statement = []
                        skipping = False
                    elif not skipping:
                        statement.append(word)
                        # routing and options after the connections are not needed here
                        if self.name == "NETS" and word == "+" and statement.count("(") == statement.count(")"):
                            skipping = True
        if self.declared is None:
            raise Unreadable(f"{self.path} has no {self.name} section")
        raise Unreadable(f"{self.path}: {self.name} has no END")


def read_components(path):
    components = {}
    section = Section(path, "COMPONENTS")
    for number, words in section:
        if len(words) < 3 or words[0] != "-" or words[2] in ("+", "(", ")"):
            raise Unreadable(f"{path}:{number}: unreadable component {' '.join(words[:4])}")
        if words[1] in components:
            raise Unreadable(f"{path}:{number}: component {words[1]} appears twice")
        components[words[1]] = words[2]
    if len(components) != section.declared:
        raise Unreadable(f"{path}: {len(components)} components read, {section.declared} declared")
    return components


def read_nets(path):
    nets = {}
    section = Section(path, "NETS")
    for number, words in section:
        if len(words) < 2 or words[0] != "-" or words[1] in ("MUSTJOIN", "(", "+"):
            raise Unreadable(f"{path}:{number}: unreadable net {' '.join(words[:4])}")
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            try:
                end = words.index(")", position)
            except ValueError:
                raise Unreadable(f"{path}:{number}: net {name} has an open connection")
            inside = words[position + 1:end]
            if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
                inside = inside[:2]
            if len(inside) != 2 or inside[0] == "*":
                raise Unreadable(f"{path}:{number}: net {name} has an unreadable connection {' '.join(inside)}")
            connections.append(tuple(inside))
            position = end + 1
        if position < len(words) and words[position] != "+":
            raise Unreadable(f"{path}:{number}: net {name}: unexpected {words[position]}")
        if name in nets:
            raise Unreadable(f"{path}:{number}: net {name} appears twice")
        nets[name] = connections
    if len(nets) != section.declared:
        raise Unreadable(f"{path}: {len(nets)} nets read, {section.declared} declared")
    return nets


def trace_clock(port, nets, port_nets, pin_nets, components, masters):
    tree = {}
    faults = []
    registers = []
    macro_pins = []
    other_ports = []
    if port not in port_nets:
        raise Unreadable(f"port {port} is on no net")
    pending = [port_nets[port]]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            if instance == "PIN":
                if pin != port:
                    other_ports.append(pin)
                continue
            master = masters[components[instance]]
            direction, use = master.pins[pin]
            if direction == "OUTPUT" or use in ("POWER", "GROUND"):
                continue
            if direction != "INPUT":
                raise Unreadable(f"{instance}/{pin} ({master.name}) has direction {direction} on clock net {net}")
            clock_pins = master.clock_pins()
            if master.block:
                macro_pins.append(f"{instance}/{pin}")
                continue
            gate = master.name.startswith("ICG")
            if pin in clock_pins and not gate:
                registers.append(f"{instance}/{pin}")
                continue
            tree[instance] = master.name
            passes = (gate and pin in clock_pins) or (len(master.inputs()) == 1 and not clock_pins)
            if not passes:
                faults.append(f"{port} reaches {instance}/{pin} ({master.name}), which is not a clock pin")
                continue
            for output in master.outputs():
                following = pin_nets.get((instance, output))
                if following is not None and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return tree, registers, macro_pins, other_ports, faults


def main():
    parser = argparse.ArgumentParser(description="cell lists and clock-tree cells of a layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True, help="technology setup folder (build/tech)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    failures = []
    passes = []

    def judge(topic, problems, what):
        if problems:
            failures.append(topic)
            print(f"FAIL {topic}: {what}")
            for line in problems[:20]:
                print(f"  {line}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            passes.append(topic)
            print(f"PASS {topic}")

    try:
        with open(readable(os.path.join(options.tech, "tech.json"))) as text:
            tech = json.load(text)
        limit = float(tech["slvt_max_fraction"])
        suffix = tech["slvt_suffix"]
        lists = {name: read_list(os.path.join(options.tech, f"cells_{name}.txt")) for name in LISTS}
        for name, size in tech["cell_lists"].items():
            if name in lists and len(lists[name]) != size:
                raise Unreadable(f"cells_{name}.txt holds {len(lists[name])} cells, tech.json says {size}")

        masters = {}
        for lef in options.lef:
            read_lef(lef, masters)
        for macro in options.macros:
            if macro not in masters or not masters[macro].block:
                raise Unreadable(f"macro {macro} is not a block in the LEF files")

        components = read_components(options.layout)
        nets = read_nets(options.layout)
        unknown = sorted({master for master in components.values() if master not in masters})
        if unknown:
            raise Unreadable(f"masters without LEF: {' '.join(unknown[:10])}")
        port_nets = {}
        pin_nets = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port_nets[pin] = net
                    continue
                if instance not in components:
                    raise Unreadable(f"net {net} names a missing component {instance}")
                if pin not in masters[components[instance]].pins:
                    raise Unreadable(f"net {net}: {components[instance]} has no pin {pin}")
                pin_nets[(instance, pin)] = net

        # clock networks
        tree = {}
        tree_faults = []
        figures = {}
        for port in options.clocks:
            cells, registers, macro_pins, other_ports, faults = trace_clock(
                port, nets, port_nets, pin_nets, components, masters)
            tree.update(cells)
            tree_faults += faults
            if not registers and not macro_pins:
                tree_faults.append(f"{port} reaches no register or macro clock pin")
            if other_ports:
                print(f"  note: {port} also reaches the ports {' '.join(other_ports)}")
            figures[f"{port}_tree_cells"] = len(cells)
            figures[f"{port}_register_sinks"] = len(registers)
            figures[f"{port}_macro_pins"] = len(macro_pins)
            print(f"  {port}: {len(cells)} tree cells, {len(registers)} register sinks, {len(macro_pins)} macro clock pins")
        for instance, master in sorted(tree.items()):
            if master not in lists["clock"]:
                tree_faults.append(f"{instance} is a {master}, not a clock-tree cell")

        # every master in a list
        counts = dict.fromkeys(("clock_tree",) + LISTS + ("macro", "outside"), 0)
        outside = {}
        for instance, master in components.items():
            if instance in tree:
                kind = "clock_tree"
            elif masters[master].block:
                kind = "macro" if master in options.macros else "outside"
            else:
                kind = next((name for name in LISTS if master in lists[name]), "outside")
            counts[kind] += 1
            if kind == "outside":
                outside.setdefault(master, []).append(instance)
        list_faults = [f"{len(names)} x {master} ({names[0]})" for master, names in sorted(outside.items())]

        # threshold flavours: every standard cell but taps, fillers and decaps
        base = 0
        slvt = 0
        for master in components.values():
            if masters[master].block or master in lists["physical"]:
                continue
            base += 1
            slvt += master.endswith(suffix)
        if not base:
            raise Unreadable("no standard cell to count SLVT cells against")
        share = slvt / base
    except (Unreadable, OSError, KeyError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL check: {error}")
        return 2

    print(f"  {len(components)} instances: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    judge("lists", list_faults, "masters outside the production, scan, hold, tie, clock and physical lists "
          f"and the macros: {len(list_faults)}")
    judge("clock tree", tree_faults, f"faults in the clock networks: {len(tree_faults)}")
    print(f"  SLVT {slvt} of {base} standard cells less taps, fillers and decaps: {share:.4f}, limit {limit}")
    judge("slvt", [f"{slvt} SLVT cells of {base}"] if share > limit else [],
          f"SLVT share {share:.4f} over the limit of {limit}")

    figures.update({
        "instances": len(components),
        **{f"cells_{name}": count for name, count in counts.items()},
        "clock_tree_outside_list": sum(1 for master in tree.values() if master not in lists["clock"]),
        "slvt_cells": slvt,
        "slvt_base_cells": base,
        "slvt_share": f"{share:.4f}",
        "slvt_limit": limit,
    })
    with open(options.figures, "w") as text:
        for name, value in figures.items():
            text.write(f"{name} {value}\n")

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
