#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reroute.py: route the ECO's nets, fixed nets held
# ----------------------------------------------------------------------------
"""Usage: reroute.py EDIT_DEF NETS FOLDER OUT_NETS

Environment: OPENROAD (the command with its thread count), TECH_LEF, and the variables
that eco1_route.tcl reads. The routed DEF is FOLDER/routed.def.
"""
import os
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_def import blockers, hold  # noqa: E402

edit_def, nets, folder, out_nets = sys.argv[1:5]


def route(attempt, nets_file, end_iteration):
    held = f"{folder}/held_{attempt}.def"
    routed = f"{folder}/routed_{attempt}.def"
    report = f"{folder}/route_{attempt}_drc.rpt"
    hold(os.environ["TECH_LEF"], edit_def, nets_file, held)
    env = dict(os.environ, IN_DEF=held, OUT_DEF=routed, OUT_DRC=report)
    if end_iteration:
        env["END_ITERATION"] = str(end_iteration)
    start = time.time()
    command = shlex.split(os.environ["OPENROAD"]) + ["-log", f"{folder}/route_{attempt}.log", "eco/eco1_route.tcl"]
    subprocess.run(command, env=env, stdout=subprocess.DEVNULL, check=True)
    with open(report) as f:
        markers = sum(line.startswith("violation type:") for line in f)
    print(f"reroute: attempt {attempt}: {markers} markers after {time.time() - start:.0f} s", flush=True)
    return routed, report, markers


# A marker beside a fixed net is most often a new pin under that net's wire. The first
# attempt stops early, and the second routes those nets again too.
routed, report, markers = route(1, nets, 3)
final_nets = nets
if markers:
    final_nets = f"{folder}/nets_2.txt"
    blockers(report, nets, final_nets)
    routed, report, markers = route(2, final_nets, None)
if markers:
    sys.exit(f"reroute: {markers} markers left in {report}")
shutil.copy(routed, f"{folder}/routed.def")
shutil.copy(final_nets, out_nets)
