#!/usr/bin/env python3
import os
import re
import sys


class Layout:
    def __init__(self, text):
        self.text = text

    def components(self):
        start = self.text.index("\nCOMPONENTS ")
        end = self.text.index("\nEND COMPONENTS", start)
        return re.finditer(r"^\s*- (\S+) (\S+) (.*?);\s*$", self.text[start:end], re.M)

    def first(self, pattern):
        for match in self.components():
            if re.fullmatch(pattern, match.group(2)):
                return match
        raise SystemExit(f"no component of a master matching {pattern}")

    def location(self, instance):
        for match in self.components():
            if match.group(1) == instance:
                return re.search(r"\( (-?\d+) (-?\d+) \)", match.group(3)).groups()
        raise SystemExit(f"no component {instance}")

    def set_masters(self, masters):
        start = self.text.index("\nCOMPONENTS ")
        end = self.text.index("\nEND COMPONENTS", start)
        lines = self.text[start:end].split("\n")
        changed = 0
        for number, line in enumerate(lines):
            words = line.split(maxsplit=3)
            if len(words) > 2 and words[0] == "-" and words[1] in masters:
                lines[number] = line.replace(f"- {words[1]} {words[2]} ", f"- {words[1]} {masters[words[1]]} ", 1)
                changed += 1
        assert changed == len(masters)
        self.text = self.text[:start] + "\n".join(lines) + self.text[end:]

    def set_master(self, instance, master):
        self.set_masters({instance: master})

    def replace_once(self, old, new):
        assert self.text.count(old) == 1, f"{old} appears {self.text.count(old)} times"
        self.text = self.text.replace(old, new)

    def add(self, section, statement):
        header = re.search(r"^" + section + r" (\d+) ;$", self.text, re.M)
        self.text = (self.text[:header.start()] + f"{section} {int(header.group(1)) + 1} ;"
                     + self.text[header.end():])
        self.replace_once(f"\nEND {section}\n", f"\n    {statement}\nEND {section}\n")


def dont_use_master(layout):
    instance = layout.first(r"NAND2xp5_ASAP7_75t_R").group(1)
    layout.set_master(instance, "NAND2xp33_ASAP7_75t_R")


def buffer_before_register(layout, master):
    register = layout.first(r"SDFHx\d_ASAP7_75t_[RL]").group(1)
    x, y = layout.location(register)
    layout.replace_once(f"( {register} CLK )", "( case_buffer A )")
    layout.add("COMPONENTS", f"- case_buffer {master} + PLACED ( {x} {y} ) N ;")
    layout.add("NETS", f"- case_buffer_net ( case_buffer Y ) ( {register} CLK ) + USE CLOCK ;")


def hold_buffer_in_clock(layout):
    buffer_before_register(layout, "HB1xp67_ASAP7_75t_R")


def production_buffer_in_clock(layout):
    buffer_before_register(layout, "BUFx4_ASAP7_75t_R")


def clock_into_logic(layout):
    gate = layout.first(r"NAND2xp5_ASAP7_75t_R").group(1)
    layout.replace_once(f" ( {gate} A )", "")
    layout.replace_once("( PIN clk )", f"( PIN clk ) ( {gate} A )")


def cell_list(name):
    with open(os.path.join(os.environ["FLOW_TECH"], f"cells_{name}.txt")) as text:
        return {line.strip() for line in text if line.strip() and not line.startswith("#")}


def slvt_over_limit(layout):
    # the production list has too few SL twins to pass the limit, so other SL cells follow
    production = cell_list("production")
    clock = cell_list("clock")
    known = set()
    for lef in os.environ["FLOW_LEF"].split():
        with open(lef) as text:
            known.update(line.split()[1] for line in text if line.startswith("MACRO "))
    candidates = []
    base = 0
    slvt = 0
    for match in layout.components():
        master = match.group(2)
        if master.startswith(("TAPCELL", "FILLER", "DECAP", "fake")):
            continue
        base += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
            continue
        twin = re.sub(r"_ASAP7_75t_[RL]$", "_ASAP7_75t_SL", master)
        if twin != master and twin in known and master not in clock and not master.startswith(("SDFH", "TIE")):
            candidates.append((twin not in production, match.group(1), twin))
    candidates.sort()
    renamed = {}
    for _, instance, twin in candidates:
        if slvt > 0.35 * base:
            break
        renamed[instance] = twin
        slvt += 1
    layout.set_masters(renamed)


def unknown_master(layout):
    instance = layout.first(r"NAND2xp5_ASAP7_75t_R").group(1)
    layout.set_master(instance, "NAND2xp5_UNKNOWN")


def clock_port_missing(layout):
    layout.replace_once("( PIN clk ) ", "")


def truncated(layout):
    nets = layout.text.index("\nNETS ")
    end = layout.text.index("\nEND NETS", nets)
    layout.text = layout.text[:(nets + end) // 2]


CASES = {
    "dont_use_master": ("lists", dont_use_master),
    "hold_buffer_in_clock": ("clock tree", hold_buffer_in_clock),
    "production_buffer_in_clock": ("clock tree", production_buffer_in_clock),
    "clock_into_logic": ("clock tree", clock_into_logic),
    "slvt_over_limit": ("slvt", slvt_over_limit),
    "unknown_master": ("check", unknown_master),
    "clock_port_missing": ("check", clock_port_missing),
    "truncated": ("check", truncated),
}


def main():
    if sys.argv[1:] == ["--list"]:
        for name, (topic, _) in CASES.items():
            print(f"{name}:{topic}")
        return
    name, source, target = sys.argv[1:]
    with open(source) as text:
        layout = Layout(text.read())
    original = layout.text
    CASES[name][1](layout)
    if layout.text == original:
        raise SystemExit(f"{name} changed nothing")
    with open(target, "w") as text:
        text.write(layout.text)


if __name__ == "__main__":
    main()
