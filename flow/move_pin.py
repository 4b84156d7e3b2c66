# ----------------------------------------------------------------------------
# move_pin.py: one port's pin moved onto another edge
# ----------------------------------------------------------------------------

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()

pin = block.findBTerm(os.environ["PIN"]).getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.yMax() - box.yMin()
depth = box.xMax() - box.xMin()
center = (box.yMin() + box.yMax()) // 2
odb.dbBPin_destroy(pin)

# The east edge mirrors the west one at the same height.
pin = odb.dbBPin_create(block.findBTerm(os.environ["PIN"]))
odb.dbBox_create(pin, layer, die.xMax() - depth, center - width // 2, die.xMax(), center + width // 2)
pin.setPlacementStatus("FIRM")
print(f"move_pin: {os.environ['PIN']} to the east edge")

odb.write_db(db, os.environ["OUT_DB"])
