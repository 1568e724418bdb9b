import re
import sys


def drop(text, ports):
    for port in ports:
        name = re.escape(port)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            raise SystemExit("drop_ports: no module header found")
        names = [word.strip() for word in match.group(2).split(",")]
        if port not in names:
            raise SystemExit(f"drop_ports: {port} is not a port of the top")
        kept = ", ".join(word for word in names if word != port)
        text = text[: match.start(2)] + kept + text[match.end(2):]
        text, count = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{name}\s*;\s*\n", "", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_ports: {port} has {count} output declarations")
        text = re.sub(rf"\.(\w+)\(\s*{name}(\[\d+\])?\s*\)", r".\1()", text)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=.*?;\s*\n", "", text, flags=re.M)
        if re.search(rf"\b{name}\b", text):
            raise SystemExit(f"drop_ports: {port} is still named in the netlist")
    return text


# taps, fillers and decaps have no Liberty view and no pins, so a routed netlist loses them here
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*\n", re.M)


def drop_physical(text):
    text, count = PHYSICAL.subn("", text)
    if re.search(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", text, re.M):
        raise SystemExit("drop_ports: a physical cell with pins is left in the netlist")
    return text, count


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py NETLIST OUT PORT..")
    with open(sys.argv[1]) as source:
        text = source.read()
    text, physical = drop_physical(text)
    with open(sys.argv[2], "w") as target:
        target.write(drop(text, sys.argv[3:]))
    print(f"drop_ports: {physical} physical cells left out")


if __name__ == "__main__":
    main()
