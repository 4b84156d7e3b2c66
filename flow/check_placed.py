# ----------------------------------------------------------------------------
# check_placed.py: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


start_db, start = load(os.environ["START_DB"])
db, block = load(os.environ["IN_DB"])
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
print(f"check_placed: {os.environ['IN_DB']} against {os.environ['START_DB']}")

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

target = float(os.environ["CORE_UTILIZATION"])
used = sum(area(inst.getBBox()) for inst in start.getInsts())
utilization = 100.0 * used / area(start.getCoreArea())
check(abs(utilization - target) <= 2.0, f"utilization at start {utilization:.2f}% against {target:.0f}% +/- 2")

placed = 100.0 * sum(area(inst.getBBox()) for inst in block.getInsts()) / area(core)
print(f"      utilization after placement {placed:.2f}%")

width = core.xMax() - core.xMin()
height = core.yMax() - core.yMin()
aspect = width / height
goal = float(os.environ["CORE_ASPECT"])
check(abs(aspect - goal) <= 0.05, f"core {width / dbu:.2f} x {height / dbu:.2f} um, aspect {aspect:.3f} against {goal} +/- 0.05")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

site = block.getRows()[0].getSite()
m4_pitch = db.getTech().findLayer("M4").getPitch()
halo = int(float(os.environ["MACRO_HALO"]) * dbu)
channel = float(os.environ["MACRO_CHANNEL"])
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == os.environ["MACRO_MASTER"]:
        role = re.search(r"(?:^|[./])(u_chan[01]|u_mat[01])(?:[./]|$)", inst.getName())
        macros[role.group(1) if role else inst.getName()] = inst
check(sorted(macros) == ["u_chan0", "u_chan1", "u_mat0", "u_mat1"], f"SRAMs found: {', '.join(sorted(macros))}")

expected = {"u_chan0": "MY", "u_chan1": "R0", "u_mat0": "MY", "u_mat1": "R0"}
for role, inst in sorted(macros.items()):
    box = inst.getBBox()
    label = f"{role} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) {inst.getOrient()}"
    check(inst.getOrient() == expected.get(role), f"{label}: orientation {expected.get(role)}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{label}: fixed")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"{label}: inside the core")
    check((box.xMin() - core.xMin()) % site.getWidth() == 0 and (box.yMin() - core.yMin()) % site.getHeight() == 0,
          f"{label}: on the placement grid")
    check(box.yMin() % m4_pitch == 0, f"{label}: pins on M4 tracks")
    check(core.yMax() - box.yMax() < 2 * site.getHeight(), f"{label}: against the north edge")
    keepout = inst.getHalo()
    check(keepout is not None and min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) >= halo,
          f"{label}: halo of {halo / dbu:.1f} um")

if len(macros) == 4 and sorted(macros) == ["u_chan0", "u_chan1", "u_mat0", "u_mat1"]:
    boxes = {role: inst.getBBox() for role, inst in macros.items()}
    check(boxes["u_chan0"].xMin() == core.xMin(), "u_chan0 flush with the west edge")
    check(core.xMax() - boxes["u_mat1"].xMax() < site.getWidth(), "u_mat1 flush with the east edge")
    for west, east in (("u_chan0", "u_chan1"), ("u_mat0", "u_mat1")):
        gap = (boxes[east].xMin() - boxes[west].xMax()) / dbu
        check(abs(gap - channel) <= 0.5, f"{west} to {east} channel {gap:.2f} um against {channel}")
    ordered = sorted(boxes.values(), key=lambda box: box.xMin())
    check(all(left.xMax() <= right.xMin() for left, right in zip(ordered, ordered[1:])), "SRAMs do not overlap")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

zones = []
for inst in macros.values():
    box = inst.getBBox()
    zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for x1, y1, x2, y2 in zones:
        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            intruders.append(inst.getName())
check(not intruders, f"no cell inside an SRAM keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------


def side_of(name):
    if name.startswith("ch_"):
        return "west"
    if name.startswith("wt_"):
        return "east"
    return "south"


wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        wrong.append(f"{bterm.getName()} has no pin")
        continue
    box = pins[0].getBBox()
    edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "south": box.yMin() == die.yMin()}
    if not edges[side_of(bterm.getName())]:
        wrong.append(f"{bterm.getName()} off the {side_of(bterm.getName())} edge")
check(not wrong, f"signal pins on their edges by prefix ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

logic_cells = [inst.getMaster().getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for name in logic_cells if name.endswith("_SL"))
share = 100.0 * slvt / len(logic_cells)
limit = float(os.environ["SLVT_LIMIT"])
check(share <= limit, f"SLVT {slvt} of {len(logic_cells)} cells, {share:.1f}% against at most {limit:.0f}%")

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

loose = []
for inst in block.getInsts():
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            net = term.getNet()
            if net is None or net.getSigType() != term.getSigType():
                loose.append(f"{inst.getName()}/{term.getMTerm().getName()}")
check(not loose, f"every supply pin on a supply net ({len(loose)} loose{': ' + loose[0] if loose else ''})")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

tech = db.getTech()


def level(name):
    return tech.findLayer(name).getRoutingLevel()


lowest, highest = os.environ["ROUTING_LAYERS"].split("-")
clock_low, clock_high = os.environ["CLOCK_LAYERS"].split("-")
check(level(lowest) >= level("M2") and level(highest) <= level("M7"), f"signal layers {lowest} to {highest} within M2 to M7")
check(level(clock_low) >= level("M2") and level(clock_high) <= level("M7"), f"clock layers {clock_low} to {clock_high} within M2 to M7")
above = set()
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getRoutingLevel() > level("M7"):
                above.add(layer.getName())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > level("M7"):
                    above.add(layer.getName())
check(not above, f"no wire or pin above M7 ({', '.join(sorted(above)) or 'none'})")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


# The next flop's SI, found on the net or behind the buffers that repair put on it.
def next_shift_input(net):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            if term.getMTerm().getName() == "SI" and cell.getMaster().getName().startswith("SDFH"):
                return cell
            if cell.getMaster().getName().startswith(("BUF", "HB")):
                pending += [out.getNet() for out in cell.getITerms() if out.isOutputSignal() and out.getNet()]
    return None


def reaches_port(net, port):
    pending = [net]
    while pending:
        current = pending.pop()
        if port in [bterm.getName() for bterm in current.getBTerms()]:
            return True
        for term in current.getITerms():
            if term.isInputSignal() and term.getInst().getMaster().getName().startswith(("BUF", "HB")):
                pending += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    return False


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        inputs = [term for term in cell.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


chain_count = int(os.environ["SCAN_CHAINS"])
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
visited = set()
for index in range(chain_count):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    clocks = set()
    length = 0
    end = None
    while net is not None and length <= len(scan_flops):
        flop = next_shift_input(net)
        if flop is None:
            if reaches_port(net, f"scan_out[{index}]"):
                end = f"scan_out[{index}]"
            break
        clocks.add(clock_of(flop))
        visited.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    check(end is not None and length > 0 and len(clocks) == 1,
          f"chain {index}: {length} flops from scan_in[{index}] to {end or 'nowhere'} on {', '.join(sorted(map(str, clocks))) or 'no clock'}")
check(len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)} scan flops on a chain")

if failures:
    sys.exit(f"check_placed: {len(failures)} failed")
print("check_placed: all passed")
