# ----------------------------------------------------------------------------
# wire_in.py: rerouted wiring from DEF into the repaired database
# ----------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_def import entries, read_lines, read_names, section  # noqa: E402

# read_def -incremental moves cells but reads no wiring, so each listed net's wiring is
# encoded here from the router's DEF, path by path, as the DEF reader would do.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
names = read_names(os.environ["NETS"])
routed_lines = read_lines(os.environ["IN_DEF"])
routed = dict(entries(routed_lines, *section(routed_lines, "NETS")))


def wiring(text):
    """Tokens of the + ROUTED statement of a net entry."""
    tokens = text.replace(";", " ").split()
    if "ROUTED" not in tokens:
        return []
    start = tokens.index("ROUTED") + 1
    end = next((i for i in range(start, len(tokens)) if tokens[i] == "+"), len(tokens))
    return tokens[start:end]


def encode(net, tokens):
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in " ".join(tokens).split(" NEW "):
        words = path.split()
        layer = tech.findLayer(words[0])
        if layer is None:
            raise SystemExit(f"wire_in: layer {words[0]} not found")
        i = 1
        if words[i] == "TAPER" or rule is None:
            encoder.newPath(layer, "ROUTED")
            i += words[i] == "TAPER"
        else:
            encoder.newPath(layer, "ROUTED", rule.getLayerRule(layer))
        x = y = None
        while i < len(words):
            word = words[i]
            if word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                i = close + 1
            elif word == "RECT":
                close = words.index(")", i)
                encoder.addRect(*(int(v) for v in words[i + 2:close]))
                i = close + 1
            elif tech.findVia(word) is not None:
                encoder.addTechVia(tech.findVia(word))
                i += 1
            elif block.findVia(word) is not None:
                encoder.addVia(block.findVia(word))
                i += 1
            else:
                raise SystemExit(f"wire_in: {word!r} not understood on {net.getName()}")
    encoder.end()


count = 0
for name in sorted(names):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"wire_in: net {name} not found")
    if name not in routed:
        raise SystemExit(f"wire_in: net {name} missing from the routed DEF")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    tokens = wiring(routed[name])
    if tokens:
        encode(net, tokens)
        count += 1
print(f"wire_in: {count} of {len(names)} nets wired")

# The database must now write the wiring of each listed net exactly as the router did, and
# of every other net as the repaired database did before.
odb.write_def(block, os.environ["OUT_DEF"])
written_lines = read_lines(os.environ["OUT_DEF"])
written = dict(entries(written_lines, *section(written_lines, "NETS")))
edit_lines = read_lines(os.environ["EDIT_DEF"])
differ = [name for name, text in entries(edit_lines, *section(edit_lines, "NETS"))
          if wiring(written.get(name, "")) != wiring(routed[name] if name in names else text)]
if differ:
    raise SystemExit(f"wire_in: {len(differ)} nets differ from their source, such as {differ[0]}")
print("wire_in: every net's wiring written as its source gives it")
odb.write_db(db, os.environ["OUT_DB"])
