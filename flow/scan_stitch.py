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


def centre(group):
    return (sum(inst.getLocation()[0] for inst in group) // len(group),
            sum(inst.getLocation()[1] for inst in group) // len(group))


# A chain climbs the west half of its strip and returns down the east half, in serpentine bands.
def u_path(items, place):
    items = sorted(items, key=lambda item: place(item)[0])
    middle = len(items) // 2
    ordered = []
    for half, rising in ((items[:middle], True), (items[middle:], False)):
        def key(item):
            x, y = place(item)
            row = y // band
            return (row if rising else -row, x if row % 2 == 0 else -x)
        ordered += sorted(half, key=key)
    return ordered


# Once the tree is built, STITCH_BY_LEAF=1 keeps the flops of one clock leaf net together.
# Neighbours on one leaf see almost no skew, while neighbours on different gated branches
# needed a hold buffer on most scan inputs. Leaves are ordered by their centre, the flops
# of a leaf by their own location.
by_leaf = os.environ.get("STITCH_BY_LEAF") == "1"


# STITCH_ARRIVALS names a table of each flop's clock arrival at the fast corner, written
# once the tree is built. Each strip's chain then goes to the nearest flop that is clocked
# no more than 3 ps later than the one before it, within 15 um, and to the nearest flop of
# all where none is. A shift path whose capture flop is clocked later than its launch flop
# needs hold buffers, and on run 17's tree this rule left 91 of 8,911 scan hops more than
# 5 ps late, against 866 by location, for a shorter chain.
arrival_file = os.environ.get("STITCH_ARRIVALS")
arrivals = {}
if arrival_file:
    for line in open(arrival_file):
        name, time = line.rstrip("\n").split("\t")
        arrivals[name] = float(time)
if arrival_file and by_leaf:
    sys.exit("scan_stitch: STITCH_ARRIVALS and STITCH_BY_LEAF exclude each other")
tolerance_ps = 3.0
reach = 15 * dbu


def arrival(inst):
    name = inst.getName().replace("\\", "")
    if name not in arrivals:
        sys.exit(f"scan_stitch: no clock arrival for {name} in {arrival_file}")
    return arrivals[name]


def arrival_order(flops):
    left = [(inst, *inst.getLocation(), arrival(inst)) for inst in flops]
    west = min(item[1] for item in left)
    current = min(left, key=lambda item: item[2] + abs(item[1] - west))
    left.remove(current)
    ordered = [current]
    while left:
        _, x, y, time = current
        nearest = min(left, key=lambda item: abs(item[1] - x) + abs(item[2] - y))
        allowed = [item for item in left if item[3] <= time + tolerance_ps]
        if allowed:
            best = min(allowed, key=lambda item: abs(item[1] - x) + abs(item[2] - y))
            if abs(best[1] - x) + abs(best[2] - y) <= reach:
                nearest = best
        current = nearest
        left.remove(current)
        ordered.append(current)
    late = sum(1 for a, b in zip(ordered, ordered[1:]) if b[3] - a[3] > 5.0)
    print(f"scan_stitch: {len(ordered)} flops by arrival, {late} hops more than 5 ps late")
    return [item[0] for item in ordered]


def groups_of(flops):
    if not by_leaf:
        return [[inst] for inst in flops]
    leaves = {}
    for inst in flops:
        leaves.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    return list(leaves.values())


def chain_order(groups):
    if arrival_file:
        return arrival_order([inst for group in groups for inst in group])
    ordered = []
    for group in u_path(groups, centre):
        ordered += u_path(group, lambda inst: inst.getLocation()) if len(group) > 1 else group
    return ordered


# clk_ctrl gets the last chain. The clk_core flops are cut into strips of equal count from
# west to east.
chain_count = int(os.environ["SCAN_CHAINS"])
core_groups = sorted(groups_of(domains["clk_core"]), key=lambda group: centre(group)[0])
core_total = len(domains["clk_core"])
strips = chain_count - 1
strip_groups = [[] for _ in range(strips)]
passed = 0
for group in core_groups:
    index = min(strips - 1, (passed + len(group) // 2) * strips // core_total)
    strip_groups[index].append(group)
    passed += len(group)
chains = [("clk_core", chain_order(groups)) for groups in strip_groups]
chains.append(("clk_ctrl", chain_order(groups_of(domains["clk_ctrl"]))))


# After repair, the port buffers stay between the ports and the chains.
def port_buffer(net, output):
    if net is None or not (by_leaf or arrival_file):
        return None
    for term in net.getITerms():
        cell = term.getInst()
        if not cell.getMaster().getName().startswith("BUF"):
            continue
        if output and term.isOutputSignal():
            return cell
        if not output and term.isInputSignal() and len(net.getITerms()) == 1:
            return cell
    return None


# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

report = open(os.path.join(os.environ["REPORTS"], os.environ.get("STITCH_REPORT", "scan_chains.txt")), "w")
for index, (clock, flops) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(previous)
    in_buffer = port_buffer(previous, output=False)
    if in_buffer is not None:
        previous = in_buffer.findITerm("Y").getNet()
    for inst in flops:
        shift_in = inst.findITerm("SI")
        if shift_in.getNet() is not None:
            shift_in.disconnect()
        shift_in.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
            inst.findITerm("QN").connect(previous)

    out_buffer = port_buffer(scan_out.getNet(), output=True)
    if out_buffer is not None:
        buffer_input = out_buffer.findITerm("A")
        buffer_input.disconnect()
        buffer_input.connect(previous)
        previous = None

    # The RTL ties scan_out low through a tie cell and output buffers. Once the
    # chain drives the port, that driver chain is removed back to the tie cell,
    # because a dead net left with the port's name becomes a second driver of the
    # port in a written netlist.
    old = scan_out.getNet() if previous is not None else None
    if old is not None:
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
