#!/usr/bin/env python3
import concurrent.futures
import csv
import hashlib
import os
import resource
import shlex
import signal
import statistics
import subprocess
import sys
import textwrap
import threading
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow", "tech"))

import check_layer_rc  # noqa: E402
import spef  # noqa: E402

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LAYER_LIMIT = 0.05
WIRE_LIMIT = 0.10
SLACK_LIMIT_PS = 25.0
WORST_ENDPOINTS = 500

# arcs below the finest step of the flow's timing reports carry no delay worth comparing
MIN_WIRE_DELAY_PS = 0.01

# the driver and wire resistances trade dominance where they are equal
RESISTANCE_SPLIT = 1.0
MIN_CLASS_ARCS = 20

SESSION_TIMEOUT_S = 3600
PARTS = ("layers", "wires", "slack", "timers")

# the two timers agree on an arc within this share
TIMER_AGREEMENT = 0.01


class Unavailable(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, "").strip()
    if value:
        return value
    if default is None:
        raise Unavailable(f"{name} is not set")
    return default


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Unavailable(f"cannot read {path}")
    return path


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def median(values):
    return statistics.median(values) if values else None


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def percent(value):
    return "n/a" if value is None else f"{100 * value:+.1f}%"


def paragraph(text):
    return textwrap.wrap(text, 108) + [""]


# the estimate sessions run in the router, as the flow's stages do; extraction and the timing of its SPEF
# run in OpenROAD
class Sessions:
    def __init__(self, out, threads, router=None):
        self.out = out
        self.threads = threads
        self.times = {}
        self.timers = {"openroad": ["openroad", "-exit", "-no_init"]}
        if router:
            self.timers["router"] = router

    def run(self, name, script, variables, outputs, timer="openroad"):
        log_path = os.path.join(self.out, f"{name}.log")
        environment = dict(os.environ, **variables)
        command = self.timers[timer] + ["-threads", str(self.threads), os.path.join(HERE, script)]
        start = time.monotonic()
        with open(log_path, "w") as log:
            try:
                process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
            except OSError as error:
                raise Unavailable(f"{name}: {error}")
            expired = threading.Event()

            def stop():
                expired.set()
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass

            timer = threading.Timer(SESSION_TIMEOUT_S, stop)
            timer.start()
            _, status, usage = os.wait4(process.pid, 0)
            timer.cancel()
            process.returncode = os.waitstatus_to_exitcode(status)
        self.times[name] = (time.monotonic() - start, usage.ru_maxrss / 1024 / 1024)
        with open(log_path) as log:
            text = log.read()
        if expired.is_set():
            raise Unavailable(f"{name} ran out of its {SESSION_TIMEOUT_S} s (see {log_path})")
        failure = [line for line in text.splitlines() if line.startswith("FAIL") or "[ERROR" in line]
        if process.returncode != 0 or failure:
            reason = failure[0] if failure else f"exit {process.returncode}"
            raise Unavailable(f"{name}: {reason} (see {log_path})")
        for path in outputs:
            if not os.path.isfile(path):
                raise Unavailable(f"{name} wrote no {path}")
        return text


def read_table(path, columns, numeric, words=()):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != list(columns):
            raise Unavailable(f"{path}: header {header}, expected {list(columns)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(columns):
                raise Unavailable(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            try:
                for column in numeric:
                    if row[column] not in words:
                        row[column] = float(row[column])
            except ValueError:
                raise Unavailable(f"{path}:{number}: unreadable number in {fields}")
            rows.append(row)
    if not rows:
        raise Unavailable(f"{path} holds no rows")
    return rows


ESTIMATE_VALUES = ("-h_resistance", "-v_resistance", "-h_capacitance", "-v_capacitance", "-resistance",
                   "-capacitance")
ESTIMATE_LAYERS = ("-layers", "-layer")


# the set_wire_rc lines that the flow sources before routing, one for signal and one for clock nets;
# any other line stops the check, since the timer would take it too
def read_estimate(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.replace("{", " { ").replace("}", " } ").split()
            where = f"{path}:{number}"
            if words[0] != "set_wire_rc" or len(words) < 2 or words[1] not in ("-signal", "-clock"):
                raise Unavailable(f"{where}: not a set_wire_rc -signal or -clock line: {text}")
            kind = words[1][1:]
            if kind in found:
                raise Unavailable(f"{where}: a second set_wire_rc -{kind}")
            options = {}
            position = 2
            while position < len(words):
                option = words[position]
                if option in options:
                    raise Unavailable(f"{where}: {option} is given twice")
                if option in ESTIMATE_VALUES and position + 1 < len(words):
                    try:
                        options[option] = float(words[position + 1])
                    except ValueError:
                        raise Unavailable(f"{where}: unreadable value of {option}: {words[position + 1]}")
                    if options[option] <= 0:
                        raise Unavailable(f"{where}: {option} is not positive")
                    position += 2
                elif option == "-layers" and words[position + 1:position + 2] == ["{"] and "}" in words[position:]:
                    end = words.index("}", position)
                    options[option] = " ".join(words[position + 2:end])
                    position = end + 1
                elif option == "-layer" and position + 1 < len(words):
                    options[option] = words[position + 1]
                    position += 2
                else:
                    raise Unavailable(f"{where}: unreadable option {option}")
            given = set(options)
            if not given or (given & set(ESTIMATE_LAYERS) and given - set(ESTIMATE_LAYERS)):
                raise Unavailable(f"{where}: set_wire_rc -{kind} needs either layers or values")
            found[kind] = options
    missing = [kind for kind in ("signal", "clock") if kind not in found]
    if missing:
        raise Unavailable(f"{path} sets no {' or '.join(missing)} wire values")
    return found


def estimate_text(options):
    if "-layers" in options or "-layer" in options:
        return f"layers {options.get('-layers', options.get('-layer'))}"
    resistance = [options.get(f"-{direction}_resistance", options.get("-resistance")) for direction in "hv"]
    capacitance = [options.get(f"-{direction}_capacitance", options.get("-capacitance")) for direction in "hv"]
    if None in resistance + capacitance:
        return " ".join(f"{name} {value:g}" for name, value in options.items())
    return (f"{resistance[0] * 1000:.2f} and {resistance[1] * 1000:.2f} ohm/um, "
            f"{capacitance[0]:.4f} and {capacitance[1]:.4f} fF/um (horizontal and vertical)")


# the estimate sees the routed layout as the placement and clock-tree stages see theirs, with no signal wire:
# the router's own estimate from the rules counts the wires around a net where there are any
ROUTING_STATEMENTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def without_wires(source, target):
    nets = routing = False
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            text = line.strip()
            if text.startswith("NETS "):
                nets = True
            elif text.startswith("END NETS"):
                nets = False
            if nets and (routing or text.startswith(ROUTING_STATEMENTS)):
                if text.startswith(ROUTING_STATEMENTS):
                    routing = True
                    dropped += 1
                elif not text.startswith("NEW ") and text.startswith(("+ ", "- ")):
                    routing = False
                if routing:
                    if text.endswith(";"):
                        writer.write("  ;\n")
                        routing = False
                    continue
            writer.write(line)
    if nets or dropped == 0:
        raise Unavailable(f"{source}: {'no end of the NETS section' if nets else 'no routed net'}")
    return dropped


ARC_COLUMNS = ("net", "driver", "load", "clock", "constant", "macro", "drive_kohm", "wire_ff", "rise_ps",
               "fall_ps")
SLACK_COLUMNS = ("endpoint", "slack_ps")


def read_arcs(path):
    arcs = {}
    for row in read_table(path, ARC_COLUMNS, ("drive_kohm", "wire_ff", "rise_ps", "fall_ps"), ("port",)):
        key = (row["driver"], row["load"])
        if key in arcs:
            raise Unavailable(f"{path}: arc {key[0]} -> {key[1]} is listed twice")
        row["delay_ps"] = (row["rise_ps"] + row["fall_ps"]) / 2
        arcs[key] = row
    return arcs


def read_slacks(path):
    slacks = {}
    for row in read_table(path, SLACK_COLUMNS, ("slack_ps",)):
        if row["endpoint"] in slacks:
            raise Unavailable(f"{path}: endpoint {row['endpoint']} is listed twice")
        slacks[row["endpoint"]] = row["slack_ps"]
    return slacks


class Report:
    def __init__(self):
        self.sections = []
        self.notes = [("generator", "checks/correlation/correlate.py")]
        self.figures = []
        self.passes = []
        self.failures = []

    def section(self, title, lines):
        self.sections.append((title, lines))

    def figure(self, name, value):
        self.figures.append((name, value))

    def judge(self, topic, problems, lines):
        if problems:
            self.failures.append(topic)
            lines.append(f"FAIL {topic}: {'; '.join(problems)}")
        else:
            self.passes.append(topic)
            lines.append(f"PASS {topic}")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def layer_part(report, candidate, work):
    rows, _ = check_layer_rc.compare(candidate, work)
    errors = {}
    for layer, length, kind, estimated, extracted in rows:
        if layer in LAYERS:
            error = (estimated - extracted) / extracted if extracted > 0 else float("inf")
            errors[(layer, kind, length)] = error
    lengths = check_layer_rc.CHECK_LENGTHS_UM
    lines = paragraph(f"Values of {candidate} against the kit's extraction of test wires at {lengths[0]} and "
                      f"{lengths[1]} um. The limit is {100 * LAYER_LIMIT:.0f}% on every value.")
    body = []
    problems = []
    worst = 0.0
    for layer in LAYERS:
        cells = [layer]
        layer_worst = 0.0
        for kind in ("R", "C"):
            for length in lengths:
                if (layer, kind, length) not in errors:
                    raise Unavailable(f"the layer check gave no {kind} value for {layer} at {length} um")
                error = errors[(layer, kind, length)]
                cells.append(f"{100 * error:+.2f}")
                report.figure(f"layer_{layer}_{kind}_{length}um_pct", f"{100 * error:.2f}")
                layer_worst = max(layer_worst, abs(error))
                if abs(error) > LAYER_LIMIT:
                    name = "resistance" if kind == "R" else "capacitance"
                    problems.append(f"{layer} {name} off by {100 * error:+.1f}% at {length} um")
        cells.append("over" if layer_worst > LAYER_LIMIT else "within")
        body.append(cells)
        worst = max(worst, layer_worst)
    header = ["layer"] + [f"{kind} {length} um (%)" for kind in ("R", "C") for length in lengths] + ["limit"]
    lines += table(header, body)
    lines.append("")
    report.figure("layer_worst_error_pct", f"{100 * worst:.2f}")
    report.judge("layers", problems, lines)
    return lines


def wire_part(report, estimated, extracted, spef_path, estimate_path, estimate):
    if set(estimated) != set(extracted):
        raise Unavailable(f"the two sessions list different arcs ({len(set(estimated) ^ set(extracted))} differ)")
    unlike = [key for key, arc in extracted.items() if arc["constant"] != estimated[key]["constant"]]
    if unlike:
        raise Unavailable(f"the two sessions differ on the constants of {len(unlike)} arcs, such as {unlike[0]}")
    counts = {"arcs": len(extracted), "clock": 0, "constant": 0, "port": 0, "tie": 0}
    wanted = {}
    kept = []
    for key, arc in extracted.items():
        if arc["clock"] == "1":
            counts["clock"] += 1
        elif arc["constant"] == "1":
            counts["constant"] += 1
        elif arc["drive_kohm"] == "port":
            counts["port"] += 1
        elif arc["drive_kohm"] <= 0:
            counts["tie"] += 1
        else:
            kept.append(key)
            wanted.setdefault(arc["net"], {}).setdefault(key[0], []).append(key[1])
    try:
        resistances = {}
        for pairs in spef.path_resistances(spef_path, wanted).values():
            resistances.update(pairs)
    except (spef.SpefError, OSError) as error:
        raise Unavailable(str(error))

    classes = {"short": [], "long": []}
    small = {"short": 0, "long": 0}
    bands = {}
    for key in kept:
        arc = extracted[key]
        ratio = resistances[key] / (arc["drive_kohm"] * 1000)
        kind = "long" if ratio >= RESISTANCE_SPLIT else "short"
        band = next(edge for edge in (0.01, 0.03, 0.1, 0.3, 1.0, 3.0, float("inf")) if ratio < edge)
        bands.setdefault(band, []).append(key)
        if arc["delay_ps"] < MIN_WIRE_DELAY_PS:
            small[kind] += 1
            continue
        classes[kind].append(key)

    def error(key):
        return estimated[key]["delay_ps"] / extracted[key]["delay_ps"] - 1

    def capacitance_error(key):
        value = extracted[key]["wire_ff"]
        return estimated[key]["wire_ff"] / value - 1 if value > 0 else None

    if estimate is None:
        values = ("The router's own estimate model sets its values from the kit's extraction rules, as that "
                  "file asks, with no values of the project.")
    else:
        values = (f"Its signal nets take {estimate_text(estimate['signal'])}, and the clock nets above the leaf "
                  f"level {estimate_text(estimate['clock'])}.")
    lines = paragraph(
        "The estimate is estimate_parasitics -placement on the routed layout with its signal wires taken out, "
        "timed in the router as the flow's stages time it, after the layer values and then the wire estimate of "
        f"{estimate_path} are sourced. {values} The extraction reads the same layout with the kit's rules in a "
        "session of OpenROAD, and its SPEF is read back there. The wire delay of an arc is the late delay of "
        "the timer's wire edge from the driver pin to the load pin, averaged over rise and fall.")
    lines += paragraph(
        "An arc is short and capacitance dominated when the extracted resistance of the way from its driver to "
        "its load (Rw) is below the Liberty drive resistance of the driver (Rd), and long and resistance "
        "dominated otherwise. This follows td = (Rd + Rw)(Cf + Cw) in the article \"Parasitic Interconnect "
        "Corner (RC Corner) - Part 2\", chapter 2, \"Parasitic Interconnect Corner (RC Corner)\".")
    lines += paragraph(
        f"Of {counts['arcs']} arcs, {counts['clock']} on clock nets, {counts['constant']} on nets that the "
        f"mode's case analysis holds constant (which are never timed, and which the router leaves without an "
        f"estimate), {counts['port']} driven by block ports and {counts['tie']} driven by tie cells are left out, "
        f"and so are {small['short']} short and {small['long']} long arcs below {MIN_WIRE_DELAY_PS} ps of "
        "extracted delay.")
    body = []
    problems = []
    for kind, title in (("short", "short, C dominated (Rw < Rd)"), ("long", "long, R dominated (Rw >= Rd)")):
        keys = classes[kind]
        if len(keys) < MIN_CLASS_ARCS:
            raise Unavailable(f"{len(keys)} {kind} arcs to score, fewer than {MIN_CLASS_ARCS}")
        errors = [error(key) for key in keys]
        middle = median(errors)
        capacitance = median([value for value in map(capacitance_error, keys) if value is not None])
        extracted_delay = median([extracted[key]["delay_ps"] for key in keys])
        memories = sum(extracted[key]["macro"] == "1" for key in keys)
        body.append([title, len(keys), memories, f"{extracted_delay:.3f}", percent(middle),
                     percent(quantile(errors, 0.1)), percent(quantile(errors, 0.9)), percent(capacitance),
                     "over" if abs(middle) > WIRE_LIMIT else "within"])
        report.figure(f"wire_{kind}_arcs", len(keys))
        report.figure(f"wire_{kind}_median_error_pct", f"{100 * middle:.2f}")
        report.figure(f"wire_{kind}_wire_cap_median_error_pct", f"{100 * capacitance:.2f}")
        if abs(middle) > WIRE_LIMIT:
            problems.append(f"{kind} arcs estimated {percent(middle)} off the extraction at the median")
    lines += table(["class", "arcs", "from memories", "extracted ps", "median", "10%", "90%", "wire cap", "limit"],
                   body)
    lines.append("")
    lines += paragraph(
        f"The limit is {100 * WIRE_LIMIT:.0f}% on the median of estimated / extracted - 1, shown with its 10% "
        "and 90% quantiles. The extracted delay is the class median. The wire cap column is the median error of "
        "the net's wire capacitance, which enters the driver's own delay rather than the wire's.")
    lines += ["Arcs by Rw / Rd, with no delay left out:", ""]
    body = []
    low = 0.0
    for band in sorted(bands):
        keys = bands[band]
        errors = [error(key) for key in keys]
        name = f"{low:g} to {band:g}" if band != float("inf") else f"{low:g} and above"
        body.append([name, len(keys), f"{median([extracted[key]['delay_ps'] for key in keys]):.3f}",
                     percent(median(errors))])
        low = band
    lines += table(["Rw / Rd", "arcs", "extracted ps", "median"], body)
    lines.append("")
    report.figure("wire_arcs_left_out", counts["clock"] + counts["constant"] + counts["port"] + counts["tie"]
                  + sum(small.values()))
    report.judge("wire delay", problems, lines)
    return lines


def timers_part(report, router, openroad, router_slacks, openroad_slacks, ranged=frozenset()):
    if set(router) != set(openroad):
        raise Unavailable(f"the two timers list different arcs ({len(set(router) ^ set(openroad))} differ)")
    constants = [key for key, arc in openroad.items() if arc["constant"] == "1"]
    unestimated = sum(router[key]["delay_ps"] == 0 for key in constants)
    # OpenROAD has no layer ranges, so the arcs of nets that hold one are timed on other layers there
    on_ranged = [key for key, arc in openroad.items() if arc["net"].replace("\\", "") in ranged]
    ranged_nets = {openroad[key]["net"].replace("\\", "") for key in on_ranged}
    if ranged and ranged_nets != set(ranged):
        raise Unavailable(f"{len(set(ranged) - ranged_nets)} nets with a layer range have no arc, such as "
                          f"{sorted(set(ranged) - ranged_nets)[0]}")
    left_out = set(on_ranged)
    ratios = []
    apart = 0
    for key, arc in openroad.items():
        if arc["constant"] == "1" or arc["delay_ps"] < MIN_WIRE_DELAY_PS or key in left_out:
            continue
        ratio = router[key]["delay_ps"] / arc["delay_ps"] - 1
        ratios.append(ratio)
        apart += abs(ratio) > TIMER_AGREEMENT
    if len(ratios) < MIN_CLASS_ARCS:
        raise Unavailable(f"{len(ratios)} arcs to compare between the timers")
    common = set(router_slacks) & set(openroad_slacks)
    worst = min(router_slacks[name] for name in common), min(openroad_slacks[name] for name in common)
    lines = paragraph(
        "The estimate of the wire-delay part, timed again in OpenROAD with the same layout, constraints, layer "
        "values and wire estimate, against the router's timing of it. This compares the two timers and is not "
        "judged against a limit. OpenROAD cannot give nets a layer range, so the arcs of the nets that hold one "
        "are left out.")
    lines += table(["figure", "value"], [
        ["arcs compared, 0.01 ps and more", len(ratios)],
        ["median of router / OpenROAD - 1", percent(median(ratios))],
        ["0.1% and 99.9% quantiles", f"{percent(quantile(ratios, 0.001))} and {percent(quantile(ratios, 0.999))}"],
        [f"arcs more than {100 * TIMER_AGREEMENT:.0f}% apart", apart],
        ["arcs on constant nets, without a router estimate", f"{unestimated} of {len(constants)}"],
        ["arcs on nets with a layer range, left out", f"{len(on_ranged)} on {len(ranged_nets)} nets"],
        ["endpoints, router and OpenROAD", f"{len(router_slacks)} and {len(openroad_slacks)}"],
        ["worst setup slack over common endpoints (ps)", f"{worst[0]:.2f} and {worst[1]:.2f}"]])
    lines.append("")
    report.figure("timers_arcs", len(ratios))
    report.figure("timers_median_pct", f"{100 * median(ratios):.3f}")
    report.figure("timers_q001_pct", f"{100 * quantile(ratios, 0.001):.2f}")
    report.figure("timers_q999_pct", f"{100 * quantile(ratios, 0.999):.2f}")
    report.figure("timers_arcs_apart", apart)
    report.figure("timers_constant_arcs", len(constants))
    report.figure("timers_constant_arcs_unestimated", unestimated)
    report.figure("timers_ranged_arcs", len(on_ranged))
    return lines


def slack_part(report, post_cts, post_route, route_estimated):
    if len(post_route) < WORST_ENDPOINTS:
        raise Unavailable(f"{len(post_route)} constrained endpoints after routing, fewer than {WORST_ENDPOINTS}")
    worst = sorted(post_route, key=lambda name: (post_route[name], name))[:WORST_ENDPOINTS]
    missing = [name for name in worst if name not in post_cts]
    if missing:
        raise Unavailable(f"{len(missing)} of the {WORST_ENDPOINTS} worst endpoints are not timed after the clock "
                          f"tree, such as {missing[0]}")
    route = median([post_route[name] for name in worst])
    cts = median([post_cts[name] for name in worst])
    difference = median([post_route[name] - post_cts[name] for name in worst])
    lines = paragraph(
        f"Setup slack at SS in func over the {WORST_ENDPOINTS} worst endpoints after routing, without any stage "
        "margin. After the clock tree the layout is timed with the placement estimate, and after routing with "
        "the extracted SPEF.")
    body = [["after the clock tree, estimated", f"{cts:.1f}", f"{min(post_cts[name] for name in worst):.1f}"],
            ["after routing, extracted", f"{route:.1f}", f"{post_route[worst[0]]:.1f}"]]
    if route_estimated is not None:
        estimate = median([route_estimated[name] for name in worst if name in route_estimated])
        body.append(["after routing, estimated", f"{estimate:.1f}",
                     f"{min(route_estimated[name] for name in worst if name in route_estimated):.1f}"])
        report.figure("slack_route_estimated_median_ps", f"{estimate:.1f}")
    lines += table(["layout", "median slack (ps)", "worst of the set (ps)"], body)
    lines.append("")
    lines += paragraph(
        f"The median of the difference, routed less clock tree, is {difference:+.1f} ps against a limit of "
        f"-{SLACK_LIMIT_PS:g} ps. The last row, where present, times the routed layout with the placement "
        "estimate over the same endpoints.")
    report.figure("slack_post_cts_median_ps", f"{cts:.1f}")
    report.figure("slack_post_route_median_ps", f"{route:.1f}")
    report.figure("slack_median_difference_ps", f"{difference:.1f}")
    problems = []
    if difference < -SLACK_LIMIT_PS:
        problems.append(f"routed slack is {-difference:.1f} ps worse at the median, more than {SLACK_LIMIT_PS:g} ps")
    report.judge("slack", problems, lines)
    return lines


def correlate(report, inputs):
    out = setting("CORRELATION_OUT")
    os.makedirs(out, exist_ok=True)
    parts = setting("CORRELATION_PARTS", " ".join(PARTS)).split()
    unknown = [part for part in parts if part not in PARTS]
    if unknown or not parts:
        raise Unavailable(f"CORRELATION_PARTS names {unknown or 'nothing'}; the parts are {', '.join(PARTS)}")
    jobs = int(setting("CORRELATION_JOBS", "1"))
    router = shlex.split(setting("CORRELATION_ROUTER"))
    sessions = Sessions(out, int(setting("CORRELATION_THREADS", "1")), router)
    for name in os.listdir(out):
        if name.endswith((".tsv", ".log")) or name in ("routed.spef", "report.txt", "correlation.figures",
                                                       "routed_without_wires.def"):
            os.remove(os.path.join(out, name))

    layer_rc = readable(setting("CORRELATION_LAYER_RC"))
    files = [layer_rc]
    inputs.append(("layer values", layer_rc))
    timed = {"wires", "slack", "timers"} & set(parts)
    estimate_path = None
    estimate = None
    if timed:
        estimate_path = readable(setting("CORRELATION_WIRE_ESTIMATE"))
        # values: set_wire_rc lines of the project; rules: the router's own estimate from the kit's rules,
        # sourced as it stands
        model = setting("CORRELATION_ESTIMATE_MODEL", "values")
        if model not in ("values", "rules"):
            raise Unavailable(f"CORRELATION_ESTIMATE_MODEL is {model}, not values or rules")
        if model == "values":
            estimate = read_estimate(estimate_path)
        elif "timers" in parts:
            raise Unavailable("the timers part needs an estimate of values, which OpenROAD can read")
        files.append(estimate_path)
        inputs.append(("wire estimate", f"{estimate_path}, {'values' if estimate else 'the router from the rules'}"))
        for name in ("FLOW_LEF", "FLOW_LIBERTY"):
            for path in setting(name).split():
                readable(path)
        readable(os.path.join(setting("FLOW_PLATFORM"), "rcx_patterns.rules"))
        sdc = readable(setting("CORRELATION_SDC"))
        routed = readable(setting("CORRELATION_ROUTED_DEF"))
        files += [sdc, routed]
        inputs += [("routed layout", routed), ("constraints", f"{sdc}, SS Liberty, propagated clocks")]
        given = os.environ.get("CORRELATION_SPEF", "").strip()
        spef_path = readable(given) if given else os.path.join(out, "routed.spef")
        files += [given] if given else []
        inputs.append(("parasitics", f"{spef_path}, {'as given' if given else 'extracted here'}"))
    if "slack" in parts:
        cts_def = readable(setting("CORRELATION_CTS_DEF"))
        files.append(cts_def)
        inputs.append(("post-CTS layout", cts_def))
    # the layer ranges that the flow gave the long nets, one file for each layout, which the router's
    # sessions give the nets again; a layout of a flow without ranges has none
    ranges = {}
    for key, name, part in (("routed", "CORRELATION_ROUTED_RANGES", timed), ("cts", "CORRELATION_CTS_RANGES",
                                                                            "slack" in parts)):
        given_ranges = os.environ.get(name, "").strip()
        if given_ranges and part:
            ranges[key] = readable(given_ranges)
    net_layers = readable(setting("CORRELATION_NET_LAYERS")) if ranges else ""
    for key, value in ranges.items():
        files.append(value)
        with open(value) as handle:
            count = sum(1 for line in handle if line.strip())
        inputs.append((f"{key} ranges", f"{value}, {count} nets, given again by {net_layers}"))
        report.notes.append((f"layer ranges of the {'routed' if key == 'routed' else 'post-CTS'} layout",
                             f"{count} nets"))
    before = {path: fingerprint(path) for path in files}
    named = [("layout", routed)] if timed else []
    named += [("post_cts_layout", cts_def)] if "slack" in parts else []
    named += [("wire_estimate", estimate_path)] if estimate_path else []
    for name, value in named:
        report.figure(f"{name}_sha256", before[value][:12])
    column = os.environ.get("CORRELATION_COLUMN", "").strip()
    if column:
        report.notes.append(("column", column))
    titles = {"layout": "layout", "post_cts_layout": "post-CTS layout", "wire_estimate": "wire estimate"}
    report.notes += [(titles[name], f"{os.path.basename(value)}, sha256 {before[value][:12]}") for name, value in named]
    inputs[:] = [(name, f"{value} (sha256 {before[value]})" if value in before else value) for name, value in inputs]

    def path(name):
        return os.path.join(out, name)

    def layers():
        begin = time.monotonic()
        try:
            return layer_part(report, layer_rc, path("layer_rc"))
        finally:
            sessions.times["layer check"] = (time.monotonic() - begin, None)

    def extracted_session():
        if not given:
            sessions.run("extraction", "extract.tcl", {"EXTRACT_DEF": routed, "EXTRACT_SPEF": spef_path}, [spef_path])
        variables = {"TIMING_DEF": routed, "TIMING_SDC": sdc, "TIMING_SPEF": spef_path,
                     "TIMING_SLACKS": path("slacks_routed_extracted.tsv"), "TIMING_ARCS": ""}
        if "wires" in parts:
            variables["TIMING_ARCS"] = path("arcs_extracted.tsv")
        outputs = [value for key, value in variables.items() if key in ("TIMING_SLACKS", "TIMING_ARCS") and value]
        sessions.run("routed_extracted", "timing.tcl", variables, outputs)

    def estimated_session(timer="router", suffix=""):
        arcs, slacks = path(f"arcs_estimated{suffix}.tsv"), path(f"slacks_routed_estimated{suffix}.tsv")
        variables = {"TIMING_DEF": placed, "TIMING_SDC": sdc, "TIMING_SPEF": "", "TIMING_LAYER_RC": layer_rc,
                     "TIMING_WIRE_ESTIMATE": estimate_path, "TIMING_ARCS": arcs, "TIMING_SLACKS": slacks,
                     "TIMING_LAYER_RANGES": "", "TIMING_NET_LAYERS": net_layers}
        # OpenROAD has no layer ranges; the estimate of values that it times does not read them
        if timer == "router" and "routed" in ranges:
            variables["TIMING_LAYER_RANGES"] = ranges["routed"]
        sessions.run(f"routed_estimated{suffix}", "timing.tcl", variables, [arcs, slacks], timer)

    def cts_session():
        sessions.run("cts_estimated", "timing.tcl",
                     {"TIMING_DEF": cts_def, "TIMING_SDC": sdc, "TIMING_SPEF": "", "TIMING_LAYER_RC": layer_rc,
                      "TIMING_WIRE_ESTIMATE": estimate_path, "TIMING_ARCS": "",
                      "TIMING_SLACKS": path("slacks_cts_estimated.tsv"),
                      "TIMING_LAYER_RANGES": ranges.get("cts", ""), "TIMING_NET_LAYERS": net_layers},
                     [path("slacks_cts_estimated.tsv")], "router")

    placed = path("routed_without_wires.def")
    if {"wires", "slack", "timers"} & set(parts):
        begin = time.monotonic()
        dropped = without_wires(routed, placed)
        sessions.times["wires taken out"] = (time.monotonic() - begin, None)
        inputs.append(("estimated layout", f"{placed}, the routed layout without the wires of {dropped} nets"))

    work = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        if "layers" in parts:
            work["layers"] = pool.submit(layers)
        if {"wires", "slack"} & set(parts):
            work["extracted"] = pool.submit(extracted_session)
        if {"wires", "slack", "timers"} & set(parts):
            work["estimated"] = pool.submit(estimated_session)
        if "timers" in parts:
            work["estimated_openroad"] = pool.submit(estimated_session, "openroad", "_openroad")
        if "slack" in parts:
            work["cts"] = pool.submit(cts_session)
    results = {}
    problems = []
    for name, future in work.items():
        try:
            results[name] = future.result()
        except SystemExit as error:
            problems.append(f"{name}: {error}")
        except Unavailable as error:
            problems.append(str(error))
    if "layers" in results:
        report.section("Layer resistance and capacitance", results["layers"])
    changed = [path for path in files if fingerprint(path) != before[path]]
    if changed:
        problems.append(f"{', '.join(changed)} changed while the check ran")
    if problems:
        raise Unavailable("; ".join(problems))

    if "wires" in parts:
        lines = wire_part(report, read_arcs(path("arcs_estimated.tsv")), read_arcs(path("arcs_extracted.tsv")),
                          spef_path, estimate_path, estimate)
        report.section("Wire delay", lines)
    if "timers" in parts:
        ranged = set()
        if "routed" in ranges:
            with open(ranges["routed"]) as handle:
                ranged = {line.split("\t")[0].replace("\\", "") for line in handle if line.strip()}
        lines = timers_part(report, read_arcs(path("arcs_estimated.tsv")), read_arcs(path("arcs_estimated_openroad.tsv")),
                            read_slacks(path("slacks_routed_estimated.tsv")),
                            read_slacks(path("slacks_routed_estimated_openroad.tsv")), ranged)
        report.section("Estimate in the router and in OpenROAD", lines)
    if "slack" in parts:
        route_estimated = read_slacks(path("slacks_routed_estimated.tsv"))
        lines = slack_part(report, read_slacks(path("slacks_cts_estimated.tsv")),
                           read_slacks(path("slacks_routed_extracted.tsv")), route_estimated)
        report.section("Slack", lines)
    return sessions


def main():
    start = time.monotonic()
    report = Report()
    inputs = []
    unavailable = None
    sessions = None
    try:
        sessions = correlate(report, inputs)
    except Unavailable as error:
        unavailable = str(error)
    except Exception as error:
        unavailable = f"{type(error).__name__}: {error}"
    out = os.environ.get("CORRELATION_OUT", "").strip()

    lines = ["Correlation of estimates with extraction", ""]
    lines.append("Inputs")
    lines += [f"  {name:16} {value}" for name, value in inputs] + [""]
    for title, body in report.sections:
        lines += [title, ""] + [line if not line or line.startswith(("PASS ", "FAIL ")) else f"  {line}"
                                for line in body] + [""]
    lines.append("Run")
    lines.append("")
    if sessions:
        for name, (seconds, gigabytes) in sessions.times.items():
            memory = "" if gigabytes is None else f"  {gigabytes:5.2f} GB"
            lines.append(f"  {name:20} {seconds:7.1f} s{memory}")
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    lines += [f"  {'whole check':20} {time.monotonic() - start:7.1f} s  {peak:5.2f} GB at the largest session", ""]
    if unavailable:
        lines.append(f"FAIL check: {unavailable}")
    lines.append(f"{len(report.passes)} passed, {len(report.failures) + bool(unavailable)} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out and os.path.isdir(out):
        with open(os.path.join(out, "report.txt"), "w") as handle:
            handle.write(text)
        with open(os.path.join(out, "correlation.figures"), "w") as handle:
            for name, value in report.notes:
                handle.write(f"# {name}: {value}\n")
            for name, value in report.figures:
                handle.write(f"{name:36} {value}\n")
    if unavailable:
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
