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
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
if args.layout.endswith(".def"):
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    config.lef_files = lefs
    config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

# Render
view = klay.LayoutView()
view.load_layout(args.layout, options, True)
view.load_layer_props(properties)
view.max_hier()

# Only routing from M4 up and the macro outlines are drawn, since fill, wells, implants and
# the lower metals cover the whole core. Each layer gets a colour of its own.
colours = {(40, 0): 0x3a7d44, (50, 0): 0x2f5fa7, (60, 0): 0xb8860b, (70, 0): 0x8e44ad, (235, 0): 0xffffff}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1 if key == (235, 0) else 0
        node.width = 2 if key == (235, 0) else 1
    layer.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
top = view.active_cellview().layout().top_cell()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"layout_picture: {args.out} {args.width} x {height}")
