import os
import subprocess
import time

import rc_structures

HERE = os.path.dirname(os.path.abspath(__file__))
EXTRACT_SCRIPT = os.path.join(HERE, "extract.tcl")
TIMEOUT_S = 900

# signals route on M2 to M7; M1, M8 and M9 are written for pin access and the supply grid analysis
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
VIAS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")
FIT_LENGTHS_UM = (10, 20, 50, 100, 200)

# estimates for nets before routing: h and v layers are averaged
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5")
CLOCK_LAYERS = ("M4", "M5")


def run_extraction(layout, work, candidate=None):
    os.makedirs(work, exist_ok=True)
    def_path = os.path.join(work, "rc_structures.def")
    spef_path = os.path.join(work, "rc_structures.spef")
    readback_path = os.path.join(work, "readback.txt")
    log_path = os.path.join(work, "extract.log")
    for stale in (spef_path, readback_path):
        if os.path.exists(stale):
            os.remove(stale)
    layout.write_def(def_path)
    environment = dict(os.environ, TECH_RC_DEF=def_path, TECH_RC_SPEF=spef_path)
    if candidate:
        environment.update(TECH_RC_CANDIDATE=os.path.abspath(candidate), TECH_RC_READBACK=readback_path)
    command = ["openroad", "-no_init", "-threads", "1", "-exit", EXTRACT_SCRIPT]
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    elapsed = time.monotonic() - start
    with open(log_path) as log:
        errors = [line.strip() for line in log if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise SystemExit("\n".join(errors + [f"OpenROAD run failed (exit {result.returncode}), see {log_path}"]))
    nets = rc_structures.read_spef(spef_path)
    for probe in layout.probes:
        if probe.net not in nets or nets[probe.net][1] is None or nets[probe.net][0] <= 0:
            raise SystemExit(f"{spef_path}: no parasitics for {probe.net}")
    readback = read_readback(readback_path) if candidate else None
    return nets, readback, elapsed


def read_readback(path):
    """Per-layer values as the estimator holds them: ohm/m and F/m for wires, ohm for vias."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] not in ("layer", "wire"):
                raise SystemExit(f"{path}: unreadable line: {line.strip()}")
            values[(words[0], words[1])] = (float(words[2]), float(words[3]))
    return values


def line_fit(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    intercept = mean_y - slope * mean_x
    worst = max(abs(slope * x + intercept - y) / y for x, y in points)
    return slope, intercept, worst


def structures(lengths):
    layout = rc_structures.Layout()
    for layer in LAYERS:
        for length in lengths:
            for phase in range(rc_structures.PHASES):
                layout.add_bundle(layer, length, phase)
    for cut in VIAS:
        layout.add_via(cut)
    return layout


def wire_means(layout, nets):
    """Resistance (ohm) and capacitance (fF) of each layer and length, averaged over the phases."""
    sums = {}
    for probe in layout.probes:
        if probe.kind != "wire":
            continue
        capacitance, resistance = nets[probe.net]
        entry = sums.setdefault((probe.layer, probe.length_um), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += resistance
        entry[2] += capacitance * 1e15
    return {key: (total_r / count, total_c / count) for key, (count, total_r, total_c) in sums.items()}


def via_metals(cut):
    number = int(cut[1:])
    return f"M{number}", f"M{number + 1}"


def fit(work):
    layout = structures(FIT_LENGTHS_UM)
    nets, _, elapsed = run_extraction(layout, work)
    samples = [(p.layer, p.length_um, p.phase, nets[p.net][1], nets[p.net][0] * 1e15) for p in layout.probes]
    means = wire_means(layout, nets)
    wires = {}
    for layer in LAYERS:
        resistance = [(length, means[(layer, length)][0]) for length in FIT_LENGTHS_UM]
        capacitance = [(length, means[(layer, length)][1]) for length in FIT_LENGTHS_UM]
        r_slope, r_intercept, r_worst = line_fit(resistance)
        c_slope, c_intercept, c_worst = line_fit(capacitance)
        wires[layer] = {
            "resistance_ohm_per_um": r_slope, "resistance_end_ohm": r_intercept, "resistance_worst_residual": r_worst,
            "capacitance_ff_per_um": c_slope, "capacitance_end_ff": c_intercept, "capacitance_worst_residual": c_worst,
        }
    vias = {}
    arm = rc_structures.VIA_ARM_UM
    for p in layout.probes:
        if p.kind != "via":
            continue
        lower, upper = via_metals(p.layer)
        total = nets[p.net][1]
        vias[p.layer] = total - arm * (wires[lower]["resistance_ohm_per_um"] + wires[upper]["resistance_ohm_per_um"])
        if vias[p.layer] <= 0:
            raise SystemExit(f"{p.layer}: extracted via resistance is not positive ({vias[p.layer]:.4f} ohm)")
    return wires, vias, samples, elapsed


def write_tcl(path, wires, vias, generator):
    lines = [f"# generated by {generator}",
             "# source after read_liberty: values are in the Liberty units, kohm and fF per um, and kohm per via",
             ""]
    lines.append("# wires")
    for layer in LAYERS:
        value = wires[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {value['resistance_ohm_per_um'] / 1000:.5e} "
                     f"-capacitance {value['capacitance_ff_per_um']:.5e}")
    lines.append("")
    lines.append("# vias")
    for cut in VIAS:
        lines.append(f"set_layer_rc -via {cut} -resistance {vias[cut] / 1000:.5e}")
    lines.append("")
    lines.append("# nets before global routing")
    lines.append(f"set_wire_rc -signal -layers {{{' '.join(SIGNAL_LAYERS)}}}")
    lines.append(f"set_wire_rc -clock -layers {{{' '.join(CLOCK_LAYERS)}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
