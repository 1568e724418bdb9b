#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layer_rc  # noqa: E402
import rc_structures  # noqa: E402

TOLERANCE = 0.05
CHECK_LENGTHS_UM = (30, 150)


def compare(candidate, work):
    layout = layer_rc.structures(CHECK_LENGTHS_UM)
    nets, readback, _ = layer_rc.run_extraction(layout, work, candidate=candidate)
    means = layer_rc.wire_means(layout, nets)
    rows = []

    # wires: the estimate is the per-length value times the length
    for layer in layer_rc.LAYERS:
        r_per_m, c_per_m = readback.get(("layer", layer), (0.0, 0.0))
        for length in CHECK_LENGTHS_UM:
            resistance, capacitance = means[(layer, length)]
            rows.append((layer, length, "R", r_per_m * length * 1e-6, resistance))
            rows.append((layer, length, "C", c_per_m * length * 1e-6 * 1e15, capacitance))

    # vias: the arms are taken off at the extraction's own rate
    rate = {}
    for layer in layer_rc.LAYERS:
        points = [(length, means[(layer, length)][0]) for length in CHECK_LENGTHS_UM]
        rate[layer] = layer_rc.line_fit(points)[0]
    arm = rc_structures.VIA_ARM_UM
    for probe in layout.probes:
        if probe.kind != "via":
            continue
        lower, upper = layer_rc.via_metals(probe.layer)
        extracted = nets[probe.net][1] - arm * (rate[lower] + rate[upper])
        estimated = readback.get(("layer", probe.layer), (0.0, 0.0))[0]
        rows.append((probe.layer, 0.0, "R", estimated, extracted))

    wires = {kind: readback.get(("wire", kind)) for kind in ("signal", "clock")}
    return rows, wires


def main():
    parser = argparse.ArgumentParser(description="Compare set_layer_rc values with the kit's extraction.")
    parser.add_argument("candidate", help="Tcl file with set_layer_rc and set_wire_rc commands")
    parser.add_argument("--work", default=None, help="folder for the test layout, SPEF and log")
    parser.add_argument("--report", default=None, help="write the comparison table here too")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.candidate):
        print(f"FAIL: {arguments.candidate} not found")
        return 1
    work = arguments.work or os.path.join("build", "tech", "check", os.path.splitext(os.path.basename(arguments.candidate))[0])
    rows, wires = compare(arguments.candidate, work)

    lines = [f"candidate {arguments.candidate}", "",
             f"{'layer':6} {'length_um':>9} {'unit':>4} {'estimate':>10} {'extracted':>10} {'error_pct':>9}"]
    failures = 0
    for layer, length, kind, estimated, extracted in rows:
        error = (estimated - extracted) / extracted if extracted > 0 else float("inf")
        mark = "" if abs(error) <= TOLERANCE else "  over limit"
        failures += bool(mark)
        unit = "ohm" if kind == "R" else "fF"
        lines.append(f"{layer:6} {length:9.1f} {unit:>4} {estimated:10.4f} {extracted:10.4f} {100 * error:9.2f}{mark}")
    lines.append("")
    for kind, values in wires.items():
        if not values or values[0] <= 0 or values[1] <= 0:
            failures += 1
            lines.append(f"set_wire_rc -{kind}: not set")
        else:
            lines.append(f"set_wire_rc -{kind}: {values[0] * 1e-9:.5e} kohm/um {values[1] * 1e9:.5e} fF/um")
    verdict = "PASS" if failures == 0 else f"FAIL: {failures} values off by more than {100 * TOLERANCE:.0f}% or missing"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
