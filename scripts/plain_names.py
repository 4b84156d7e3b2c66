# ----------------------------------------------------------------------------
# plain_names.py: database copy with plain instance and net names
# ----------------------------------------------------------------------------

import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()


def plain(name, taken):
    new = re.sub(r"\W", "_", name)
    while new in taken:
        new += "_"
    taken.add(new)
    return new


# Port nets keep their names, so the netlist's ports stay as they are.
instances = 0
taken = {inst.getName() for inst in block.getInsts()}
for inst in block.getInsts():
    if re.search(r"\W", inst.getName()):
        inst.rename(plain(inst.getName(), taken))
        instances += 1

nets = 0
taken = {net.getName() for net in block.getNets()}
for net in block.getNets():
    if re.search(r"\W", net.getName()) and not net.getBTerms():
        net.rename(plain(net.getName(), taken))
        nets += 1

print(f"plain_names: {instances} instances and {nets} nets renamed")
odb.write_db(db, os.environ["OUT_DB"])
