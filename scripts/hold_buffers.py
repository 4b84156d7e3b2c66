# ----------------------------------------------------------------------------
# hold_buffers.py: hold buffers by the repair's naming rule
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()

# The resizer names each hold buffer hold<N>, in the hierarchy of its load, and the scan
# stage (flow/scan_route.tcl) names its delay cells scan_hold<N>.
name_rule = re.compile(r"(^|/)(scan_)?hold\d+$")
cell_rule = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")

count = 0
for inst in block.getInsts():
    if not name_rule.search(inst.getName()):
        continue
    master = inst.getMaster().getName()
    if not cell_rule.match(master):
        sys.exit(f"hold_buffers: {inst.getName()} is a {master}, not a buffer or delay cell")
    count += 1
print(f"hold_buffers: {count}")
