#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py: die windows covered by several DRC samples
# ----------------------------------------------------------------------------
"""Usage: drc_windows.py COLUMNS ROWS FOLDER...

Each FOLDER is the --out folder of one `signoff run ... --only drc --seed N`. The deck runs
on windows of the die, each streamed flat to drc/windowK.gds with every shape that overlaps
it, so a window lies between the leftmost right edge and the rightmost left edge of its
shapes, and likewise in y. Its centre gives its place on the grid of COLUMNS x ROWS. Prints the windows of each sample,
their union against COLUMNS x ROWS, and the markers that sign-off judged in each sample.
"""
import json
import sys
from pathlib import Path

import klayout.db as kdb

columns, rows = int(sys.argv[1]), int(sys.argv[2])
union = set()
judged = 0
for folder in map(Path, sys.argv[3:]):
    report = json.loads((folder / "report.json").read_text())
    drc = report["checks"]["drc"]
    if drc["status"] != "pass":
        judged += 1
    windows = set()
    files = sorted((folder / "drc").glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window in {folder}/drc")
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        die = top.dbbox()
        right = top_edge = float("inf")
        left = bottom = float("-inf")
        for index in layout.layer_indexes():
            for polygon in kdb.Region(top.begin_shapes_rec(index)).each():
                box = polygon.bbox().to_dtype(layout.dbu)
                right = min(right, box.right)
                left = max(left, box.left)
                top_edge = min(top_edge, box.top)
                bottom = max(bottom, box.bottom)
        if right == float("inf"):
            sys.exit(f"drc_windows: no shape in {path}")
        center = kdb.DPoint((right + left) / 2, (top_edge + bottom) / 2)
        column = int((center.x - die.left) / die.width() * columns)
        row = int((center.y - die.bottom) / die.height() * rows)
        windows.add((column, row))
    violations = drc["figures"]["drc_violations"]["value"]
    print(f"{folder}: {len(windows)} windows, {len(windows - union)} new, status {drc['status']}, "
          f"{violations} markers judged")
    union |= windows
print(f"drc_windows: {len(union)} of {columns * rows} windows ({100 * len(union) / (columns * rows):.0f}%) "
      f"in {len(sys.argv) - 3} samples; {judged} samples failed")
