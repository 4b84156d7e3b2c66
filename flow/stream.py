# ----------------------------------------------------------------------------
# stream.py: final DEF and cell layouts streamed to GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN_TOP"]
in_def = os.environ["IN_DEF"]
out_gds = os.environ["OUT_GDS"]
tech_file = os.environ["TECH_FILE"]
cell_gds = os.environ["CELL_GDS"].split()

# The SRAM ships with no layout, and stays an empty cell, a black box for the decks.
allowed_empty = re.compile(os.environ["MACRO_MASTER"])

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options

layout = db.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Cell views from the DEF are abstracts; their layouts come from the library GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# The output is written under a temporary name, so the format is named rather than taken from it.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
streamed.write(out_gds, save_options)
print(f"stream: {out_gds} written, {streamed.cells()} cells")
