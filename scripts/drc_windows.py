#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py: die windows covered by several DRC samples
# ----------------------------------------------------------------------------
"""Usage: drc_windows.py COLUMNS ROWS FOLDER...

Each FOLDER is the --out folder of one `signoff run ... --only drc --seed N`. The deck runs
on squares of a COLUMNS x ROWS grid over the die, each streamed flat to drc/windowK.gds with
every shape that touches it, whole, and the die boundary. Prints the windows of each sample,
their union, the markers that sign-off judged in each sample, and the squares that no sample
drew, with a map of the die.
"""
import json
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from functools import partial
from pathlib import Path

import klayout.db as kdb
import numpy as np

# ----------------------------------------------------------------------------
# Window placement
# ----------------------------------------------------------------------------
BOUNDARY = (235, 0)
GROWN_UM = 1.0


def read_window(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        raise ValueError(f"no die boundary ({BOUNDARY[0]}/{BOUNDARY[1]}) in {path}")
    boxes = []
    for index in layout.layer_indexes():
        if index == boundary:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise ValueError(f"no shape in {path}")
    return top.dbbox_per_layer(boundary), np.array(boxes) * layout.dbu


def place(columns, rows, path):
    die, boxes = read_window(path)
    xs = np.linspace(die.left, die.right, columns + 1)
    ys = np.linspace(die.bottom, die.top, rows + 1)

    # A file holds every shape that reaches into its square, so the square grown by
    # GROWN_UM touches all of them and each neighbour only those near the shared edge.
    across = (boxes[:, [0]] <= xs[1:] + GROWN_UM) & (boxes[:, [2]] >= xs[:-1] - GROWN_UM)
    up = (boxes[:, [1]] <= ys[1:] + GROWN_UM) & (boxes[:, [3]] >= ys[:-1] - GROWN_UM)
    counts = across.T.astype(np.int64) @ up.astype(np.int64)
    best, runner_up = np.sort(counts, axis=None)[::-1][:2]
    if best == runner_up:
        raise ValueError(f"{path} fits two squares equally")
    column, row = np.unravel_index(np.argmax(counts), counts.shape)
    return (die.left, die.bottom, die.right, die.top), (int(column), int(row))


# ----------------------------------------------------------------------------
# Coverage report
# ----------------------------------------------------------------------------
def main():
    # samples and their window notes
    columns, rows = int(sys.argv[1]), int(sys.argv[2])
    folders = [Path(name) for name in sys.argv[3:]]
    if not folders:
        sys.exit(__doc__)

    samples = []
    layouts = set()
    for folder in folders:
        report = json.loads((folder / "report.json").read_text())
        drc = report["checks"]["drc"]
        layouts.add(tuple(sorted((path, digest) for path, digest in report["inputs"].items() if path.endswith(".gds"))))
        files = sorted((folder / "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window in {folder}/drc")

        # Sign-off notes the drawn and total counts only when the deck skipped some windows.
        notes = [note for note in drc.get("notes", []) if "windows" in note]
        counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        if not all(counts):
            sys.exit(f"drc_windows: cannot read the window note of {folder}: {notes}")
        drawn, total = map(int, counts[0].groups()) if counts else (len(files), len(files))
        if total != columns * rows:
            sys.exit(f"drc_windows: {folder} splits the die into {total} windows, not {columns} x {rows}")
        if drawn != len(files):
            sys.exit(f"drc_windows: {folder} ran {drawn} windows but holds {len(files)} window files")
        samples.append((folder, drc, files))
    if len(layouts) != 1 or () in layouts:
        sys.exit(f"drc_windows: the samples read {len(layouts)} different GDS inputs, or none: {sorted(layouts)}")

    with ProcessPoolExecutor(max_workers=4) as pool:
        try:
            placed = list(pool.map(partial(place, columns, rows), [path for _, _, files in samples for path in files]))
        except ValueError as error:
            sys.exit(f"drc_windows: {error}")

    dies = {die for die, _ in placed}
    if len(dies) != 1:
        sys.exit(f"drc_windows: the samples hold {len(dies)} different die outlines")
    left, bottom, right, top = dies.pop()

    # coverage by sample
    union = set()
    failed = 0
    start = 0
    for folder, drc, files in samples:
        squares = [square for _, square in placed[start:start + len(files)]]
        start += len(files)
        windows = set(squares)
        if len(windows) != len(squares):
            sys.exit(f"drc_windows: {folder} holds two files on one square")
        if drc["status"] != "pass":
            failed += 1
        violations = drc["figures"]["drc_violations"]["value"]
        print(f"{folder}: {len(windows)} windows, {len(windows - union)} new, status {drc['status']}, "
              f"{violations} markers judged")
        union |= windows

    print(f"drc_windows: {len(union)} of {columns * rows} windows ({100 * len(union) / (columns * rows):.0f}%) "
          f"in {len(samples)} samples; {failed} samples failed")

    # squares never drawn
    missing = sorted({(column, row) for column in range(columns) for row in range(rows)} - union,
                     key=lambda square: (square[1], square[0]))
    if missing:
        width, height = (right - left) / columns, (top - bottom) / rows
        print(f"\nNot drawn: {len(missing)} squares of {width:.3f} x {height:.3f} um, "
              f"column and row counted from the lower left")
        print(f"{'column':>6} {'row':>4} {'x0 um':>9} {'y0 um':>9} {'x1 um':>9} {'y1 um':>9}")
        for column, row in missing:
            x0, y0 = left + column * width, bottom + row * height
            print(f"{column:6d} {row:4d} {x0:9.3f} {y0:9.3f} {x0 + width:9.3f} {y0 + height:9.3f}")

        print("\nDie map (# drawn, . not drawn, row 0 at the bottom)")
        for row in reversed(range(rows)):
            print(f"{row:4d}  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
        print("      " + "".join(str(column % 10) for column in range(columns)))


if __name__ == "__main__":
    main()
