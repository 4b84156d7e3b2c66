# ----------------------------------------------------------------------------
# clock_rules.py: clock nets and their routing rules in a database
# ----------------------------------------------------------------------------

# A reading aid, not a check. Counts the clock nets, those that carry a non-default rule
# of the tree builder, and those of them without wires, so that a routed database can be
# held to the rules that the tree stage gave.

import collections
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()

clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
rules = collections.Counter()
unrouted = 0
for net in clock_nets:
    rule = net.getNonDefaultRule()
    if rule is None:
        continue
    rules[rule.getName()] += 1
    if net.getWire() is None and block.getDieArea() is not None and net.getITermCount() > 1:
        unrouted += 1
print(f"clock_rules: {len(clock_nets)} clock nets, {sum(rules.values())} with a non-default rule "
      f"({len(rules)} rules), {unrouted} of those without wires")
