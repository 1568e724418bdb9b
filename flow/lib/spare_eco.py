import argparse
import glob
import json
import os
import re
import sys
import time


def sections(path, names):
    """Entries of the named DEF sections, by name, each entry's text as written."""
    found = {name: {} for name in names}
    order = {name: [] for name in names}
    current = None
    entry = []
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in names and not line.startswith("END"):
                    current = word
                continue
            if line.startswith("END " + current):
                current = None
                continue
            if not entry and not line.lstrip().startswith("- "):
                sys.exit(f"spare_eco.py: {path}: unread line in {current}: {line.rstrip()}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                found[current][name] = "".join(entry)
                order[current].append(name)
                entry = []
    for name in names:
        if not found[name]:
            sys.exit(f"spare_eco.py: {path} has no {name} section")
    return found, order


def splice(args):
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    routed, _ = sections(args.routed, ["NETS"])
    missing = [name for name in touched if name not in routed["NETS"]]
    if missing:
        sys.exit(f"spare_eco.py: {args.routed} lacks {len(missing)} touched nets: {' '.join(missing[:10])}")
    wanted = set(touched)
    replaced = 0
    with open(args.patched) as source, open(args.out, "w") as out:
        inside = False
        entry = []
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if not inside or line.startswith("NETS "):
                out.write(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if name in wanted:
                    out.write(routed["NETS"][name])
                    replaced += 1
                else:
                    out.write("".join(entry))
                entry = []
    if replaced != len(wanted):
        sys.exit(f"spare_eco.py: {replaced} of {len(wanted)} touched nets found in {args.patched}")
    print(f"spare_eco.py: wiring of {replaced} nets spliced into {args.out}")


def report(args):
    figures = json.load(open(args.figures))
    touched = set(figures["nets_rerouted"]["names"])
    base, _ = sections(args.base, ["COMPONENTS", "NETS", "SPECIALNETS"])
    eco, _ = sections(args.eco, ["COMPONENTS", "NETS", "SPECIALNETS"])

    # every other net must keep its wiring exactly, and every cell its place
    changed = sorted(name for name, text in base["NETS"].items() if name not in touched and eco["NETS"].get(name) != text)
    kept = sum(1 for name in base["NETS"] if name not in touched)
    unrouted = sorted(name for name in touched if name in eco["NETS"] and "ROUTED" not in eco["NETS"][name]
                      and eco["NETS"][name].count("(") >= 2)
    cells_changed = sorted(set(base["COMPONENTS"]) ^ set(eco["COMPONENTS"]) |
                           {name for name, text in base["COMPONENTS"].items() if eco["COMPONENTS"].get(name, text) != text})
    supplies_changed = sorted(name for name, text in base["SPECIALNETS"].items() if eco["SPECIALNETS"].get(name) != text)

    figures["untouched_nets"] = {"compared": kept, "wiring_changed": len(changed), "names": changed[:50]}
    figures["components"] = {"base": len(base["COMPONENTS"]), "eco": len(eco["COMPONENTS"]),
                             "changed": len(cells_changed), "names": cells_changed[:50]}
    figures["special_nets_changed"] = supplies_changed
    figures["touched_nets_without_routing"] = unrouted
    figures["run_seconds"] = round(time.time() - float(open(args.start).read()), 1)
    with open(args.out, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")

    print(f"spare_eco.py: {kept} untouched nets compared, {len(changed)} with changed wiring; "
          f"{len(cells_changed)} components changed; {len(supplies_changed)} special nets changed")
    if changed or cells_changed or supplies_changed or unrouted:
        for name in changed[:20] + cells_changed[:20] + supplies_changed + unrouted:
            print(f"spare_eco.py: changed or unrouted: {name}")
        sys.exit(1)


def design(args):
    settings = json.load(open(args.design))
    change = sorted(path for path in glob.glob(os.path.join(args.change, "*")) if path.endswith((".sv", ".v", ".svh", ".vh")))
    if not change:
        sys.exit(f"spare_eco.py: {args.change} holds no RTL file")
    files = settings["files"]
    for path in change:
        matches = [index for index, name in enumerate(files) if os.path.basename(name) == os.path.basename(path)]
        if len(matches) != 1:
            sys.exit(f"spare_eco.py: {os.path.basename(path)} of {args.change} matches {len(matches)} files of {args.design}")
        files[matches[0]] = path
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        json.dump(settings, out, indent=2)
        out.write("\n")
    print(f"spare_eco.py: {args.out}: {len(change)} of {len(files)} files from {args.change}")


def named(args):
    """a copy of the ECO netlist in which each spare flop that the patch used carries the name that its
    register has in the changed RTL's synthesis; the proof tools pair registers by name, and only the
    instance names differ from eco.v"""
    report = json.load(open(args.report))
    patch = json.load(open(args.patch))
    instance_of = {cell["cell"]: cell["instance"] for cell in report["spares_used"]["cells"]}
    synthesis = open(args.synth).read()
    text = open(args.netlist).read()
    renamed = 0
    for flop in patch.get("flops", []):
        spare = instance_of.get(flop["name"])
        if spare is None:
            sys.exit(f"spare_eco.py: the report names no spare for the patch flop {flop['name']}")
        found = sorted(set(re.findall(r"\\(" + re.escape(flop["register"]) + r"\$\S*) ", synthesis)))
        if len(found) != 1:
            sys.exit(f"spare_eco.py: {len(found)} instances of register {flop['register']} in {args.synth}")
        text, count = re.subn(r"(?<=\s)" + re.escape(spare) + r"(?=\s)", "\\\\" + found[0].replace("\\", "\\\\") + " ", text)
        if count != 1:
            sys.exit(f"spare_eco.py: {count} instances named {spare} in {args.netlist}")
        renamed += 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"spare_eco.py: {args.out}: {renamed} spare flops named as their registers")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="the touched nets' wiring from the routed DEF into the patched one")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("report", help="the ECO report, with the base and ECO DEFs compared")
    command.add_argument("--figures", required=True)
    command.add_argument("--base", required=True)
    command.add_argument("--eco", required=True)
    command.add_argument("--start", required=True, help="file with the stage's start time in seconds")
    command.add_argument("--out", required=True)
    command = commands.add_parser("design", help="the design file with the change's RTL in place of the release's")
    command.add_argument("--design", required=True)
    command.add_argument("--change", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("named", help="the ECO netlist with used spare flops named as their registers")
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--patch", required=True)
    command.add_argument("--synth", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"splice": splice, "report": report, "design": design, "named": named}[args.command](args)


main()
