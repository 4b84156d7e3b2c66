#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# marker_picture.py: detailed-route markers by unit, type and layer
# ---------------------------------------------------------------------------
"""Usage: marker_picture.py DEF DRC_REPORT OUT.png COUNTS.txt --title TEXT [--width PIXELS]"""

import argparse
import re
from collections import Counter
from pathlib import Path

import numpy

from common import fail, need_file
from layout_picture import NEUTRAL, Floorplan, Picture, draw_floorplan, unit_groups, unit_of, units

SCRIPT = "marker_picture"
SOURCE_KINDS = ("net", "inst", "iterm", "bterm", "obs")
TOP = "top level"
COLOURS = {
    "Short": (220, 0, 0),
    "Cut Short": (110, 0, 0),
    "Metal Spacing": (255, 140, 0),
    "Lef58EolKeepOut": (30, 70, 230),
    "Lef58SpacingEndOfLine": (150, 0, 200),
    "Lef58CutSpacingTable": (0, 140, 0),
    "Recheck": (255, 255, 255),
}
SPARE = [(255, 0, 255), (140, 90, 0), (0, 200, 160), (0, 0, 0)]

# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------


def read_markers(path):
    """Type, layer, sources and centre of each marker of a detailed_route -output_drc report."""
    need_file(SCRIPT, path)
    markers = []
    marker = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if marker is not None:
                    fail(SCRIPT, f"{path}:{number} marker without bbox line")
                marker = {"type": text.split(":", 1)[1].strip(), "sources": []}
                continue
            if marker is None:
                fail(SCRIPT, f"{path}:{number} unreadable line: {text}")
            if text.startswith("srcs:"):
                for source in text.split()[1:]:
                    kind, _, name = source.partition(":")
                    if kind not in SOURCE_KINDS:
                        fail(SCRIPT, f"{path}:{number} unknown source {source}")
                    marker["sources"].append(name.replace("\\", ""))
                continue
            box = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if box is None:
                fail(SCRIPT, f"{path}:{number} unreadable line: {text}")
            x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
            marker.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=box.group(5))
            markers.append(marker)
            marker = None
    if marker is not None:
        fail(SCRIPT, f"{path} ends inside a marker")
    return markers


# ----------------------------------------------------------------------------
# Unit of each marker
# ----------------------------------------------------------------------------


def assign_units(markers, floorplan):
    """Unit named by the sources, else the unit of the nearest instance."""
    instances = floorplan.cells + [(name, unit_of(name), box) for name, box in floorplan.macros]
    boxes = numpy.array([box for name, unit, box in instances])
    owners = numpy.array([unit or TOP for name, unit, box in instances])
    centre_x = (boxes[:, 0] + boxes[:, 2]) / 2
    centre_y = (boxes[:, 1] + boxes[:, 3]) / 2
    by_position = Counter()
    for marker in markers:
        named = {unit_of(name) for name in marker["sources"]} - {None}
        if len(named) == 1:
            marker["unit"] = named.pop()
            continue

        # Gap to the instance outline first, centre distance breaks ties among abutting cells
        x, y = marker["x"], marker["y"]
        gap_x = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
        gap_y = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        key = numpy.hypot(gap_x, gap_y) * 1e6 + numpy.hypot(centre_x - x, centre_y - y)
        if named:
            key[~numpy.isin(owners, sorted(named))] = numpy.inf
        marker["unit"] = str(owners[numpy.argmin(key)])
        by_position["several" if named else "none"] += 1
    return by_position


# ----------------------------------------------------------------------------
# Count tables
# ----------------------------------------------------------------------------


def table(title, rows, columns, counts):
    """Rows by columns with totals, as aligned text lines."""
    first = max([len(title)] + [len(row) for row in rows] + [5])
    widths = [max(len(column), 5) for column in columns]
    lines = [f"{title:<{first}}  " + "  ".join(f"{c:>{w}}" for c, w in zip(columns, widths)) + "  total"]
    for row in rows + ["total"]:
        values = [sum(counts[r, c] for r in rows) if row == "total" else counts[row, c] for c in columns]
        total = sum(values)
        cells = "  ".join(f"{v if v else '.':>{w}}" for v, w in zip(values, widths))
        lines.append(f"{row:<{first}}  {cells}  {total:>5}")
    return lines


def count_tables(markers, title, report):
    unit_order = [prefix for prefix, colour in units] + [TOP]
    unit_rows = [unit for unit in dict.fromkeys(unit_order) if any(m["unit"] == unit for m in markers)]
    type_rows = sorted({m["type"] for m in markers})
    layers = sorted({m["layer"] for m in markers}, key=lambda name: (name[0] == "V", int(re.sub(r"\D", "", name) or 0)))
    by_unit = Counter((m["unit"], m["type"]) for m in markers)
    by_layer = Counter((m["type"], m["layer"]) for m in markers)
    return ([f"{title}, {len(markers):,} detailed-route markers in {Path(report).name}", ""]
            + table("unit", unit_rows, type_rows, by_unit) + [""]
            + table("type", type_rows, layers, by_layer))


# ----------------------------------------------------------------------------
# Markers and counts
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report")
parser.add_argument("out")
parser.add_argument("counts")
parser.add_argument("--title", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

markers = read_markers(args.report)
floorplan = Floorplan(SCRIPT, args.def_file)
by_position = assign_units(markers, floorplan)
lines = count_tables(markers, args.title, args.report)
lines += ["",
          "Units come from the names in each marker's sources. "
          f"{by_position['none']} markers name no unit and {by_position['several']} name several,",
          "so these take the unit of the nearest instance (among the named units).",
          f"The {TOP} row holds markers nearest a clock or repair buffer outside the units."]
Path(args.counts).write_text("\n".join(lines) + "\n")
print("\n".join(lines))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

types = Counter(marker["type"] for marker in markers)
labels = [f"{name} ({count})" for name, count in types.items()] + list(unit_groups().values()) + [NEUTRAL]
picture = Picture(floorplan, args.width, f"{args.title}, {len(markers):,} detailed-route markers", labels)
draw_floorplan(picture, floorplan, fade=0.6, straps=False)

# Most frequent type drawn first, so rare types stay on top
spare = iter(SPARE * len(types))
radius = 2.5 * picture.pixel
for name, count in sorted(types.items(), key=lambda item: -item[1]):
    style = picture.style(COLOURS.get(name) or next(spare), (0, 0, 0))
    for marker in markers:
        if marker["type"] == name:
            picture.dot(style, marker["x"], marker["y"], radius)
    picture.legend(style, f"{name} ({count})")
height = picture.save(args.out)
print(f"{SCRIPT}: {args.out} {args.width} x {height}, counts in {args.counts}")
