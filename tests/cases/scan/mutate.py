import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks" / "scan"))
import gate_check  # noqa: E402

TIES = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}


class Edit:
    def __init__(self, netlist):
        self.netlist = netlist
        self.text = netlist.path.read_text()
        self.added = []
        self.wires = []
        self.notes = []
        self.chains = None

    def chain(self, chain):
        if self.chains is None:
            self.chains, _, _, _ = gate_check.trace_chains(self.netlist)
        return self.chains[chain]["members"]

    def statement(self, name):
        written = name + " " if name.startswith("\\") else name
        match = re.search(r"(?<=\s)" + re.escape(written) + r"\s*\(", self.text)
        if not match:
            raise SystemExit(f"mutate: no instance {name} in the netlist text")
        end = self.text.index(";", match.end())
        return match.end(), end

    def connect(self, index, pin, net):
        master, name, _ = self.netlist.instance(index)
        start, end = self.statement(name)
        body = self.text[start:end]
        pattern = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
        found = pattern.search(body)
        if not found:
            raise SystemExit(f"mutate: {name} has no pin {pin} in the text")
        old = found.group(1).strip()
        body = body[:found.start(1)] + net + body[found.end(1):]
        self.text = self.text[:start] + body + self.text[end:]
        self.notes.append(f"{name} ({master}) .{pin}: {old} -> {net}")

    def tie(self, value):
        master, pin = TIES[value]
        net = f"mutant_tie_{len(self.added)}"
        self.wires.append(net)
        self.added.append(f" {master} mutant_tie_cell_{len(self.added)} (.{pin}({net}));")
        return net

    def write(self, path):
        if not self.notes:
            raise SystemExit("mutate: nothing was changed")
        text = self.text
        cut = text.rindex("endmodule")
        text = text[:cut] + "".join(line + "\n" for line in self.added) + text[cut:]
        first_wire = text.index("\n wire ") + 1
        text = text[:first_wire] + "".join(f" wire {net};\n" for net in self.wires) + text[first_wire:]
        Path(path).write_text(text)
        for note in self.notes:
            print(f"mutant: {note}")


def flop(edit, chain, position):
    members = edit.chain(int(chain))
    if not 0 <= position < len(members):
        raise SystemExit(f"mutate: chain {chain} has no flop {position}")
    return members[position]


def qn_net(edit, index):
    return edit.netlist.pin(index, "QN")


# SI of one flop taken from the QN of another flop of the chain
def move_si(edit, chain, position, source):
    edit.connect(flop(edit, chain, int(position)), "SI", qn_net(edit, flop(edit, chain, int(source))))


# a pin of one chain flop tied to a constant
def tie_pin(edit, chain, position, pin, value):
    edit.connect(flop(edit, chain, int(position)), pin, edit.tie(value))


# the scan_out buffer of a chain fed from a constant
def tie_output(edit, chain, value):
    netlist = edit.netlist
    driver = netlist.drivers.get(f"scan_out[{chain}]", [None])[0]
    if driver is None:
        raise SystemExit(f"mutate: scan_out[{chain}] has no driver")
    if driver[0] != "cell":
        raise SystemExit(f"mutate: scan_out[{chain}] is not driven by a cell")
    index = driver[1]
    cell = netlist.cells[index]
    if cell.kind not in ("buffer", "inverter"):
        raise SystemExit(f"mutate: scan_out[{chain}] is driven by {netlist.describe(index)}")
    edit.connect(index, [port for port in cell.ports if port != driver[2]][0], edit.tie(value))


# one chain flop clocked from another clock port
def clock_from(edit, chain, position, port):
    edit.connect(flop(edit, chain, int(position)), "CLK", port)


# the test enable of the clock gate ahead of the first gated flop of a chain tied low
def close_gate(edit, chain):
    netlist = edit.netlist
    for index in edit.chain(int(chain)):
        kind, gate, _ = netlist.back(netlist.pin(index, "CLK"))
        if kind == "clock_gate":
            edit.connect(gate, "SE", edit.tie("0"))
            return
    raise SystemExit(f"mutate: no flop of chain {chain} is behind a clock gate")


def reset_registers(netlist):
    registers = {}
    for index, cell in enumerate(netlist.cells):
        if cell is not None and cell.kind == "scan_flop":
            kind, what, inverted = netlist.back(netlist.pin(index, "D"))
            if kind == "port" and what in ("rst_n", "ring_rst_n"):
                # in reset D is 0 ^ inverted, and QN its complement
                registers[index] = 1 ^ inverted
    return registers


# the reset input of the gate ahead of the register behind a control output tied inactive
def cut_reset(edit, output):
    netlist = edit.netlist
    registers = reset_registers(netlist)
    if not registers:
        raise SystemExit("mutate: no reset register found")
    kind, register, _ = netlist.back(output)
    if kind != "scan_flop":
        raise SystemExit(f"mutate: {output} is not driven by a register")
    frontier = [netlist.pin(register, "D")]
    seen = set()
    for _ in range(4):
        following = []
        for net in frontier:
            kind, index, _ = netlist.back(net)
            if kind != "logic" or index in seen:
                continue
            seen.add(index)
            cell = netlist.cells[index]
            for pin in cell.ports:
                if cell.directions[pin] != "input":
                    continue
                source = netlist.back(netlist.pin(index, pin))
                if source[0] == "scan_flop" and source[1] in registers:
                    active = registers[source[1]] ^ source[2]
                    edit.connect(index, pin, edit.tie(str(1 - active)))
                    return
                following.append(netlist.pin(index, pin))
        frontier = following
    raise SystemExit(f"mutate: no reset gating found ahead of the register behind {output}")


OPERATIONS = {
    "move_si": move_si,
    "tie_pin": tie_pin,
    "tie_output": tie_output,
    "clock_from": clock_from,
    "close_gate": close_gate,
    "cut_reset": cut_reset,
}


def main():
    parser = argparse.ArgumentParser(description="writes a copy of a netlist with the edits of a case")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()
    library = gate_check.Library(arguments.cells, arguments.macros)
    try:
        netlist = gate_check.Netlist(arguments.netlist, "partitioner", library)
    except gate_check.CheckError as error:
        raise SystemExit(f"mutate: {error}")
    edit = Edit(netlist)
    for line in Path(arguments.case).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in OPERATIONS:
            raise SystemExit(f"mutate: unknown edit {words[0]}")
        OPERATIONS[words[0]](edit, *words[1:])
    edit.write(arguments.out)


if __name__ == "__main__":
    main()
