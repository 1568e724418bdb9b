"""The proof that a netlist differs from a reference netlist, register by register: the next state of a
register (or an output, or a memory or clock-gate input) that is a different function of the registers'
states and the inputs, with registers paired by name, shown by an input assignment under which the two
take different values. Used on a metal-only ECO: its netlist against the release's synthesis, which the
release's proof showed equal to the unchanged RTL.

usage: eco_differs.py --netlist ECO.v --reference SYNTH.v --liberty LIB... [--macros NAMES] --out FILE

Exit 0 with a proven difference (FILE lists the points and one witness), 1 where no point differs, 2 on an
error. scan_en is held at 0 and scan_out is left out, as in the project's equivalence proofs."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402  (the netlist reader, the shared graph and its reduction)


def witness(graph, reduced, first, second, limit=48):
    """one simulated assignment under which the two literals differ: (the bit, the leaf values at it)"""
    difference = reduced.signature(first) ^ reduced.signature(second)
    bit = (difference & -difference).bit_length() - 1
    support, stack = set(), [first >> 1, second >> 1]
    while stack:
        node = stack.pop()
        if node in support:
            continue
        support.add(node)
        if not graph.is_leaf(node) and node:
            stack.append(graph.fanin0[node] >> 1)
            stack.append(graph.fanin1[node] >> 1)
    leaves = sorted(graph.leaf_name[node] for node in support if node and graph.is_leaf(node))
    values = {name: reduced.signatures[graph.leaf_of[name] >> 1] >> bit & 1 for name in leaves}
    return bit, dict(list(values.items())[:limit]), len(leaves)


def evaluate_at(graph, literal, values):
    """the literal's value under the full leaf assignment, evaluated gate by gate"""
    cache = {0: 0}
    stack = [literal >> 1]
    while stack:
        node = stack[-1]
        if node in cache:
            stack.pop()
            continue
        if graph.is_leaf(node):
            cache[node] = values[graph.leaf_name[node]]
            stack.pop()
            continue
        a, b = graph.fanin0[node], graph.fanin1[node]
        pending = [x >> 1 for x in (a, b) if x >> 1 not in cache]
        if pending:
            stack.extend(pending)
            continue
        cache[node] = (cache[a >> 1] ^ (a & 1)) & (cache[b >> 1] ^ (b & 1))
        stack.pop()
    return cache[literal >> 1] ^ (literal & 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", default="")
    parser.add_argument("--plan", help="spare plan: its cells are no registers of the design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        status = run(arguments)
    except eco_patch.PatchError as error:
        print(f"eco_differs: {error}", file=sys.stderr)
        sys.exit(2)
    sys.exit(status)


def run(arguments):
    import json
    import re
    spare_pattern = None
    if arguments.plan:
        with open(arguments.plan) as source:
            prefix = json.load(source)["prefix"]
        spare_pattern = re.compile(rf"^{re.escape(prefix)}_\d+_\d+_")
    reference_netlist = eco_patch.Netlist(arguments.reference)
    netlist = eco_patch.Netlist(arguments.netlist)
    wanted = {cell for item in (reference_netlist, netlist) for cell, pins in item.instances.values() if pins}
    cells = eco_patch.read_liberty(arguments.liberty, wanted)
    for name in arguments.macros.split():
        if name in cells:
            cells[name].is_macro = True
    missing = sorted(wanted - set(cells))
    if missing:
        raise eco_patch.PatchError(f"no Liberty view of {', '.join(missing[:5])}")
    constants, skip_ports = {"scan_en": 0}, {"scan_out"}
    graph = eco_patch.Graph()
    reference = eco_patch.Design(reference_netlist, cells, graph, "reference", constants, skip_ports, spare_pattern)
    reference_points = reference.points()
    first_new = len(graph)
    design = eco_patch.Design(netlist, cells, graph, "netlist", constants, skip_ports, spare_pattern)
    points = design.points()
    reduced = eco_patch.Reduced(graph, first_new, set())
    shared = sorted(set(points) & set(reference_points))
    differ = [key for key in shared if reduced.signature(points[key]) != reduced.signature(reference_points[key])]
    lines = [f"netlist {arguments.netlist} against reference {arguments.reference}: {len(shared)} compare points "
             f"shared, {len(set(points) - set(reference_points))} only in the netlist, "
             f"{len(set(reference_points) - set(points))} only in the reference; {len(differ)} differ in simulation"]
    for key in differ:
        lines.append(f"  differs: {key}")
    if differ:
        key = differ[0]
        bit, values, count = witness(graph, reduced, points[key], reference_points[key])
        full = {graph.leaf_name[node]: reduced.signatures[node] >> bit & 1
                for node in range(1, len(graph)) if graph.is_leaf(node)}
        got, expected = evaluate_at(graph, points[key], full), evaluate_at(graph, reference_points[key], full)
        if got == expected:
            raise eco_patch.PatchError(f"the witness of {key} does not hold when evaluated again")
        lines.append(f"witness for {key}: netlist {got}, reference {expected}, with these of its {count} inputs "
                     f"(registers' states and ports):")
        lines += [f"  {name} = {value}" for name, value in values.items()]
        lines.append("verdict: differs")
    else:
        lines.append("verdict: no difference found")
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[1:6] + lines[-1:]))
    return 0 if differ else 1


if __name__ == "__main__":
    main()
