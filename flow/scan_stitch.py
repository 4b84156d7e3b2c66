# ----------------------------------------------------------------------------
# scan_stitch.py: eight chains by location, one clock each
# ----------------------------------------------------------------------------

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        return port
    return None


# A flop's clock is the port reached back through clock gates and buffers.
def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        if source is None:
            return None
        cell = source.getInst()
        inputs = [term for term in cell.getITerms() if term.isInputSignal()]
        clock_pins = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        net = clock_pins[0].getNet() if clock_pins else None
    return None


# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domains.setdefault(clock_source(inst), []).append(inst)
if set(domains) != {"clk_core", "clk_ctrl"}:
    sys.exit(f"scan_stitch: scan flops on clocks {sorted(map(str, domains))}, expected clk_core and clk_ctrl")

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

band = 4 * dbu


# A chain climbs the west half of its strip and returns down the east half, in serpentine bands.
def u_path(flops):
    flops = sorted(flops, key=lambda inst: inst.getLocation()[0])
    middle = len(flops) // 2
    ordered = []
    for half, rising in ((flops[:middle], True), (flops[middle:], False)):
        def key(inst):
            x, y = inst.getLocation()
            row = y // band
            return (row if rising else -row, x if row % 2 == 0 else -x)
        ordered += sorted(half, key=key)
    return ordered


# clk_ctrl gets the last chain. The clk_core flops are cut into equal strips from west to east.
chain_count = int(os.environ["SCAN_CHAINS"])
core_flops = sorted(domains["clk_core"], key=lambda inst: inst.getLocation()[0])
strips = chain_count - 1
chains = []
for index in range(strips):
    strip = core_flops[index * len(core_flops) // strips:(index + 1) * len(core_flops) // strips]
    chains.append(("clk_core", u_path(strip)))
chains.append(("clk_ctrl", u_path(domains["clk_ctrl"])))

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

report = open(os.path.join(os.environ["REPORTS"], "scan_chains.txt"), "w")
for index, (clock, flops) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(previous)
    for inst in flops:
        shift_in = inst.findITerm("SI")
        if shift_in.getNet() is not None:
            shift_in.disconnect()
        shift_in.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
            inst.findITerm("QN").connect(previous)

    # The RTL ties scan_out low through a tie cell and output buffers. Once the
    # chain drives the port, that driver chain is removed back to the tie cell,
    # because a dead net left with the port's name becomes a second driver of the
    # port in a written netlist.
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    while old is not None and not old.getBTerms():
        if any(term.isInputSignal() for term in old.getITerms()):
            break
        upstream = None
        for term in list(old.getITerms()):
            cell = term.getInst()
            for pin in cell.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    upstream = pin.getNet()
            odb.dbInst_destroy(cell)
        odb.dbNet_destroy(old)
        old = upstream

    length = 0
    x, y = flops[0].getLocation()
    for inst in flops[1:]:
        nx, ny = inst.getLocation()
        length += abs(nx - x) + abs(ny - y)
        x, y = nx, ny
    line = (f"chain {index}  {clock:8s}  {len(flops):5d} flops  {length / dbu / 1000:7.2f} mm  "
            f"{flops[0].getName()} .. {flops[-1].getName()}")
    print("scan_stitch: " + line)
    report.write(line + "\n")
report.close()

odb.write_db(db, os.environ["OUT_DB"])
