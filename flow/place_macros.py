# ----------------------------------------------------------------------------
# place_macros.py: SRAM pairs face to face on the north edge
# ----------------------------------------------------------------------------

import os
import re
import sys
from math import gcd

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def microns(value):
    return value / dbu


def snap_down(value, grid, origin):
    return origin + (value - origin) // grid * grid


# ----------------------------------------------------------------------------
# Macros by master and role
# ----------------------------------------------------------------------------

master_name = os.environ["MACRO_MASTER"]
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != master_name:
        continue
    role = re.search(r"(?:^|[./])(u_chan[01]|u_mat[01])(?:[./]|$)", inst.getName())
    if role is None:
        sys.exit(f"place_macros: {inst.getName()} is no channel or matrix SRAM")
    macros[role.group(1)] = inst
if sorted(macros) != ["u_chan0", "u_chan1", "u_mat0", "u_mat1"]:
    sys.exit(f"place_macros: found {sorted(macros)}, expected u_chan0, u_chan1, u_mat0 and u_mat1")

master = db.findMaster(master_name)
width = master.getWidth()
height = master.getHeight()

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# x on the site grid, y on a row boundary and on the M4 pitch, so that the SRAM pins lie on tracks.
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
m4_pitch = db.getTech().findLayer("M4").getPitch()
y_step = row_height * m4_pitch // gcd(row_height, m4_pitch)

top = snap_down(core.yMax() - height, y_step, core.yMin())
if top % m4_pitch:
    sys.exit("place_macros: the core's lower edge is off the M4 pitch")
channel = int(float(os.environ["MACRO_CHANNEL"]) * dbu)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins are on the left edge in R0, so MY turns them east. Each pair faces its own channel.
places = {
    "u_chan0": (core.xMin(), "MY"),
    "u_chan1": (snap_down(core.xMin() + width + channel, site_width, core.xMin()), "R0"),
    "u_mat1": (snap_down(core.xMax() - width, site_width, core.xMin()), "R0"),
}
places["u_mat0"] = (snap_down(places["u_mat1"][0] - channel - width, site_width, core.xMin()), "MY")

halo = int(float(os.environ["MACRO_HALO"]) * dbu)
for role, (x, orient) in places.items():
    inst = macros[role]
    inst.setOrient(orient)
    inst.setLocation(x, top)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"place_macros: {role:8s} {inst.getName():32s} {orient:3s} "
          f"({microns(box.xMin()):8.3f}, {microns(box.yMin()):8.3f}) to ({microns(box.xMax()):8.3f}, {microns(box.yMax()):8.3f})")

gap = microns(macros["u_mat0"].getBBox().xMin() - macros["u_chan1"].getBBox().xMax())
print(f"place_macros: channels {microns(channel):.2f} um, {gap:.2f} um between the pairs, "
      f"{microns(core.yMax() - top - height):.3f} um above the macros")

odb.write_db(db, os.environ["OUT_DB"])
