#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_picture.py: floorplan picture of a placed DEF
# ---------------------------------------------------------------------------
"""Usage: layout_picture.py DEF OUT.png --title TEXT [--width PIXELS]"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from common import PLATFORM, ROOT, fail, need_file

sys.path.insert(0, str(ROOT / "flow"))
from unit_table import macro, other, unit_of, units  # noqa: E402

LEFS = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [PLATFORM / "lef" / "fakeram_256x128.lef"]
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
NEUTRAL = "clock and repair buffers"
STRAPS = {"M5": (215, 215, 215), "M6": (165, 175, 200), "M7": (170, 30, 30)}

# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------


def read_masters(script):
    """Width, height and class of every cell and site, in microns."""
    masters = {}
    for path in LEFS:
        text = need_file(script, path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size is None or kind is None:
                fail(script, f"no SIZE or CLASS for {name} in {path}")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
        for name, width, height in re.findall(r"^SITE (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            masters[name] = (float(width), float(height), "SITE")
    return masters


class Floorplan:
    """Die, core, placed instances and supply straps of a DEF, in microns."""

    def __init__(self, script, path):
        need_file(script, path)
        masters = read_masters(script)
        self.die = self.core = None
        self.cells = []
        self.macros = []
        self.straps = []
        scale = None
        rows = []
        section = None
        statement = []
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        scale = 1 / float(words[3])
                    elif words[0] == "DIEAREA":
                        points = [float(word) * scale for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                    elif words[0] == "ROW":
                        rows.append(words)
                    elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "NETS":
                        break
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section == "SPECIALNETS":
                    self.read_strap(line, scale)
                    continue
                statement += words
                if statement[-1] == ";":
                    self.read_component(script, statement, masters, scale)
                    statement = []
        if self.die is None or not rows or not self.cells:
            fail(script, f"{path} holds no die area, rows or placed cells")

        # Core as the extent of the rows
        for row in rows:
            if row[2] not in masters or len(row) < 13 or row[9] != "1":
                fail(script, f"unreadable row {' '.join(row)}")
        x1 = min(float(row[3]) for row in rows) * scale
        y1 = min(float(row[4]) for row in rows) * scale
        x2 = max((float(row[3]) + int(row[7]) * float(row[11])) * scale for row in rows)
        y2 = max(float(row[4]) * scale + masters[row[2]][1] for row in rows)
        self.core = (x1, y1, x2, y2)

    def read_component(self, script, words, masters, scale):
        if words[0] != "-" or len(words) < 3:
            fail(script, f"unreadable component {' '.join(words[:8])}")
        name, master = words[1].replace("\\", ""), words[2]
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not placed:
            return
        if master not in masters:
            fail(script, f"no LEF view of {master}")
        width, height, kind = masters[master]
        if kind.startswith(PHYSICAL):
            return
        at = placed[0]
        x, y, orient = float(words[at + 2]) * scale, float(words[at + 3]) * scale, words[at + 5]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind == "BLOCK":
            self.macros.append((name, box))
        else:
            self.cells.append((name, unit_of(name), box))

    def read_strap(self, line, scale):
        found = re.search(r"(?:ROUTED|NEW) (M[567]) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if found is None or int(found.group(2)) == 0:
            return
        layer, half = found.group(1), int(found.group(2)) * scale / 2
        x1, y1 = float(found.group(3)) * scale, float(found.group(4)) * scale
        x2 = x1 if found.group(5) == "*" else float(found.group(5)) * scale
        y2 = y1 if found.group(6) == "*" else float(found.group(6)) * scale
        if x1 == x2:
            self.straps.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
        else:
            self.straps.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------


def faded(colour, amount):
    return tuple(round(value + (255 - value) * amount) for value in colour)


def unit_groups():
    """Legend label of each unit colour."""
    return {colour: ", ".join(prefix for prefix, shade in units if shade == colour) for prefix, colour in units}


class Picture:
    """Die with a legend column to its right, drawn by KLayout into a PNG."""

    def __init__(self, floorplan, width, title, labels):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.width = width

        # Scale such that text is 12 pixels high and the longest label fits
        x1, y1, x2, y2 = floorplan.die
        margin = 0.02 * (x2 - x1)
        columns = max(len(label) for label in labels) * 0.85 + 2.5
        total = (x2 - x1 + 3 * margin) / (1 - 12 * columns / width)
        self.pixel = total / width
        self.text_height = 12 * self.pixel
        self.height = round((y2 - y1 + 2 * margin + 2 * self.text_height) / self.pixel)
        self.box = kdb.DBox(x1 - margin, y1 - margin, x1 - margin + total, y1 - margin + self.height * self.pixel)
        self.legend_x = x2 + 2 * margin
        self.legend_y = y2 - self.text_height
        self.labels = []
        self.text(title, (x1 + x2) / 2, y2 + margin + self.text_height, halign=1)

    def style(self, fill, frame=None, dither=0, width=1):
        self.styles.append((fill, frame or fill, dither, width))
        return self.layout.layer(len(self.styles), 0)

    def snap(self, value, origin):
        """Centre of the pixel holding a coordinate."""
        return origin + (int((value - origin) / self.pixel) + 0.5) * self.pixel

    def rectangle(self, style, box):
        self.top.shapes(style).insert(kdb.DBox(*box))

    def dot(self, style, x, y, radius):
        self.top.shapes(style).insert(kdb.DPolygon.ellipse(kdb.DBox(x - radius, y - radius, x + radius, y + radius), 12))

    def text(self, string, x, y, halign=0, vertical=False):
        place = kdb.DTrans(kdb.DTrans.R90 if vertical else kdb.DTrans.R0, kdb.DVector(x, y))
        label = kdb.DText(string, place, self.text_height, 2)
        label.halign = halign
        label.valign = 1
        self.labels.append(label)

    def legend(self, style, label, thin=False):
        size = self.text_height
        half = size * (0.12 if thin else 0.4)
        self.rectangle(style, (self.legend_x, self.legend_y - half, self.legend_x + 1.4 * size, self.legend_y + half))
        self.text(label, self.legend_x + 2 * size, self.legend_y)
        self.legend_y -= 1.45 * size

    def save(self, path):
        ink = self.style((0, 0, 0), dither=1)
        for label in self.labels:
            self.top.shapes(ink).insert(label)
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, (fill, frame, dither, width) in enumerate(self.styles, 1):
            properties = klay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = (fill[0] << 16) | (fill[1] << 8) | fill[2]
            properties.frame_color = (frame[0] << 16) | (frame[1] << 8) | frame[2]
            properties.dither_pattern = dither
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.max_hier()
        view.save_image_with_options(path, self.width, self.height, 0, 3, 0, self.box, False)
        return self.height


def draw_floorplan(picture, floorplan, fade=0.0, straps=True):
    """Core, cells by unit, macros and straps, with their legend rows."""
    picture.rectangle(picture.style((242, 242, 242), (120, 120, 120)), floorplan.core)

    # Cells by unit, units of one colour sharing a style
    styles = {}
    for prefix, colour in units:
        styles.setdefault(colour, picture.style(faded(colour, fade)))
    neutral = picture.style(faded(other, fade))
    unit_style = {prefix: styles[colour] for prefix, colour in units}
    for name, unit, box in floorplan.cells:
        picture.rectangle(unit_style.get(unit, neutral), box)
    for colour, label in unit_groups().items():
        picture.legend(styles[colour], label)
    picture.legend(neutral, NEUTRAL)

    # Macros with their names along the long side
    block = picture.style(faded(macro, 0.75), macro, dither=5, width=2)
    for name, (x1, y1, x2, y2) in floorplan.macros:
        picture.rectangle(block, (x1, y1, x2, y2))
        picture.text(name, (x1 + x2) / 2, (y1 + y2) / 2, halign=1, vertical=y2 - y1 > x2 - x1)
    if floorplan.macros:
        picture.legend(block, "SRAM macro")

    # Straps as one-pixel lines on pixel centres, since true widths would hide the cells and
    # lines between pixels would come out in uneven shades.
    if straps:
        left, bottom = picture.box.left, picture.box.bottom
        for layer, colour in STRAPS.items():
            style = picture.style(colour)
            for name, (x1, y1, x2, y2) in floorplan.straps:
                if name != layer:
                    continue
                if y2 - y1 > x2 - x1:
                    x = picture.snap((x1 + x2) / 2, left)
                    picture.rectangle(style, (x, y1, x, y2))
                else:
                    y = picture.snap((y1 + y2) / 2, bottom)
                    picture.rectangle(style, (x1, y, x2, y))
            picture.legend(style, f"{layer} supply strap", thin=True)
    picture.rectangle(picture.style((0, 0, 0), dither=1, width=2), floorplan.die)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    floorplan = Floorplan("layout_picture", args.def_file)
    labels = list(unit_groups().values()) + [NEUTRAL]
    picture = Picture(floorplan, args.width, args.title, labels)
    draw_floorplan(picture, floorplan)
    height = picture.save(args.out)
    print(f"layout_picture: {len(floorplan.cells)} cells, {len(floorplan.macros)} macros, "
          f"{len(floorplan.straps)} straps, {args.out} {args.width} x {height}")
