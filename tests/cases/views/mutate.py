#!/usr/bin/env python3
import importlib.util
import os
import re
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location(
    "check_views", os.path.join(HERE, "..", "..", "..", "checks", "views", "check_views.py"))
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)

# each case with the part of the check that must fail and a text that its report must hold
CASES = {
    "lef_pin_side": ("lef", "pin req0_valid on south edge, specified north"),
    "lef_pin_layer": ("lef", "pin req0_valid on M3, the north edge takes"),
    "lef_pin_missing": ("lef", "no pin for port ring_out_valid"),
    "lef_size": ("lef", "size "),
    "lef_channel_obstructed": ("lef", "M7 obstructed in the channel"),
    "lef_m7_open": ("lef", "M7 is open over"),
    "lef_supply_layer": ("lef", "supply pin VDD on ['M8']"),
    "lef_truncated": ("lef", "cannot check:"),
    "pins_order": ("pins", "on the north edge"),
    "pins_position": ("pins", "listed as north"),
    "liberty_arcs": ("liberty", "ss: budgeted port req0_valid has no arc or constraint"),
    "liberty_pin": ("liberty", "tt: no pin ring_out_valid"),
    "liberty_corner": ("liberty", "does not fall from SS to TT to FF"),
    "liberty_fast_missing": ("liberty", "fast ss: cannot read"),
    "liberty_fast_library": ("liberty", "partitioner_fast_tt.lib: library ['partitioner_tt']"),
    "spef_net": ("spef", "unannotated net req0_valid"),
    "spef_missing": ("spef", "cannot check: cannot read"),
    "sdc_port": ("sdc", "func: [WARNING"),
    "sdc_pin": ("sdc", "shift: "),
    "sdc_fast_period": ("sdc", "fast func: clk period 1.000 ns, not the 0.909 ns"),
    "sdc_fast_missing": ("sdc", "fast func: no SDC view partitioner_fast.func.sdc"),
    "sdc_period": ("sdc", "func: clk period 0.909 ns, not the 1.000 ns"),
    "netlists_physical": ("netlists", "physical cells, "),
    "gds_top": ("gds", "top cells ['other']"),
    "shift_arc": ("shift", "ss: scan_out[3] has no arc"),
    "shift_setup": ("shift", "ff: scan_in[5] setup to clk differs by -3."),
}


def read(path):
    with open(path) as handle:
        return handle.read()


def replace_file(path, text):
    """The views of a case are hard links to the good ones, so an edit writes a new file."""
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"'{old[:60]}' appears {text.count(old)} times")
    return text.replace(old, new)


def block(text, start):
    """From the group's opening line to its closing brace."""
    begin = text.index(start)
    depth = 0
    for index in range(text.index("{", begin), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return begin, index + 1
    raise SystemExit(f"{start} does not close")


def lef_pin(text, name):
    return re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)


def mutate(case, views, top, design_path):
    lef = os.path.join(views, top + ".lef")
    if case == "lef_pin_side":
        text = read(lef)
        pin = lef_pin(text, "req0_valid").group(0)
        rect = re.search(r"RECT (\S+) (\S+) (\S+) (\S+) ;", pin)
        height = float(rect.group(4)) - float(rect.group(2))
        moved = pin.replace(rect.group(0), f"RECT {rect.group(1)} 0.000 {rect.group(3)} {height:.3f} ;")
        replace_file(lef, once(text, pin, moved))
    elif case == "lef_pin_layer":
        text = read(lef)
        pin = lef_pin(text, "req0_valid").group(0)
        replace_file(lef, once(text, pin, re.sub(r"LAYER M\d ;", "LAYER M3 ;", pin)))
    elif case == "lef_pin_missing":
        text = read(lef)
        replace_file(lef, once(text, lef_pin(text, "ring_out_valid").group(0), ""))
    elif case == "lef_size":
        text = read(lef)
        size = re.search(r"SIZE (\S+) BY", text)
        replace_file(lef, once(text, size.group(0), f"SIZE {float(size.group(1)) + 0.054:.3f} BY"))
    elif case == "lef_channel_obstructed":
        design = check_views.Design(design_path)
        x0, y0, x1, y1 = design.channels()[0]
        units = design.units
        text = read(lef)
        middle = (x0 + x1) / 2
        rect = f"RECT {middle / units:.3f} {y0 / units:.3f} {(middle + 200) / units:.3f} {y1 / units:.3f} ;"
        replace_file(lef, re.sub(r"(\n    LAYER M7 ;\n)", r"\g<1>      %s\n" % rect, text, count=1))
    elif case == "lef_m7_open":
        text = read(lef)
        obstructions = text[text.index("\n  OBS\n"):]
        layer = re.search(r"\n    LAYER M7 ;\n((?:      RECT .*\n)+)", obstructions)
        rects = layer.group(1).splitlines(keepends=True)
        widest = max(rects, key=lambda line: float(line.split()[3]) - float(line.split()[1]))
        replace_file(lef, once(text, layer.group(0), layer.group(0).replace(widest, "", 1)))
    elif case == "lef_supply_layer":
        text = read(lef)
        pin = lef_pin(text, "VDD").group(0)
        replace_file(lef, once(text, pin, pin.replace("LAYER M9 ;", "LAYER M8 ;")))
    elif case == "lef_truncated":
        text = read(lef)
        replace_file(lef, text[:len(text) // 2])
    elif case in ("pins_order", "pins_position"):
        path = os.path.join(views, top + ".pins")
        lines = read(path).splitlines(keepends=True)
        rows = [index for index, line in enumerate(lines) if line.split()[1:2] == ["north"]]
        first, second = rows[10], rows[11]
        if case == "pins_order":
            lines[first], lines[second] = lines[second], lines[first]
        else:
            name, edge, layer, position = lines[first].split()
            lines[first] = f"{name} {edge} {layer} {float(position) + 0.048:.3f}\n"
        replace_file(path, "".join(lines))
    elif case == "liberty_arcs":
        path = os.path.join(views, top + "_ss.lib")
        text = read(path)
        begin, end = block(text, 'pin("req0_valid")')
        pin = text[begin:end]
        while "timing()" in pin:
            timing_begin, timing_end = block(pin, "timing()")
            pin = pin[:timing_begin] + pin[timing_end:]
        replace_file(path, text[:begin] + pin + text[end:])
    elif case == "liberty_pin":
        path = os.path.join(views, top + "_tt.lib")
        text = read(path)
        begin, end = block(text, 'pin("ring_out_valid")')
        replace_file(path, text[:begin] + text[end:])
    elif case == "liberty_corner":
        text = read(os.path.join(views, top + "_ss.lib"))
        replace_file(os.path.join(views, top + "_ff.lib"), once(text, f"library ({top}_ss)", f"library ({top}_ff)"))
    elif case == "liberty_fast_missing":
        os.remove(os.path.join(views, top + "_fast_ss.lib"))
    elif case == "liberty_fast_library":
        replace_file(os.path.join(views, top + "_fast_tt.lib"), read(os.path.join(views, top + "_tt.lib")))
    elif case == "spef_net":
        path = os.path.join(views, top + ".spef")
        text = read(path)
        index = re.search(r"^(\*\d+) req0_valid$", text, re.M).group(1)
        net = re.search(r"^\*D_NET %s .*?^\*END\n" % re.escape(index), text, re.M | re.S)
        replace_file(path, text[:net.start()] + text[net.end():])
    elif case == "spef_missing":
        os.remove(os.path.join(views, top + ".spef"))
    elif case == "sdc_port":
        path = os.path.join(views, top + ".func.sdc")
        text = read(path)
        line = re.search(r"^set_input_delay .*\[get_ports \{req0_valid\}\]$", text, re.M).group(0)
        replace_file(path, once(text, line, line.replace("{req0_valid}", "{req0_valld}")))
    elif case == "sdc_pin":
        path = os.path.join(views, top + ".shift.sdc")
        text = read(path)
        line = re.search(r"^set_output_delay .*-reference_pin \[get_pins \{[^}]*\}\].*$", text, re.M).group(0)
        changed = re.sub(r"(-reference_pin \[get_pins \{[^}]*)/(\w+)\}", r"\1_gone/\2}", line)
        replace_file(path, once(text, line, changed))
    elif case == "sdc_fast_period":
        replace_file(os.path.join(views, top + "_fast.func.sdc"), read(os.path.join(views, top + ".func.sdc")))
    elif case == "sdc_fast_missing":
        os.remove(os.path.join(views, top + "_fast.func.sdc"))
    elif case == "sdc_period":
        replace_file(os.path.join(views, top + ".func.sdc"), read(os.path.join(views, top + "_fast.func.sdc")))
    elif case == "netlists_physical":
        replace_file(os.path.join(views, top + ".v"), read(os.path.join(views, top + ".physical.v")))
    elif case == "gds_top":
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("other")
        design = check_views.Design(design_path)
        cell.shapes(layout.layer(235, 0)).insert(db.Box(*design.die))
        path = os.path.join(views, top + ".gds")
        layout.write(path + ".new.gds")
        os.replace(path + ".new.gds", path)
    elif case == "shift_arc":
        path = os.path.join(views, top + "_shift_ss.lib")
        text = read(path)
        begin, end = block(text, 'pin("scan_out[3]")')
        pin = text[begin:end]
        while "timing()" in pin:
            timing_begin, timing_end = block(pin, "timing()")
            pin = pin[:timing_begin] + pin[timing_end:]
        replace_file(path, text[:begin] + pin + text[end:])
    elif case == "shift_setup":
        path = os.path.join(views, top + "_shift_ff.lib")
        text = read(path)
        begin, end = block(text, 'pin("scan_in[5]")')
        pin = text[begin:end]
        setup = re.search(r"timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : setup_rising;", pin)
        timing_begin, timing_end = block(pin, setup.group(0))

        # every entry of the setup tables 3 ps later
        def later(values):
            return re.sub(r"-?[\d.]+", lambda number: f"{float(number.group(0)) + 3:.2f}", values.group(0))
        changed = re.sub(r'values\((?:\s*"[^"]*",?\\?)+\s*\)', later, pin[timing_begin:timing_end])
        if changed == pin[timing_begin:timing_end]:
            raise SystemExit("no setup table of scan_in[5] to change")
        replace_file(path, text[:begin] + pin[:timing_begin] + changed + pin[timing_end:] + text[end:])
    else:
        raise SystemExit(f"unknown case {case}")


if __name__ == "__main__":
    if sys.argv[1:] == ["--list"]:
        for name, (part, text) in CASES.items():
            print(f"{name}\t{part}\t{text}")
        sys.exit(0)
    if len(sys.argv) != 5:
        raise SystemExit("usage: mutate.py CASE VIEWS TOP DEF, or --list")
    mutate(*sys.argv[1:])
