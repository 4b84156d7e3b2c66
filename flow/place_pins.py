# ----------------------------------------------------------------------------
# place_pins.py: ports on their edges in bus order
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group(*patterns):
    names = [name for name in ports if any(re.fullmatch(pattern, name) for pattern in patterns)]
    return sorted(names, key=bus_order)


# Pins are spread evenly between two points of one edge, each on a routing track of its layer.
def place_side(names, side, start, end):
    layer = tech.findLayer("M4" if side in ("west", "east") else "M5")
    width = layer.getWidth()
    depth = 6 * width
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if side in ("west", "east") else grid.getGridX()
    usable = [track for track in tracks if start <= track <= end]
    stride = len(usable) / len(names)
    if stride < 2:
        sys.exit(f"place_pins: {len(names)} pins do not fit on the {side} edge")
    for index, name in enumerate(names):
        center = usable[int((index + 0.5) * stride)]
        pin = odb.dbBPin_create(ports[name])
        if side == "west":
            box = (die.xMin(), center - width // 2, die.xMin() + depth, center + width // 2)
        elif side == "east":
            box = (die.xMax() - depth, center - width // 2, die.xMax(), center + width // 2)
        else:
            box = (center - width // 2, die.yMin(), center + width // 2, die.yMin() + depth)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    print(f"place_pins: {len(names):3d} pins on the {side:5s} edge, {stride * (tracks[1] - tracks[0]) / dbu:.3f} um apart")


# ----------------------------------------------------------------------------
# Streams on the side edges, below the SRAMs
# ----------------------------------------------------------------------------

halo = int(float(os.environ["MACRO_HALO"]) * dbu)
macro_floor = min(inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock())
band_top = macro_floor - halo
band_bottom = core.yMin() + halo

channel = group(r"ch_tvalid", r"ch_tready", r"ch_tlast", r"ch_tuser\[\d+\]", r"ch_tdata\[\d+\]")
weights = group(r"wt_tvalid", r"wt_tready", r"wt_tlast", r"wt_tuser\[\d+\]", r"wt_tdata\[\d+\]")
place_side(channel, "west", band_bottom, band_top)
place_side(weights, "east", band_bottom, band_top)

# ----------------------------------------------------------------------------
# Control, clocks, resets and scan on the south edge
# ----------------------------------------------------------------------------

# West to east: scan inputs, AXI4-Lite write channels, clocks and resets at the middle, read channels, scan outputs.
south = (
    group(r"scan_in\[\d+\]", r"scan_en")
    + group(r"ctl_aw.*", r"ctl_w.*", r"ctl_b.*")
    + ["rst_core_n", "clk_core", "clk_ctrl", "rst_ctrl_n"]
    + group(r"ctl_ar.*", r"ctl_r.*", r"ctl_irq")
    + group(r"scan_out\[\d+\]")
)
place_side(south, "south", core.xMin() + halo, core.xMax() - halo)

placed = set(channel + weights + south)
missing = sorted(set(ports) - placed)
if missing:
    sys.exit(f"place_pins: no side for {', '.join(missing)}")

odb.write_db(db, os.environ["OUT_DB"])
