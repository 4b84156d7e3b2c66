# ----------------------------------------------------------------------------
# scan_chains.py: scan chains as the database connects them
# ----------------------------------------------------------------------------

import json
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
chain_count = int(os.environ["SCAN_CHAINS"])

scan_flop = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
buffer = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
inverter = re.compile(r"^INV\w*_ASAP7_75t_")


def stop(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


def output_net(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


# Ends reached from a net through buffers and inverters: scan inputs of flops and output ports.
def stage_ends(net, parity, ends, depth=0):
    if depth > 64:
        stop(f"buffer tree deeper than 64 from {net.getName()}")
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            ends.append((port, parity))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        master = term.getInst().getMaster().getName()
        pin = term.getMTerm().getName()
        if scan_flop.match(master) and pin == "SI":
            ends.append((term, parity))
        elif (buffer.match(master) or inverter.match(master)) and output_net(term.getInst()) is not None:
            stage_ends(output_net(term.getInst()), parity ^ bool(inverter.match(master)), ends, depth + 1)
    return ends


# A flop's clock is the port reached back through clock gates and buffers.
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [term for term in drivers[0].getInst().getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


# ----------------------------------------------------------------------------
# Trace each chain
# ----------------------------------------------------------------------------

chains = []
seen = set()
for index in range(chain_count):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        stop(f"scan_in[{index}] missing or unconnected")
    net = port.getNet()
    parity = False
    flops = []
    clocks = set()
    while True:
        ends = [(end, odd) for end, odd in stage_ends(net, parity, [])
                if isinstance(end, odb.dbITerm) or end.getName().startswith("scan_out")]
        if len(ends) != 1:
            names = [end.getName() if isinstance(end, odb.dbBTerm) else end.getInst().getName() for end, _ in ends]
            stop(f"chain {index} after {len(flops)} flops reaches {len(ends)} scan ends: {names[:4]}")
        end, parity = ends[0]
        if isinstance(end, odb.dbBTerm):
            if end.getName() != f"scan_out[{index}]":
                stop(f"chain {index} ends at {end.getName()}")
            break
        inst = end.getInst()
        if inst.getName() in seen:
            stop(f"chain {index} meets {inst.getName()} a second time")
        seen.add(inst.getName())
        flops.append(inst.getName())
        clocks.add(clock_port(inst))
        parity = not parity
        net = inst.findITerm("QN").getNet()
        if net is None:
            stop(f"chain {index}: {inst.getName()} QN unconnected")
    if len(clocks) != 1 or None in clocks:
        stop(f"chain {index} flops on clocks {sorted(map(str, clocks))}")
    places = [block.findInst(name).getLocation() for name in flops]
    wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:]))
    chains.append({"index": index, "clock": clocks.pop(), "length": len(flops),
                   "inverting": parity, "flops": flops,
                   "wire_mm": wire / block.getDbUnitsPerMicron() / 1000})
    print(f"scan_chains: chain {index}  {chains[-1]['clock']:8s}  {len(flops):5d} flops  "
          f"{'inverting' if parity else 'true'}")

total = sum(1 for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName()))
print(f"scan_chains: {len(seen)} of {total} scan flops on a chain")
with open(os.environ["OUT_JSON"], "w") as handle:
    json.dump({"chains": chains, "scan_flops": total, "on_chains": len(seen)}, handle, indent=1)
