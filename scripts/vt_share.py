#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py: SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import re
from collections import Counter
from pathlib import Path

from common import BUILD, ROOT, fail, need_file, need_tool, run

CHECK = "vt_share"
LIMIT_PCT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", default="build/flow/3_place.odb", help="database (.odb) or netlist (.v)")
parser.add_argument("--slvt-copy", action="store_true",
                    help="count a copy of a netlist in which every RVT cell is made SLVT")
options = parser.parse_args()

work = BUILD / "vt_share"
work.mkdir(parents=True, exist_ok=True)
source = need_file(CHECK, ROOT / options.design)

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

masters = Counter()
kinds = {}
if source.suffix == ".odb":
    need_tool(CHECK, "openroad")
    log = run(CHECK, ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "masters.tcl")],
              work / "masters.log", timeout=600, env={"IN_DB": str(source)})
    for name, kind, count in re.findall(r"^master (\S+) (\S+) (\d+)$", log, re.M):
        masters[name] += int(count)
        kinds[name] = kind
elif source.suffix == ".v":
    text = source.read_text()
    if options.slvt_copy:
        text = re.sub(r"^(\s*\w+)_ASAP7_75t_R(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)
        source = work / "slvt_copy.v"
        source.write_text(text)
        print(f"vt_share: bad input, every RVT cell made SLVT in {source}")
    for name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s", text, re.M):
        masters[name] += 1
        kinds[name] = "CORE" if "_ASAP7_" in name else "BLOCK"
else:
    fail(CHECK, f"{source} is neither a database nor a netlist")
if not masters:
    fail(CHECK, f"no cells found in {source}")

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

# Taps, fill and decap carry no logic and are left out, as are the SRAM macros.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
counted = Counter()
for name, count in masters.items():
    if kinds.get(name, "CORE") not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") or physical.match(name):
        continue
    vt = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if vt is None:
        fail(CHECK, f"cell {name} has no ASAP7 threshold suffix")
    counted[vt.group(1)] += count

total = sum(counted.values())
share = 100.0 * counted["SL"] / total
print(f"vt_share: {Path(source).name}: {total} standard cells, "
      f"SLVT {counted['SL']}, LVT {counted['L']}, RVT {counted['R']}")
print(f"FIGURE slvt_pct {share:.2f}")
if share > LIMIT_PCT:
    fail(CHECK, f"SLVT share {share:.2f}% above {LIMIT_PCT:.0f}%")
print(f"vt_share: PASS SLVT share {share:.2f}% within {LIMIT_PCT:.0f}%")
