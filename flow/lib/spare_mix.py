#!/usr/bin/env python3
"""Counts the cell families in the fan-in cones of the named registers of a synthesized netlist, back to
the previous registers, memories and clock gates: the input to the spare cells' mix (Layout, Spare cells).

usage: spare_mix.py NETLIST REGISTER_PATTERN"""
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STOPS = ("DFF", "SDF", "fake", "ICG")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    cells, driver = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?[^\s(]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name.lstrip("\\")
    pattern = re.compile(sys.argv[2])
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


if __name__ == "__main__":
    main()
