# ----------------------------------------------------------------------------
# unit_map.py: placed cells coloured by unit, as a PNG
# ----------------------------------------------------------------------------

import os
import struct
import zlib

import numpy
import odb

from unit_table import macro, other, units

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = 4 / block.getDbUnitsPerMicron()
width = int((die.xMax() - die.xMin()) * scale) + 1
height = int((die.yMax() - die.yMin()) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# ----------------------------------------------------------------------------
# Colours by instance prefix
# ----------------------------------------------------------------------------


def paint(box, colour):
    x1 = int((box.xMin() - die.xMin()) * scale)
    x2 = max(x1 + 1, int((box.xMax() - die.xMin()) * scale))
    y1 = int((die.yMax() - box.yMax()) * scale)
    y2 = max(y1 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y1:y2, x1:x2] = colour


counts = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), macro)
        continue
    name = inst.getName().replace("\\", "")
    colour = next((colour for prefix, colour in units if name.startswith(prefix)), other)
    counts[colour] = counts.get(colour, 0) + 1
    paint(inst.getBBox(), colour)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        paint(pin.getBBox(), (0, 0, 0))

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(os.environ["OUT_PNG"], "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))

for prefix, colour in units:
    print(f"unit_map: {prefix:14s} rgb{colour}")
print(f"unit_map: {width} x {height} pixels at 0.25 um, written to {os.environ['OUT_PNG']}")
