#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

import numpy

sys.dont_write_bytecode = True

ROTATED = ("E", "W", "FE", "FW")
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP")


class Unreadable(Exception):
    pass


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Unreadable(f"cannot read {path}")
    return path


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def pins_of(self, direction, uses):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use in uses]

    def inputs(self):
        return self.pins_of("INPUT", ("SIGNAL", "CLOCK"))

    def outputs(self):
        return self.pins_of("OUTPUT", ("SIGNAL", "CLOCK")) + self.pins_of("INOUT", ("SIGNAL",))

    def sequential(self):
        return bool(self.pins_of("INPUT", ("CLOCK",)))


def read_lef(path, masters, sites):
    master = site = pin = None
    direction = use = None
    definitions = False
    with open(readable(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if site is not None:
                if keyword == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}:{number}: unreadable SIZE of site {site}")
                    sites[site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
                continue
            if master is None:
                if keyword == "PROPERTYDEFINITIONS":
                    definitions = True
                elif keyword == "MACRO":
                    if len(words) != 2:
                        raise Unreadable(f"{path}:{number}: unreadable MACRO line")
                    master = Master(words[1])
                elif keyword == "SITE" and len(words) == 2:
                    site = words[1]
                continue
            if pin is not None:
                if keyword == "DIRECTION":
                    direction = words[1]
                elif keyword == "USE":
                    use = words[1]
                elif words == ["END", pin]:
                    master.pins[pin] = (direction, use or "SIGNAL")
                    pin = None
                continue
            if keyword == "PIN":
                pin = words[1]
                direction = use = None
            elif keyword == "CLASS":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: unreadable SIZE of {master.name}")
                master.size = (float(words[1]), float(words[3]))
            elif words == ["END", master.name]:
                if master.size is None or master.kind is None:
                    raise Unreadable(f"{path}: MACRO {master.name} has no SIZE or CLASS")
                masters[master.name] = master
                master = None
    if master is not None:
        raise Unreadable(f"{path}: MACRO {master.name} has no END")


# the statements of one DEF section, each as its words up to the closing semicolon
def statements(path, name):
    declared = None
    statement = []
    skipping = False
    with open(readable(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == name:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: unreadable {name} header")
                    declared = int(words[1])
                    yield None, declared
                continue
            if not statement and words[:2] == ["END", name]:
                return
            for word in words:
                if word == ";":
                    yield number, statement
                    statement = []
                    skipping = False
                elif not skipping:
                    statement.append(word)
                    # routing after the connections is not needed
                    if name == "NETS" and word == "+" and statement.count("(") == statement.count(")"):
                        skipping = True
    if declared is None:
        raise Unreadable(f"{path} has no {name} section")
    raise Unreadable(f"{path}: {name} has no END")


class Layout:
    def __init__(self, path, masters, sites):
        self.path = path
        self.dbu = None
        rows = []
        with open(readable(path)) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[:1] == ["ROW"]:
                    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise Unreadable(f"{path}:{number}: unreadable ROW")
                    if words[2] not in sites:
                        raise Unreadable(f"{path}:{number}: site {words[2]} is not in the LEF files")
                    rows.append((words[2], *(int(words[index]) for index in (3, 4, 7, 9, 11, 12))))
                elif words[:1] == ["COMPONENTS"]:
                    break
        if self.dbu is None:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        if not rows:
            raise Unreadable(f"{path}: no rows, so no core area")

        # the core is the rows' bounding box, as the router takes it
        boxes = []
        for site, x, y, across, up, step_x, step_y in rows:
            width, height = (round(size * self.dbu) for size in sites[site])
            boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
        self.core = tuple(function(box[index] for box in boxes) / self.dbu
                          for function, index in ((min, 0), (min, 1), (max, 2), (max, 3)))

        self.components = {}
        for number, words in statements(path, "COMPONENTS"):
            if number is None:
                declared = words
                continue
            if len(words) < 3 or words[0] != "-" or words[2] in ("+", "(", ")"):
                raise Unreadable(f"{path}:{number}: unreadable component {' '.join(words[:4])}")
            name, master = words[1], words[2]
            if name in self.components:
                raise Unreadable(f"{path}:{number}: component {name} appears twice")
            if master not in masters:
                raise Unreadable(f"{path}:{number}: {name} is a {master}, which is not in the LEF files")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                        raise Unreadable(f"{path}:{number}: unreadable place of {name}")
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)
        if len(self.components) != declared:
            raise Unreadable(f"{path}: {len(self.components)} components read, {declared} declared")

        self.nets = {}
        self.pin_nets = {}
        for number, words in statements(path, "NETS"):
            if number is None:
                declared = words
                continue
            if len(words) < 2 or words[0] != "-" or words[1] in ("MUSTJOIN", "(", "+"):
                raise Unreadable(f"{path}:{number}: unreadable net {' '.join(words[:4])}")
            net = words[1]
            connections = []
            position = 2
            while position < len(words) and words[position] == "(":
                try:
                    end = words.index(")", position)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: net {net} has an open connection")
                inside = words[position + 1:end]
                if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
                    inside = inside[:2]
                if len(inside) != 2 or inside[0] == "*":
                    raise Unreadable(f"{path}:{number}: net {net} has an unreadable connection {' '.join(inside)}")
                instance, pin = inside
                if instance != "PIN":
                    if instance not in self.components:
                        raise Unreadable(f"{path}:{number}: net {net} names a missing component {instance}")
                    if pin not in masters[self.components[instance][0]].pins:
                        raise Unreadable(f"{path}:{number}: net {net}: {self.components[instance][0]} has no pin {pin}")
                    self.pin_nets[(instance, pin)] = net
                connections.append((instance, pin))
                position = end + 1
            if position < len(words) and words[position] != "+":
                raise Unreadable(f"{path}:{number}: net {net}: unexpected {words[position]}")
            if net in self.nets:
                raise Unreadable(f"{path}:{number}: net {net} appears twice")
            self.nets[net] = connections
        if len(self.nets) != declared:
            raise Unreadable(f"{path}: {len(self.nets)} nets read, {declared} declared")

    def box(self, name, masters):
        master, place = self.components[name]
        if place is None:
            raise Unreadable(f"{self.path}: {name} is not placed")
        width, height = masters[master].size
        if place[2] in ROTATED:
            width, height = height, width
        x, y = place[0] / self.dbu, place[1] / self.dbu
        return x, y, x + width, y + height


def read_plan(path):
    with open(readable(path)) as text:
        try:
            plan = json.load(text)
        except ValueError as error:
            raise Unreadable(f"{path}: {error}")
    for key in ("prefix", "pitch_um", "clearance_um", "move_um", "reach_um", "tie", "mix"):
        if key not in plan:
            raise Unreadable(f"{path}: the plan has no {key}")
    members = []
    for entry in plan["mix"]:
        members += [entry["cell"]] * int(entry["count"])
    if not members:
        raise Unreadable(f"{path}: the mix is empty")
    plan["members"] = members
    return plan


def free(x, y, boxes, core):
    if x < core[0] or x > core[2] or y < core[1] or y > core[3]:
        return False
    return not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in boxes)


# the group points of the placement script, recomputed in the same order and arithmetic
def group_points(plan, core, macros):
    clearance = plan["clearance_um"]
    boxes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in macros]
    pitch_x, pitch_y = plan["pitch_um"]
    x0, y0, x1, y1 = core
    columns = int(math.floor((x1 - x0) / pitch_x)) + 1
    lines = int(math.floor((y1 - y0) / pitch_y)) + 1
    origin_x = x0 + ((x1 - x0) - (columns - 1) * pitch_x) / 2.0
    origin_y = y0 + ((y1 - y0) - (lines - 1) * pitch_y) / 2.0
    points = {}
    dropped = []
    for column in range(columns):
        for line in range(lines):
            x = origin_x + column * pitch_x
            y = origin_y + line * pitch_y
            if free(x, y, boxes, core):
                points[(column, line)] = (x, y)
                continue
            best = None
            for left, bottom, right, top in boxes:
                for cx, cy in ((left - 0.1, y), (right + 0.1, y), (x, bottom - 0.1), (x, top + 0.1)):
                    if free(cx, cy, boxes, core):
                        candidate = (abs(cx - x) + abs(cy - y), cx, cy)
                        if best is None or candidate < best:
                            best = candidate
            if best is not None and best[0] <= plan["move_um"]:
                points[(column, line)] = best[1:]
            else:
                dropped.append((column, line))
    return points, columns, lines, dropped


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against their plan")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    options = parser.parse_args()

    passes = []
    failures = []

    def judge(item, problems, what):
        if problems:
            failures.append(item)
            print(f"FAIL {item}: {what}")
            for line in problems[:20]:
                print(f"  {line}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            passes.append(item)
            print(f"PASS {item}")

    try:
        plan = read_plan(options.plan)
        masters = {}
        sites = {}
        for lef in options.lef:
            read_lef(lef, masters, sites)
        for cell in [plan["tie"]] + plan["members"]:
            if cell not in masters:
                raise Unreadable(f"the plan's cell {cell} is not in the LEF files")
        tie_outputs = masters[plan["tie"]].pins_of("OUTPUT", ("SIGNAL",))
        if len(tie_outputs) != 1:
            raise Unreadable(f"the tie cell {plan['tie']} has {len(tie_outputs)} signal outputs, not one")
        layout = Layout(options.layout, masters, sites)

        components = layout.components
        macros = [layout.box(name, masters) for name, (master, _) in components.items()
                  if masters[master].kind.split()[0] == "BLOCK"]
        points, columns, lines, dropped = group_points(plan, layout.core, macros)
        print(f"  core {layout.core[0]:.3f} {layout.core[1]:.3f} {layout.core[2]:.3f} {layout.core[3]:.3f} um, "
              f"{len(macros)} macros, grid {columns} x {lines}, {len(points)} groups planned, "
              f"{len(dropped)} points dropped")

        # planned names and types
        prefix = plan["prefix"] + "_"
        expected = {}
        spares = set()
        for column, line in sorted(points):
            group = f"{prefix}{column:02d}_{line:02d}"
            expected[f"{group}_tie"] = plan["tie"]
            for number, cell in enumerate(plan["members"], 1):
                expected[f"{group}_{number}"] = cell
                spares.add(f"{group}_{number}")

        # the groups
        group_faults = []
        for name, cell in expected.items():
            if name not in components:
                group_faults.append(f"{name} ({cell}) is missing")
            elif components[name][0] != cell:
                group_faults.append(f"{name} is a {components[name][0]}, planned as {cell}")
        extra = sorted(name for name in components if name.startswith(prefix) and name not in expected)
        group_faults += [f"{name} ({components[name][0]}) is not in the plan" for name in extra]
        present = sorted(name for name in spares if name in components)

        # tie nets: one driver, the plan's tie cell, and nothing else but spare inputs
        net_verdicts = {}

        def tie_fault(instance, pin):
            net = layout.pin_nets.get((instance, pin))
            if net is None:
                return f"{instance}/{pin} is on no net"
            if net not in net_verdicts:
                drivers = []
                others = []
                for other, other_pin in layout.nets[net]:
                    if other == "PIN":
                        others.append(f"port {other_pin}")
                        continue
                    master = masters[components[other][0]]
                    if other_pin in master.outputs():
                        drivers.append((other, other_pin, master.name))
                    elif other not in spares or other_pin not in master.inputs():
                        others.append(f"{other}/{other_pin} ({master.name})")
                problems = []
                if len(drivers) != 1 or drivers[0][2] != plan["tie"]:
                    named = " ".join(f"{other}/{other_pin} ({cell})" for other, other_pin, cell in drivers) or "nothing"
                    problems.append(f"driven by {named}, not by one {plan['tie']}")
                if others:
                    problems.append(f"also reaches {' '.join(others[:4])}" + (" ..." if len(others) > 4 else ""))
                net_verdicts[net] = "; ".join(problems)
            if net_verdicts[net]:
                return f"{instance}/{pin} is on net {net}, {net_verdicts[net]}"
            return None

        def output_fault(instance, pin):
            net = layout.pin_nets.get((instance, pin))
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{other}/{other_pin}" for other, other_pin in layout.nets[net] if (other, other_pin) != (instance, pin)]
                return f"{instance}/{pin} drives net {net} with {len(others)} other pins ({' '.join(others[:3])})"
            return None

        tie_faults = []
        output_faults = []
        flop_faults = []
        flops = 0
        for name in present:
            master = masters[components[name][0]]
            signal_inputs = master.pins_of("INPUT", ("SIGNAL",))
            tie_faults += [fault for fault in (tie_fault(name, pin) for pin in signal_inputs) if fault]
            output_faults += [fault for fault in (output_fault(name, pin) for pin in master.outputs()) if fault]
            if master.sequential():
                flops += 1
                flop_faults += [fault for fault in (tie_fault(name, pin) for pin in master.inputs()) if fault]
                flop_faults += [fault for fault in (output_fault(name, pin) for pin in master.outputs()) if fault]

        # standard cells: everything but macros, fillers, taps, decaps and the spares themselves
        cells = []
        cell_area = 0.0
        spare_count = 0
        spare_area = 0.0
        for name, (master, _) in components.items():
            kind = masters[master].kind.split()
            if kind[0] == "BLOCK" or (len(kind) > 1 and kind[1] in PHYSICAL):
                continue
            area = masters[master].size[0] * masters[master].size[1]
            cell_area += area
            if name.startswith(prefix):
                spare_count += 1
                spare_area += area
            else:
                cells.append(name)
        if not cells:
            raise Unreadable(f"{options.layout}: no standard cell")

        def centres(names):
            result = numpy.empty((len(names), 2))
            for index, name in enumerate(names):
                x0, y0, x1, y1 = layout.box(name, masters)
                result[index] = ((x0 + x1) / 2, (y0 + y1) / 2)
            return result

        cell_centres = centres(cells)
        reach_faults = []
        for cell in dict.fromkeys(plan["members"]):
            names = [name for name in present if components[name][0] == cell]
            if not names:
                reach_faults.append(f"{cell}: no spare of this type")
                print(f"  reach {cell}: no spare")
                continue
            spare_centres = centres(names)
            nearest = numpy.full(len(cells), numpy.inf)
            for start in range(0, len(names), 64):
                block = spare_centres[start:start + 64]
                distance = (numpy.abs(cell_centres[:, None, 0] - block[None, :, 0])
                            + numpy.abs(cell_centres[:, None, 1] - block[None, :, 1])).min(axis=1)
                nearest = numpy.minimum(nearest, distance)
            worst = int(nearest.argmax())
            figure = float(nearest[worst])
            where = f"{cells[worst]} at ({cell_centres[worst][0]:.2f}, {cell_centres[worst][1]:.2f})"
            print(f"  reach {cell}: {figure:.2f} um over {len(names)} spares, farthest cell {where}")
            if figure > plan["reach_um"]:
                reach_faults.append(f"{cell}: {figure:.2f} um from {where}")

        # a figure, judged by nothing: how many groups (their members' mean centre) lie within the reach
        # of each cell, since a fix of many gates draws on every group in reach
        members = {}
        for name in present:
            members.setdefault(name.rsplit("_", 1)[0], []).append(name)
        group_centres = numpy.array([centres(names).mean(axis=0) for names in members.values()])
        in_reach = numpy.zeros(len(cells), dtype=int)
        for start in range(0, len(group_centres), 64):
            block = group_centres[start:start + 64]
            in_reach += ((numpy.abs(cell_centres[:, None, 0] - block[None, :, 0])
                          + numpy.abs(cell_centres[:, None, 1] - block[None, :, 1])) <= plan["reach_um"]).sum(axis=1)
        shares = ", ".join(f"{at_least} or more for {numpy.mean(in_reach >= at_least):.1%}" for at_least in (2, 3, 4, 5))
        print(f"  groups within {plan['reach_um']} um of a cell: {shares}; fewest {int(in_reach.min())}")
    except (Unreadable, OSError, KeyError, ValueError, TypeError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL check: {error}")
        print("SPARES FAIL: the check could not run")
        return 2

    total = len(cells) + spare_count
    print(f"  spares {spare_count} cells, {spare_area:.1f} um2, ties included; standard cells {total}, "
          f"{cell_area:.1f} um2, fillers, taps and decaps left out; share {spare_count / total:.2%} of the count, "
          f"{spare_area / cell_area:.2%} of the area")
    judge("groups", group_faults, f"{len(group_faults)} planned members missing, of another type or unplanned "
          f"({len(expected)} planned in {len(points)} groups)")
    judge("ties", tie_faults, f"{len(tie_faults)} spare inputs not on a net of the plan's tie cell alone")
    judge("outputs", output_faults, f"{len(output_faults)} spare outputs connected")
    if not flops:
        print(f"  note: no spare flop among the {len(present)} spares")
    judge("flops", flop_faults, f"{len(flop_faults)} pins of the {flops} spare flops not tied or not open")
    judge("reach", reach_faults, f"{len(reach_faults)} spare types farther than {plan['reach_um']} um from a cell")
    verdict = "SPARES PASS" if not failures else "SPARES FAIL"
    print(f"{verdict}: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
