#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_targets.py: hold buffers and scan wire against release 1.2's targets
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shutil

from common import BUILD, ROOT, fail, need_file, need_tool, run

CHECK = "layout_targets"
CHAINS = 8

# Release 1.1's final database holds 2,697 hold buffers by the same rule (record of run 17),
# and its chains are 46.49 mm long.
HOLD_LIMIT = 2697 // 2
SCAN_LIMIT_MM = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/lp/6_final.odb")
options = parser.parse_args()

need_tool(CHECK, "openroad")
work = BUILD / CHECK
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
database = work / "design.odb"
shutil.copyfile(need_file(CHECK, ROOT / options.database), database)

run(CHECK, ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "hold_buffers.py")],
    work / "hold_buffers.log", timeout=900, env={"IN_DB": str(database)})
found = re.findall(r"^hold_buffers: (\d+)$", (work / "hold_buffers.log").read_text(), re.M)
if len(found) != 1:
    fail(CHECK, "no hold buffer count in hold_buffers.log")
hold = int(found[0])

run(CHECK, ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_chains.py")],
    work / "scan_chains.log", timeout=900,
    env={"IN_DB": str(database), "SCAN_CHAINS": str(CHAINS), "OUT_JSON": str(work / "chains.json")})
traced = json.loads((work / "chains.json").read_text())
if len(traced["chains"]) != CHAINS or traced["on_chains"] != traced["scan_flops"]:
    fail(CHECK, f"{len(traced['chains'])} chains hold {traced['on_chains']} of {traced['scan_flops']} scan flops")
wire = sum(chain["wire_mm"] for chain in traced["chains"])

print(f"FIGURE hold_buffers {hold}")
print(f"FIGURE scan_wire_mm {wire:.2f}")
misses = []
if hold > HOLD_LIMIT:
    misses.append(f"{hold} hold buffers, limit {HOLD_LIMIT}")
if wire > SCAN_LIMIT_MM:
    misses.append(f"scan chains {wire:.2f} mm, limit {SCAN_LIMIT_MM} mm")
if misses:
    fail(CHECK, "; ".join(misses))
print(f"{CHECK}: pass {hold} hold buffers (limit {HOLD_LIMIT}), scan chains {wire:.2f} mm (limit {SCAN_LIMIT_MM})")
