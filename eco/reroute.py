#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reroute.py: route the ECO's nets, fixed nets held
# ----------------------------------------------------------------------------
"""Usage: reroute.py EDIT_DEF NETS FOLDER OUT_NETS

Environment: OPENROAD (the command with its thread count), ODB_PYTHON, TECH_LEF, EDIT_DB (the
repaired database), and the variables that eco1_route.tcl reads. The routed DEF is FOLDER/routed.def, and OUT_NETS lists
every net whose wiring the router wrote.
"""
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_def import blockers, entries, hold, read_lines, read_names, section, segment_boxes  # noqa: E402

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


WINDOW = 30000


def check(attempt, routed, nets_file):
    """Pairs of nets that the router's checker finds too close, in the repaired database
    with the new wiring, in 30 um windows around that wiring."""
    names = read_names(nets_file)
    lines = read_lines(routed)
    windows = set()
    for name, text in entries(lines, *section(lines, "NETS")):
        if name in names:
            for x0, y0, x1, y1 in segment_boxes(text):
                for i in range(x0 // WINDOW, x1 // WINDOW + 1):
                    for j in range(y0 // WINDOW, y1 // WINDOW + 1):
                        windows.add((i, j))
    grow = 1000
    with open(f"{folder}/windows_{attempt}.txt", "w") as f:
        for i, j in sorted(windows):
            f.write(f"{i * WINDOW - grow} {j * WINDOW - grow} {(i + 1) * WINDOW + grow} {(j + 1) * WINDOW + grow}\n")
    database = f"{folder}/check_{attempt}.odb"
    env = dict(os.environ, IN_DB=os.environ["EDIT_DB"], IN_DEF=routed, NETS=nets_file,
               EDIT_DEF=edit_def, OUT_DEF=f"{folder}/check_{attempt}.def", OUT_DB=database)
    command = shlex.split(os.environ["ODB_PYTHON"]) + ["eco/wire_in.py"]
    subprocess.run(command, env=env, stdout=subprocess.DEVNULL, check=True)
    prefix = f"{folder}/check_{attempt}"
    env = dict(os.environ, IN_DB=database, WINDOWS=f"{folder}/windows_{attempt}.txt", OUT_PREFIX=prefix)
    command = shlex.split(os.environ["OPENROAD"]) + ["-log", f"{prefix}.log", "eco/eco1_check.tcl"]
    subprocess.run(command, env=env, stdout=subprocess.DEVNULL, check=True)
    # A window cuts the wires on its edge into false line ends, so markers within 0.5 um of
    # a window's edge are not counted. A marker between a new wire and a fixed one names both.
    pairs = set()
    boxes = sorted(windows)
    for index, (i, j) in enumerate(boxes, start=1):
        left, bottom = (i * WINDOW - grow) / 1000 + 0.5, (j * WINDOW - grow) / 1000 + 0.5
        right, top = ((i + 1) * WINDOW + grow) / 1000 - 0.5, ((j + 1) * WINDOW + grow) / 1000 - 0.5
        path = f"{prefix}_{index}.rpt"
        if not os.path.exists(path):
            sys.exit(f"reroute: the checker wrote no {path}")
        sources = ()
        with open(path) as f:
            for line in f:
                if line.strip().startswith("srcs:"):
                    sources = tuple(sorted(word[4:] for word in line.split()[1:] if word.startswith("net:")))
                elif line.strip().startswith("bbox"):
                    x0, y0, x1, y1 = (float(v) for v in re.findall(r"-?\d+\.\d+", line)[:4])
                    inside = left <= x0 and x1 <= right and bottom <= y0 and y1 <= top
                    if inside and len(sources) == 2 and any(source in names for source in sources):
                        pairs.add(sources)
    print(f"reroute: check {attempt}: {len(windows)} windows, {len(pairs)} pairs of nets too close", flush=True)
    return pairs


# A marker beside a fixed net is most often a new pin under that net's wire. The first
# attempt stops early, and the next routes those nets again too. The checker then finds
# the new wires that break corner or end-of-line spacing to a fixed one, and the fixed net
# is routed again with the others, at most three attempts in all.
final_nets = nets
routed, report, markers = route(1, final_nets, 3)
for attempt in (2, 3, 4):
    if markers:
        next_nets = f"{folder}/nets_{attempt}.txt"
        blockers(report, final_nets, next_nets)
    else:
        pairs = check(attempt - 1, routed, final_nets)
        if not pairs:
            break
        if attempt == 4:
            sys.exit(f"reroute: {len(pairs)} pairs of nets too close after three attempts")
        next_nets = f"{folder}/nets_{attempt}.txt"
        added = {net for pair in pairs for net in pair} - read_names(final_nets)
        with open(next_nets, "w") as f:
            f.write("".join(name + "\n" for name in sorted(read_names(final_nets) | added)))
        print(f"reroute: routed again with {', '.join(sorted(added))}", flush=True)
    if attempt == 4:
        sys.exit(f"reroute: {markers} markers left in {report}")
    final_nets = next_nets
    routed, report, markers = route(attempt, final_nets, None)
shutil.copy(routed, f"{folder}/routed.def")
shutil.copy(final_nets, out_nets)
