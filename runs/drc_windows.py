#!/usr/bin/env python3
"""Lists the DRC windows that sign-off runs drew, from the window layouts that each run leaves in its
drc folder: a window's file holds every shape that touches the window grown by 0.6 um, so the window is
the square of the die's 10 um grid that all but a few of its shapes touch.

usage: drc_windows.py [--list FILE] DEF RUN_FOLDER... (each a --out folder of `signoff run --only drc --seed N`);
--list writes each folder's windows to FILE
       drc_windows.py --screen DEF RUN_FOLDER... [--cover FOLDER...]
for runs that runs/drc_screen.sh stopped once their windows were cut: each folder's windows, and with
--cover the fewest of the screened seeds (greedily) that draw every window that the --cover folders (full
runs) did not; a stopped run has no verdict.
Each folder's windows are kept in its drawn_windows.txt (a generated file of this script)."""
import collections
import math
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10, 0.6
# the windows that one draw takes on this die: 273 squares, a fifth of them (sign-off's rule for a die of
# over 36 windows, 'signoff help decks')
DRAWN = 55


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
    # the squares whose zone (the square grown by the margin) each shape touches, found on the grid's edges
    columns = sorted({(square[0], zone.left, zone.right) for square, zone in grid.items()})
    lines = sorted({(square[1], zone.bottom, zone.top) for square, zone in grid.items()})
    count = collections.Counter()
    for box in boxes:
        across = [i for i, left, right in columns if left - MARGIN_UM <= box.right and right + MARGIN_UM >= box.left]
        up = [j for j, bottom, top_ in lines if bottom - MARGIN_UM <= box.top and top_ + MARGIN_UM >= box.bottom]
        count.update((i, j) for i in across for j in up)
    best = max(sorted(count), key=count.get)
    if count[best] < 0.9 * len(boxes):
        raise SystemExit(f"drc_windows.py: {path}: no square touches 90% of its {len(boxes)} shapes")
    return best


def screened(folder, grid):
    """the windows of a run stopped after its windows were cut (runs/drc_screen.sh): the layouts are read
    once into drawn_windows.txt, and the count must be the draw's"""
    kept = folder / "drawn_windows.txt"
    if kept.is_file():
        return "stopped", {tuple(int(v) for v in line.split(",")) for line in kept.read_text().split()}
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
    if not list((folder / "drc").glob("window*.log.cmd")):
        raise SystemExit(f"drc_windows.py: {folder} was stopped before its deck started, so its windows may be cut short")
    windows = {window_of(path, grid) for path in files}
    if len(windows) != len(files) or len(files) != DRAWN:
        raise SystemExit(f"drc_windows.py: {folder}: {len(windows)} windows from {len(files)} layouts, not {DRAWN}")
    kept.write_text("".join(f"{i},{j}\n" for i, j in sorted(windows)))
    return "stopped", windows


def drawn_by(folder, grid):
    """(the verdict, the windows) of one run folder; the windows are kept in the folder's
    drawn_windows.txt, which is read again while it is newer than the run's report"""
    report = folder / "report.json"
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
    if not report.is_file() or not files:
        raise SystemExit(f"drc_windows.py: {folder} has no report or no window layouts")
    verdict = re.search(r'"drc": \{\s*"status": "(\w+)"', report.read_text())
    if not verdict:
        raise SystemExit(f"drc_windows.py: {report} has no drc status")
    kept = folder / "drawn_windows.txt"
    if kept.is_file() and kept.stat().st_mtime > report.stat().st_mtime:
        windows = {tuple(int(v) for v in line.split(",")) for line in kept.read_text().split()}
        if len(windows) != len(files):
            raise SystemExit(f"drc_windows.py: {kept} holds {len(windows)} windows for {len(files)} layouts")
    else:
        windows = {window_of(path, grid) for path in files}
        kept.write_text("".join(f"{i},{j}\n" for i, j in sorted(windows)))
    return verdict.group(1), windows


def screen(arguments):
    cover = []
    if "--cover" in arguments:
        at = arguments.index("--cover")
        arguments, cover = arguments[:at], [Path(name) for name in arguments[at + 1:]]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    grid = squares(die(arguments[0]))
    folders = [Path(name) for name in arguments[1:]]
    with multiprocessing.Pool(min(8, len(folders))) as pool:
        results = pool.starmap(screened, [(folder, grid) for folder in folders])
        done = pool.starmap(drawn_by, [(folder, grid) for folder in cover]) if cover else []
    covered = set().union(*(windows for _, windows in done)) if done else set()
    drawn = set(covered)
    for folder, (_, windows) in zip(folders, results):
        drawn |= windows
    print(f"{len(folders)} screened runs; with the {len(cover)} full runs they draw {len(drawn)} of {len(grid)} windows")
    left = set(grid) - covered
    chosen = []
    while left:
        best = max(range(len(folders)), key=lambda k: (len(results[k][1] & left), -k))
        gain = results[best][1] & left
        if not gain:
            break
        chosen.append(folders[best].name)
        left -= gain
    print("cover:", " ".join(chosen) if chosen else "none needed")
    print("never drawn:", " ".join(f"({i},{j})" for i, j in sorted(left)) if left else "none")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--screen"]:
        return screen(arguments[1:])
    listing = None
    if len(arguments) > 1 and arguments[0] == "--list":
        listing, arguments = Path(arguments[1]), arguments[2:]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    grid = squares(die(arguments[0]))
    folders = [Path(name) for name in arguments[1:]]
    with multiprocessing.Pool(min(4, len(folders))) as pool:
        results = pool.starmap(drawn_by, [(folder, grid) for folder in folders])
    drawn = set()
    for folder, (verdict, windows) in zip(folders, results):
        new = windows - drawn
        drawn |= windows
        print(f"{folder.name}\t{verdict}\t{len(windows)} windows\t{len(new)} new\t{len(drawn)} of {len(grid)} drawn")
    missing = sorted(set(grid) - drawn)
    print("never drawn:", " ".join(f"({i},{j})" for i, j in missing) if missing else "none")
    if listing:
        lines = ["# written by runs/drc_windows.py: the windows (column, row from the south-west corner, 10 um "
                 "squares) that each sign-off DRC run drew, read from its window layouts"]
        for folder, (verdict, windows) in zip(folders, results):
            lines.append(f"{folder.name} {verdict}: " + " ".join(f"({i},{j})" for i, j in sorted(windows)))
        lines.append("never drawn: " + (" ".join(f"({i},{j})" for i, j in missing) if missing else "none"))
        listing.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
