#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_picture.py: small PNG of a GDS or DEF layout
# ---------------------------------------------------------------------------
"""Usage: layout_picture.py LAYOUT OUT.png [--width PIXELS]

LAYOUT is a GDS file, or a DEF file read with the platform's LEF views.
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--width", type=int, default=720)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
properties = os.path.join(platform, "KLayout", "asap7.lyp")
if not os.path.isfile(args.layout) or not os.path.isfile(properties):
    sys.exit(f"layout_picture: missing {args.layout} or {properties}")

# Reader options
options = kdb.LoadLayoutOptions()
if args.layout.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    options.lefdef_config = config

# Render
view = klay.LayoutView()
view.load_layout(args.layout, options, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
top = view.active_cellview().layout().top_cell()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"layout_picture: {args.out} {args.width} x {height}")
