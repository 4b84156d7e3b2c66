# ----------------------------------------------------------------------------
# scan_order.py: shorter scan chain order on a database
# ----------------------------------------------------------------------------

import os
import re
import sys
import time

import numpy
import odb

started = time.monotonic()
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

scan_flop = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
buffer = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
inverter = re.compile(r"^INV\w*_ASAP7_75t_")


def stop(message):
    print(f"scan_order: {message}")
    sys.exit(1)


def output_net(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


# Scan ends of a net, with the cells passed
def stage_ends(net, cells, ends, depth=0):
    if depth > 64:
        stop(f"buffer tree deeper than 64 from {net.getName()}")
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
            ends.append((port, cells))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if scan_flop.match(master) and term.getMTerm().getName() == "SI":
            ends.append((term, cells))
        elif (buffer.match(master) or inverter.match(master)) and output_net(inst) is not None:
            stage_ends(output_net(inst), cells + [inst.getName()], ends, depth + 1)
    return ends


def end_name(end):
    return end.getName() if isinstance(end, odb.dbBTerm) else end.getInst().getName()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def millimetres(length):
    return length / dbu / 1000


# ----------------------------------------------------------------------------
# Trace the chains
# ----------------------------------------------------------------------------

chain_count = int(os.environ.get("SCAN_CHAINS", "8"))
traced = []
seen = set()
for index in range(chain_count):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        stop(f"scan_in[{index}] missing or unconnected")
    net = port.getNet()
    flops = []
    direct = []
    while True:
        ends = stage_ends(net, [], [])
        if not ends:
            loads = sorted(f"{term.getInst().getName()} ({term.getInst().getMaster().getName()})"
                           for term in net.getITerms() if term.isInputSignal())
            stop(f"chain {index} after {len(flops)} flops reaches no scan end from {net.getName()}, "
                 f"loads {loads[:4]}")
        if len(ends) > 1:
            stop(f"chain {index} after {len(flops)} flops reaches {len(ends)} scan ends: "
                 f"{[end_name(end) for end, _ in ends][:4]}")
        end, cells = ends[0]
        if flops:
            direct.append(not cells)
        if isinstance(end, odb.dbBTerm):
            if end.getName() != f"scan_out[{index}]":
                stop(f"chain {index} ends at {end.getName()}")
            break
        inst = end.getInst()
        if inst.getName() in seen:
            stop(f"chain {index} meets {inst.getName()} a second time")
        seen.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            stop(f"chain {index}: {inst.getName()} QN unconnected")
        if inst.findITerm("CLK").getNet() is None:
            stop(f"chain {index}: {inst.getName()} CLK unconnected")
        if re.search(r"\s", inst.getName() + net.getName()):
            stop(f"white space in the name of {inst.getName()} or its QN net")
    if len(flops) < 2:
        stop(f"chain {index} holds {len(flops)} flops")
    traced.append((flops, direct[:-1]))

scan_total = sum(1 for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName()))
if len(seen) != scan_total:
    stop(f"{len(seen)} of {scan_total} scan flops on a chain")

# ----------------------------------------------------------------------------
# Shortest paths through a group
# ----------------------------------------------------------------------------

FAR = 1 << 60
selections = {}


# Subsets by size and last piece
def subsets(count):
    if count not in selections:
        masks = numpy.arange(1 << count, dtype=numpy.int64)
        sizes = numpy.zeros(1 << count, dtype=numpy.int64)
        for bit in range(count):
            sizes += (masks >> bit) & 1
        table = []
        for size in range(2, count + 1):
            for piece in range(count):
                ending = masks[(sizes == size) & (((masks >> piece) & 1) == 1)]
                table.append((piece, ending, ending ^ (1 << piece)))
        selections[count] = table
    return selections[count]


# Held-Karp over the pieces of a group
def held_karp(cost, arrival):
    count = len(arrival)
    table = numpy.full((1 << count, count), FAR, dtype=numpy.int64)
    parent = numpy.zeros((1 << count, count), dtype=numpy.int8)
    for piece in range(count):
        table[1 << piece, piece] = arrival[piece]
    for piece, ending, before in subsets(count):
        totals = table[before] + cost[:, piece]
        best = totals.argmin(axis=1)
        table[ending, piece] = numpy.take_along_axis(totals, best[:, None], axis=1)[:, 0]
        parent[ending, piece] = best
    return table[(1 << count) - 1], parent


# Held-Karp costs for several entries
def path_costs(cost, arrivals):
    count = len(arrivals)
    table = numpy.full((1 << count, count, arrivals.shape[1]), FAR, dtype=numpy.int64)
    for piece in range(count):
        table[1 << piece, piece] = arrivals[piece]
    for piece, ending, before in subsets(count):
        table[ending, piece] = (table[before] + cost[:, piece, None]).min(axis=1)
    return table[(1 << count) - 1]


def walk_back(parent, last):
    mask = (1 << len(parent[0])) - 1
    path = [last]
    while mask != 1 << last:
        before = int(parent[mask, last])
        mask ^= 1 << last
        last = before
        path.append(last)
    return path[::-1]


# ----------------------------------------------------------------------------
# One chain
# ----------------------------------------------------------------------------

GROUP_PIECES    = 16
RELOCATE_PIECES = 12
MOVE_BLOCKS     = 10
NEAR_BLOCKS     = 8
ROUNDS          = 8
TIE             = 1 << 16


class Chain:
    def __init__(self, flops, direct):
        self.places = [inst.getLocation() for inst in flops]
        leaves = {}
        self.leaf = [leaves.setdefault(inst.findITerm("CLK").getNet().getName(), len(leaves))
                     for inst in flops]
        self.held = {(link, link + 1) for link, is_direct in enumerate(direct) if not is_direct}
        self.order = list(range(len(flops)))

    # A link that is not in the chain today costs one unit more, so that of two orders of
    # equal length the one with fewer reconnections wins.
    def cost(self, a, b):
        return distance(self.places[a], self.places[b]) * TIE + (b != a + 1)

    # Links between leaf nets see clock skew and may need hold buffers, so no move may add one.
    def cross(self, a, b):
        return self.leaf[a] != self.leaf[b]

    def wire(self):
        return sum(distance(self.places[a], self.places[b]) for a, b in zip(self.order, self.order[1:]))

    def crossings(self):
        return sum(self.cross(a, b) for a, b in zip(self.order, self.order[1:]))

    # Flops joined by hold buffers
    def pieces(self, run):
        pieces = [[run[0]]]
        for a, b in zip(run, run[1:]):
            if (a, b) in self.held:
                pieces[-1].append(b)
            else:
                pieces.append([b])
        return pieces

    def piece_costs(self, pieces):
        return numpy.array([[self.cost(tail[-1], head[0]) for head in pieces] for tail in pieces],
                           dtype=numpy.int64)

    # Runs of one leaf, in pieces. A run of more than GROUP_PIECES pieces is cut into several
    # groups to bound the work of Held-Karp.
    def groups(self):
        groups = [[[self.order[0]]]]
        for a, b in zip(self.order, self.order[1:]):
            if self.cross(a, b):
                groups.append([[b]])
            elif (a, b) in self.held:
                groups[-1][-1].append(b)
            elif len(groups[-1]) == GROUP_PIECES:
                groups.append([[b]])
            else:
                groups[-1].append([b])
        return groups

    # Shortest path through every group in the present group order
    def best_paths(self):
        groups = self.groups()
        leaving = None
        steps = []
        for number, pieces in enumerate(groups):
            heads = [piece[0] for piece in pieces]
            arrival = [FAR] * len(pieces)
            came = [0] * len(pieces)
            if number == 0:
                arrival[heads.index(self.order[0])] = 0
            else:
                tails = [piece[-1] for piece in groups[number - 1]]
                links = [(exit, entry) for exit, tail in enumerate(tails)
                         for entry, head in enumerate(heads) if (tail, head) in self.held]
                if not links:
                    links = [(exit, entry) for exit in range(len(tails)) for entry in range(len(heads))]
                for exit, entry in links:
                    total = leaving[exit] + self.cost(tails[exit], heads[entry])
                    if total < arrival[entry]:
                        arrival[entry], came[entry] = total, exit
            if len(pieces) == 1:
                leaving, parent = arrival, None
            else:
                leaving, parent = held_karp(self.piece_costs(pieces), arrival)
            steps.append((pieces, came, parent))

        exit = [piece[-1] for piece in groups[-1]].index(self.order[-1])
        if leaving[exit] >= FAR:
            stop("no path through the groups")
        order = []
        for pieces, came, parent in reversed(steps):
            path = walk_back(parent, exit) if parent is not None else [exit]
            order = [flop for piece in path for flop in pieces[piece]] + order
            exit = came[path[0]]
        self.order = order

    # Blocks are runs of one leaf, or of leaves joined through a hold buffer, so moving whole
    # blocks adds no link between leaves.
    def blocks(self):
        blocks = [[self.order[0]]]
        for a, b in zip(self.order, self.order[1:]):
            if self.cross(a, b) and (a, b) not in self.held:
                blocks.append([b])
            else:
                blocks[-1].append(b)
        return blocks

    def turnable(self, block):
        return not any((a, b) in self.held for a, b in zip(block, block[1:]))

    # Reversing stretches of blocks
    def reverse_blocks(self, blocks):
        turn = [self.turnable(block) for block in blocks]
        moved = 0
        for i in range(len(blocks) - 2):
            for j in range(i + 1, len(blocks) - 1):
                if not turn[j]:
                    break
                a, b, c, d = blocks[i][-1], blocks[i + 1][0], blocks[j][-1], blocks[j + 1][0]
                saved = self.cost(a, b) + self.cost(c, d) - self.cost(a, c) - self.cost(b, d)
                extra = self.cross(a, c) + self.cross(b, d) - self.cross(a, b) - self.cross(c, d)
                if saved > 0 and extra <= 0:
                    blocks[i + 1:j + 1] = [block[::-1] for block in reversed(blocks[i + 1:j + 1])]
                    turn[i + 1:j + 1] = reversed(turn[i + 1:j + 1])
                    moved += 1
        return moved

    # Moving stretches of blocks
    def move_blocks(self, blocks):
        moved = 0
        for length in range(1, MOVE_BLOCKS + 1):
            first = 1
            while first + length < len(blocks):
                last = first + length - 1
                before, start = blocks[first - 1][-1], blocks[first][0]
                end, after = blocks[last][-1], blocks[last + 1][0]
                gain = self.cost(before, start) + self.cost(end, after) - self.cost(before, after)
                crossed = self.cross(before, start) + self.cross(end, after) - self.cross(before, after)
                turn = all(self.turnable(block) for block in blocks[first:last + 1])
                best = None
                for gap in range(len(blocks) - 1):
                    if first - 1 <= gap <= last:
                        continue
                    left, right = blocks[gap][-1], blocks[gap + 1][0]
                    for turned in ((False, True) if turn else (False,)):
                        head, tail = (end, start) if turned else (start, end)
                        added = self.cost(left, head) + self.cost(tail, right) - self.cost(left, right)
                        extra = self.cross(left, head) + self.cross(tail, right) - self.cross(left, right)
                        if added < gain and extra <= crossed and (best is None or added < best[0]):
                            best = (added, gap, turned)
                if best is not None:
                    _, gap, turned = best
                    stretch = blocks[first:last + 1]
                    if turned:
                        stretch = [block[::-1] for block in reversed(stretch)]
                    rest = blocks[:first] + blocks[last + 1:]
                    place = gap + 1 if gap < first else gap + 1 - length
                    blocks[:] = rest[:place] + stretch + rest[place:]
                    moved += 1
                first += 1
        return moved

    # Blocks of one leaf to nearby gaps, with a new path
    def relocate(self, blocks):
        def centre(block):
            return (sum(self.places[flop][0] for flop in block) / len(block),
                    sum(self.places[flop][1] for flop in block) / len(block))

        centres = [centre(block) for block in blocks]
        moved = 0
        for number in range(1, len(blocks) - 1):
            block = blocks[number]
            pieces = self.pieces(block)
            if len(pieces) > RELOCATE_PIECES or any(self.cross(a, b) for a, b in zip(block, block[1:])):
                continue
            before, after = blocks[number - 1][-1], blocks[number + 1][0]
            inner = sum(self.cost(a, b) for a, b in zip(block, block[1:]))
            start, end = block[0], block[-1]
            saving = self.cost(before, start) + inner + self.cost(end, after) - self.cost(before, after)
            crossed = self.cross(before, start) + self.cross(end, after) - self.cross(before, after)
            others = [other for other in range(len(blocks)) if other != number]
            others.sort(key=lambda other: (distance(centres[other], centres[number]), other))
            gaps = sorted({gap for other in others[:NEAR_BLOCKS] for gap in (other - 1, other)
                           if 0 <= gap < len(blocks) - 1 and gap not in (number - 1, number)})
            sides = [(blocks[gap][-1], blocks[gap + 1][0]) for gap in gaps]
            allowed = [self.cross(left, start) + self.cross(end, right) - self.cross(left, right) <= crossed
                       for left, right in sides]
            if not any(allowed):
                continue
            arrivals = numpy.array([[self.cost(left, piece[0]) for left, _ in sides] for piece in pieces],
                                   dtype=numpy.int64)
            leaving = path_costs(self.piece_costs(pieces), arrivals) if len(pieces) > 1 else arrivals
            best = None
            for column, (left, right) in enumerate(sides):
                if not allowed[column]:
                    continue
                for exit, piece in enumerate(pieces):
                    added = leaving[exit, column] + self.cost(piece[-1], right) - self.cost(left, right)
                    if added < saving and (best is None or added < best[0]):
                        best = (added, column, exit)
            if best is None:
                continue
            _, column, exit = best
            path = [exit]
            if len(pieces) > 1:
                _, parent = held_karp(self.piece_costs(pieces), list(arrivals[:, column]))
                path = walk_back(parent, exit)
            gap = gaps[column]
            rest = blocks[:number] + blocks[number + 1:]
            place = gap + 1 if gap < number else gap
            moving = [flop for piece in path for flop in pieces[piece]]
            blocks[:] = rest[:place] + [moving] + rest[place:]
            centres = [centre(block) for block in blocks]
            moved += 1
        return moved

    # Exact paths, then block moves, until the blocks stay put
    def improve(self):
        self.best_paths()
        for _ in range(ROUNDS):
            blocks = self.blocks()
            moved = self.reverse_blocks(blocks) + self.move_blocks(blocks) + self.relocate(blocks)
            self.order = [flop for block in blocks for flop in block]
            if moved == 0:
                break
            self.best_paths()


# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

changes = []
totals = [0, 0]
for index, (flops, direct) in enumerate(traced):
    chain = Chain(flops, direct)
    wire_before, crossings_before = chain.wire(), chain.crossings()
    chain.improve()
    wire_after, crossings_after = chain.wire(), chain.crossings()
    order = chain.order
    place = {flop: position for position, flop in enumerate(order)}

    # New order against the rules
    if sorted(order) != list(range(len(flops))):
        stop(f"chain {index} lost a flop")
    if order[0] != 0 or order[-1] != len(flops) - 1:
        stop(f"chain {index} lost its first or last flop")
    if any(place[b] != place[a] + 1 for a, b in chain.held):
        stop(f"chain {index} broke a link through a hold buffer")
    if crossings_after > crossings_before or wire_after > wire_before:
        stop(f"chain {index} got worse")

    for previous, flop in zip(order, order[1:]):
        if (previous, flop) in chain.held:
            continue
        shift_in = flops[flop].findITerm("SI").getNet()
        wanted = flops[previous].findITerm("QN").getNet()
        if shift_in is None or shift_in.getName() != wanted.getName():
            changes.append((flops[flop].getName(), wanted.getName()))
    totals[0] += wire_before
    totals[1] += wire_after
    print(f"scan_order: chain {index}  {len(flops):5d} flops  "
          f"{millimetres(wire_before):.3f} -> {millimetres(wire_after):.3f} mm  "
          f"{len(chain.held)} held links  {crossings_before} -> {crossings_after} links between leaves")

print(f"scan_order: total {millimetres(totals[0]):.3f} -> {millimetres(totals[1]):.3f} mm")
print(f"scan_order: {len(changes)} SI pins change")
with open(os.environ["OUT_LIST"], "w") as handle:
    handle.write(f"# {len(changes)} SI pins, scan wire {millimetres(totals[0]):.3f} -> "
                 f"{millimetres(totals[1]):.3f} mm\n")
    for name, net in changes:
        handle.write(f"{name} {net}\n")
print(f"scan_order: {time.monotonic() - started:.0f} s")
