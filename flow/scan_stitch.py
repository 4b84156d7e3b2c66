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


# STITCH_TOUR=nearest keeps each leaf together as above, but visits the leaves of a strip
# nearest first from where the chain stands and the flops of each leaf nearest first. The
# path is then shortened by reversing stretches and moving whole leaves, and last by
# reversals anywhere that add no hop between leaves. On a trial tree of run 17 the chains
# came to 29.8 mm against 46.5 mm for the serpentine within leaves, with the same 968 hops
# between leaves.
nearest_tour = os.environ.get("STITCH_TOUR") == "nearest"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Reversing path[i + 1:j + 1] where that shortens the path. With whole=True, i and j are
# only the last flops of their leaves, so that every leaf stays together.
def untangle(path, whole=False):
    improved = True
    while improved:
        improved = False
        if whole:
            ends = [k for k in range(len(path) - 1) if path[k][3] != path[k + 1][3]] + [len(path) - 1]
        else:
            ends = range(len(path))
        for i in ends:
            for j in ends:
                if j < i + 2:
                    continue
                before = distance(path[i], path[i + 1])
                after = distance(path[i], path[j])
                if j + 1 < len(path):
                    before += distance(path[j], path[j + 1])
                    after += distance(path[i + 1], path[j + 1])
                if after < before:
                    path[i + 1:j + 1] = reversed(path[i + 1:j + 1])
                    improved = True
                    break
            if improved:
                break
    return path


# Moving one leaf, either way round, to the place between two others where that shortens
# the path, until no move does
def relocate(blocks):
    def gap(a, b):
        return distance(a[-1], b[0]) if a is not None and b is not None else 0

    improved = True
    while improved:
        improved = False
        for index in range(1, len(blocks)):
            block = blocks[index]
            before = blocks[index - 1]
            after = blocks[index + 1] if index + 1 < len(blocks) else None
            saving = gap(before, block) + gap(block, after) - gap(before, after)
            rest = blocks[:index] + blocks[index + 1:]
            best = None
            for place in range(1, len(rest) + 1):
                left = rest[place - 1]
                right = rest[place] if place < len(rest) else None
                for candidate in (block, block[::-1]):
                    cost = gap(left, candidate) + gap(candidate, right) - gap(left, right)
                    if cost < saving - 1 and (best is None or cost < best[0]):
                        best = (cost, place, candidate)
            if best is not None:
                rest.insert(best[1], best[2])
                blocks[:] = rest
                improved = True
                break
    return blocks


def nearest_order(groups):
    left = [[(*inst.getLocation(), inst, index) for inst in group] for index, group in enumerate(groups)]
    west = min(item[0] for group in left for item in group)
    current = min((item for group in left for item in group), key=lambda item: item[1] + abs(item[0] - west))
    ordered = []
    while left:
        group = min(left, key=lambda group: min(distance(item, current) for item in group))
        left.remove(group)
        rest = list(group)
        tour = []
        step = min(rest, key=lambda item: distance(item, current))
        while rest:
            rest.remove(step)
            tour.append(step)
            if rest:
                step = min(rest, key=lambda item: distance(item, tour[-1]))
        if ordered:
            tour = untangle([current] + tour)[1:]
        else:
            tour = untangle(tour)
        ordered += tour
        current = ordered[-1]
    ordered = untangle(ordered, whole=True)
    blocks = []
    for item in ordered:
        if blocks and blocks[-1][-1][3] == item[3]:
            blocks[-1].append(item)
        else:
            blocks.append([item])
    ordered = [item for block in relocate(blocks) for item in block]
    return [item[2] for item in untangle_same_leaves(ordered)]


# Reversals anywhere that shorten the path without adding a hop between leaves
def untangle_same_leaves(path):
    def crossing(a, b):
        return a[3] != b[3]

    improved = True
    while improved:
        improved = False
        for i in range(len(path) - 2):
            a, b = path[i], path[i + 1]
            for j in range(i + 2, len(path)):
                c = path[j]
                d = path[j + 1] if j + 1 < len(path) else None
                before = distance(a, b) + (distance(c, d) if d else 0)
                after = distance(a, c) + (distance(b, d) if d else 0)
                if after >= before:
                    continue
                old_cross = crossing(a, b) + (crossing(c, d) if d else 0)
                new_cross = crossing(a, c) + (crossing(b, d) if d else 0)
                if new_cross <= old_cross:
                    path[i + 1:j + 1] = reversed(path[i + 1:j + 1])
                    improved = True
                    a, b = path[i], path[i + 1]
    return path


def groups_of(flops):
    if not by_leaf:
        return [[inst] for inst in flops]
    leaves = {}
    for inst in flops:
        leaves.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    return list(leaves.values())


def chain_order(groups):
    if nearest_tour and by_leaf:
        return nearest_order(groups)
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
    if net is None or not by_leaf:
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
