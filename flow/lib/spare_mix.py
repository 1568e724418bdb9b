#!/usr/bin/env python3
"""Counts the cell families in the fan-in cones of the named registers of a synthesized netlist, back to
the previous registers, memories and clock gates: the input to the spare cells' mix (Layout, Spare cells).
With --cone, it also writes those cones as one module of assignments, each cell by its Liberty function,
for synthesis to map onto the spare types as the metal-only ECO stage maps a patch; with --count, it
counts the cell types of such a mapped netlist.

usage: spare_mix.py NETLIST REGISTER_PATTERN [--cone OUT.v --liberty LIB ...]
       spare_mix.py --count MAPPED.v"""
import argparse
import collections
import gzip
import re

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STOPS = ("DFF", "SDF", "fake", "ICG")
CELL = re.compile(r"^\s*(\w+)\s+(\\?[^\s(]+)\s*\((.*?)\);", re.M | re.S)


def read_cells(path):
    text = open(path).read()
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def functions(paths, wanted):
    """{cell: {output pin: Liberty function}} for the wanted cells"""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell in wanted and pin:
                    found.setdefault(cell, {})[pin] = match.group(1)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise SystemExit(f"spare_mix.py: no Liberty function for {', '.join(missing)}")
    return found


def write_cone(path, cells, cone, registers, liberty):
    """the cone as a module: inputs are the nets that it reads and does not drive, outputs the nets that
    the registers read; every cell an assignment of its Liberty function"""
    logic = functions(liberty, {cells[name][0] for name in cone})
    names, body = {}, []

    def net(name):
        if re.fullmatch(r"1'b[01]", name):
            return name
        if name not in names:
            names[name] = f"n{len(names)}"
        return names[name]

    driven = set()
    for name in sorted(cone):
        master, pins = cells[name]
        for pin, function in logic[master].items():
            if pin not in pins or not pins[pin]:
                continue
            expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: net(pins[m.group(1)]) if m.group(1) in pins else
                                _unknown(master, m.group(1)), function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            body.append(f"  assign {net(pins[pin])} = {expression};")
            driven.add(pins[pin])
    read = {net_name for name in cone for pin, net_name in cells[name][1].items() if pin not in OUTPUTS}
    inputs = sorted({names.get(n) or net(n) for n in read - driven if not re.fullmatch(r"1'b[01]", n)},
                    key=lambda n: int(n[1:]))
    outputs = sorted({net(n) for name in registers for pin, n in cells[name][1].items()
                      if pin not in OUTPUTS and pin != "CLK" and n in driven}, key=lambda n: int(n[1:]))
    lines = [f"module patch ({', '.join(inputs + outputs)});"]
    lines += [f"  input {n};" for n in inputs] + [f"  output {n};" for n in outputs]
    lines += [f"  wire {names[n]};" for n in sorted(driven) if names[n] not in outputs]
    lines += body + ["endmodule"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return len(inputs), len(outputs), len(body)


def _unknown(master, pin):
    raise SystemExit(f"spare_mix.py: {master}'s function names {pin}, which the instance does not connect")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("pattern", nargs="?")
    parser.add_argument("--cone")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--count")
    args = parser.parse_args()
    if args.count:
        cells = read_cells(args.count)
        types = collections.Counter(master for master, _ in cells.values())
        total = sum(types.values())
        if not total:
            raise SystemExit(f"spare_mix.py: {args.count} holds no cell")
        print(f"{total} cells of the spare types")
        for master, count in types.most_common():
            print(f"{master:24s} {count:6d} {100 * count / total:5.1f}%")
        return
    if not (args.netlist and args.pattern) or (args.cone and not args.liberty):
        raise SystemExit(__doc__)
    cells = read_cells(args.netlist)
    driver = {net: name for name, (_, pins) in cells.items() for pin, net in pins.items() if pin in OUTPUTS}
    pattern = re.compile(args.pattern)
    registers = [name for name, (master, _) in cells.items() if pattern.search(name) and master.startswith(STOPS[:2])]
    if not registers:
        raise SystemExit("spare_mix.py: no register matches")
    stack = [net for name in registers for pin, net in cells[name][1].items() if pin not in OUTPUTS and pin != "CLK"]
    cone = set()
    while stack:
        name = driver.get(stack.pop())
        if name is None or name in cone or cells[name][0].startswith(STOPS):
            continue
        cone.add(name)
        stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS)
    families = collections.Counter(re.sub(r"(x\d+f?|xp\d+)?_ASAP7.*$", "", cells[name][0]) for name in cone)
    total = sum(families.values())
    print(f"{len(registers)} registers, {total} gates in their cones")
    for family, count in families.most_common():
        print(f"{family:10s} {count:6d} {100 * count / total:5.1f}%")
    if args.cone:
        inputs, outputs, assignments = write_cone(args.cone, cells, cone, registers, args.liberty)
        print(f"cone written to {args.cone}: {inputs} inputs, {outputs} outputs, {assignments} assignments")


if __name__ == "__main__":
    main()
