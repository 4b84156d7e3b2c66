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


def route(attempt, base_def, nets_file, end_iteration):
    held = f"{folder}/held_{attempt}.def"
    routed = f"{folder}/routed_{attempt}.def"
    report = f"{folder}/route_{attempt}_drc.rpt"
    hold(os.environ["TECH_LEF"], base_def, nets_file, held)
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


def check(attempt, routed, nets_file, base_db, base_def):
    """Wire the nets of nets_file from routed into base_db, and return the pairs of nets that
    the router's checker finds too close in 30 um windows around that wiring. The wired
    database and its DEF are FOLDER/check_ATTEMPT.odb and .def."""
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
    env = dict(os.environ, IN_DB=base_db, IN_DEF=routed, NETS=nets_file,
               EDIT_DEF=base_def, OUT_DEF=f"{folder}/check_{attempt}.def", OUT_DB=database)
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
# attempt stops early, and a second routes those nets again with the others. The checker
# then finds new wires that break corner or end-of-line spacing to a fixed one. Each later
# attempt routes only the two nets of each such pair again, with every other wire, the new
# ones included, held, so that it cannot undo what an earlier attempt routed clean.
routed, report, markers = route(1, edit_def, nets, 3)
done, done_nets = 1, nets
if markers:
    done, done_nets = 2, f"{folder}/nets_2.txt"
    blockers(report, nets, done_nets)
    routed, report, markers = route(2, edit_def, done_nets, None)
    if markers:
        sys.exit(f"reroute: {markers} markers left in {report}")
listed = read_names(done_nets)
pairs = check(done, routed, done_nets, os.environ["EDIT_DB"], edit_def)
attempt = done + 1
while pairs:
    if attempt > 6:
        sys.exit(f"reroute: {len(pairs)} pairs of nets too close after {attempt - 1} attempts")
    again = {net for pair in pairs for net in pair}
    print(f"reroute: routed again: {', '.join(sorted(again))}", flush=True)
    listed |= again
    pair_nets = f"{folder}/nets_{attempt}.txt"
    with open(pair_nets, "w") as f:
        f.write("".join(name + "\n" for name in sorted(again)))
    base = f"{folder}/check_{attempt - 1}"
    routed, report, markers = route(attempt, f"{base}.def", pair_nets, None)
    if markers:
        sys.exit(f"reroute: {markers} markers left in {report}")
    pairs = check(attempt, routed, pair_nets, f"{base}.odb", f"{base}.def")
    attempt += 1

# The last checked DEF carries every new wire.
shutil.copy(f"{folder}/check_{attempt - 1}.def", f"{folder}/routed.def")
with open(out_nets, "w") as f:
    f.write("".join(name + "\n" for name in sorted(listed)))
