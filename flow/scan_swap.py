# ----------------------------------------------------------------------------
# scan_swap.py: scan twins for flip-flops, scan enable to gates
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    sys.exit("scan_swap: the block has no scan_en port")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    scan_enable.connect(enable_net)

# ----------------------------------------------------------------------------
# Flip-flops to scan twins
# ----------------------------------------------------------------------------

plain_flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
swapped = 0
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    if not match:
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    pins = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if pins[pin] is not None:
            scan_flop.findITerm(pin).connect(pins[pin])
    scan_flop.findITerm("SE").connect(enable_net)
    swapped += 1

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Every gate opens while scan_en is high, so gated flops shift. The tie cells left without loads are removed.
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    test_enable = inst.findITerm("SE")
    if test_enable.getNet() is not None and test_enable.getNet() != enable_net:
        test_enable.disconnect()
    test_enable.connect(enable_net)
    gates += 1

removed = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
    net = output.getNet()
    if net is None or len(net.getITerms()) + len(net.getBTerms()) == 1:
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)
        removed += 1

# ----------------------------------------------------------------------------
# Remaining flip-flops
# ----------------------------------------------------------------------------

unscanned = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getMaster().isSequential() and not master.startswith(("SDFH", "ICG", "fakeram")):
        unscanned[master] = unscanned.get(master, 0) + 1

print(f"scan_swap: {swapped} flip-flops to scan twins, {gates} clock gates on scan_en, {removed} tie cells removed")
for master, count in sorted(unscanned.items()):
    print(f"scan_swap: {count} {master} left unscanned")
if any(not master.startswith("DFFASRHQN") for master in unscanned):
    sys.exit("scan_swap: flip-flops without a scan twin")

odb.write_db(db, os.environ["OUT_DB"])
