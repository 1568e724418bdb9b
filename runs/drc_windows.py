#!/usr/bin/env python3
"""Lists the DRC windows that sign-off runs drew, from the window layouts that each run leaves in its
drc folder: a window's file holds every shape that touches the window grown by 0.6 um, so the window is
the square of the die's 10 um grid that all but a few of its shapes touch.

usage: drc_windows.py DEF RUN_FOLDER... (each a --out folder of `signoff run --only drc --seed N`)"""
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10, 0.6


def die(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return x0, y0, x1, y1


def squares(outline):
    x0, y0, x1, y1 = outline
    columns, lines = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    xs = [x0 + (x1 - x0) * i / columns for i in range(columns + 1)]
    ys = [y0 + (y1 - y0) * j / lines for j in range(lines + 1)]
    return {(i, j): db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(columns) for j in range(lines)}


def window_of(path, grid):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [shape.dbbox() for index in layout.layer_indexes() for shape in top.shapes(index).each()]
    if not boxes:
        raise SystemExit(f"drc_windows.py: {path} holds no shapes")
    count = {square: sum(box.touches(zone) for box in boxes)
             for square, zone in ((square, box.enlarged(MARGIN_UM)) for square, box in grid.items())}
    best = max(count, key=count.get)
    if count[best] < 0.9 * len(boxes):
        raise SystemExit(f"drc_windows.py: {path}: no square touches 90% of its {len(boxes)} shapes")
    return best


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    grid = squares(die(sys.argv[1]))
    drawn = set()
    for folder in map(Path, sys.argv[2:]):
        report = folder / "report.json"
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
        if not report.is_file() or not files:
            raise SystemExit(f"drc_windows.py: {folder} has no report or no window layouts")
        verdict = re.search(r'"drc": \{\s*"status": "(\w+)"', report.read_text())
        if not verdict:
            raise SystemExit(f"drc_windows.py: {report} has no drc status")
        windows = {window_of(path, grid) for path in files}
        new = windows - drawn
        drawn |= windows
        print(f"{folder.name}\t{verdict.group(1)}\t{len(windows)} windows\t{len(new)} new\t{len(drawn)} of {len(grid)} drawn")
    missing = sorted(set(grid) - drawn)
    print("never drawn:", " ".join(f"({i},{j})" for i, j in missing) if missing else "none")


if __name__ == "__main__":
    main()
