#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratio.py: idle-to-load standard-cell power from the workload
# ----------------------------------------------------------------------------

import argparse
import re
import shutil

from common import (BUILD, PLATFORM, ROOT, THREADS, cell_models, design, fail, figures, need_file,
                    need_tool, run)

CHECK = "power_ratio"
LIMIT = 0.15
COVERAGE_MIN = 0.90
SCOPE = "power_dump/bench/dut"

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/3_place.odb")
parser.add_argument("--scan-en-high", action="store_true",
                    help="bad input: hold scan_en high in the idle window, so every clock gate is open")
parser.add_argument("--wrong-scope", action="store_true",
                    help="bad input: read the activity under a scope that the files do not hold")
options = parser.parse_args()

need_tool(CHECK, "openroad", "verilator")
if options.wrong_scope:
    SCOPE = "power_dump/bench/absent"
work = BUILD / ("power_ratio_scope" if options.wrong_scope else
                "power_ratio_bad" if options.scan_en_high else "power_ratio")
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# The SAIF reader takes no divider or escape inside a name, so the simulated
# netlist and the power run both use a copy whose flattened names are plain.
database = work / "design.odb"
run(CHECK, ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "plain_names.py")],
    work / "plain_names.log", timeout=900,
    env={"IN_DB": str(need_file(CHECK, ROOT / options.database)), "OUT_DB": str(database)})
netlist = work / "netlist.v"
run(CHECK, ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")],
    work / "write_netlist.log", timeout=900, env={"IN_DB": str(database), "OUT_NETLIST": str(netlist)})

# ----------------------------------------------------------------------------
# Gate-level workload on Verilator
# ----------------------------------------------------------------------------

bench = design()["bench"]
models = cell_models(CHECK, work / "models", netlist)
sources = [need_file(CHECK, ROOT / "tests" / "power_dump.vlt"), need_file(CHECK, ROOT / "tests" / "power_dump.sv")]
sources += [need_file(CHECK, ROOT / name) for name in bench["files"]] + models + [netlist]
run(CHECK, ["verilator", "--binary", "--timing", "--trace-saif", "-j", str(THREADS), "--build-jobs", str(THREADS),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench["timescale"],
            "--top-module", "power_dump", "-Mdir", str(work / "obj"), "-o", "power_dump"]
    + [str(source) for source in sources], work / "verilator.log", timeout=3600)

period_ns = design()["clocks"][0]["period_ns"]
simulation = [str(work / "obj" / "power_dump"), "+test=workload", f"+period_ns={period_ns}"]
log = run(CHECK, simulation, work / "workload.log", timeout=3600)
if not re.search(r"^BENCH PASS$", log, re.M) or "BENCH FAIL" in log:
    fail(CHECK, f"the workload run does not pass on the netlist, see {work / 'workload.log'}")
marks = figures(log)
for name in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
    if name not in marks:
        fail(CHECK, f"the workload run printed no FIGURE {name}")

# Verilator counts the time before $dumpvars as low time, so each file's
# duration and T0 values are cut back to its own window.
windows = {"load": (marks["load_start_ns"], marks["load_end_ns"]),
           "idle": (marks["idle_start_ns"], marks["idle_end_ns"])}
for window, (start, end) in windows.items():
    saif = work / f"{window}.saif"
    extra = ["+scan_en_high"] if options.scan_en_high and window == "idle" else []
    run(CHECK, simulation + [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={saif}"] + extra,
        work / f"{window}.log", timeout=3600)
    text = need_file(CHECK, saif).read_text()
    offset = round(start * 1000)
    text, count = re.subn(r"\(DURATION (\d+)\)", lambda m: f"(DURATION {int(m.group(1)) - offset})", text, count=1)
    if count != 1 or "(TIMESCALE 1ps)" not in text:
        fail(CHECK, f"{saif} has no duration in ps")
    text = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {int(m.group(1)) - offset})", text)
    saif.write_text(text)

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------

groups = ("AO_{vt}VT_TT_nldm_211120.lib.gz", "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
          "OA_{vt}VT_TT_nldm_211120.lib.gz", "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
          "SEQ_{vt}VT_TT_nldm_220123.lib")
libraries = [need_file(CHECK, PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}")
             for vt in ("L", "R", "SL") for group in groups]
libraries.append(need_file(CHECK, PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib"))
log = run(CHECK, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
                  str(ROOT / "scripts" / "power.tcl")], work / "power.log", timeout=3600,
          env={"PLATFORM_DIR": str(PLATFORM), "TYPICAL_LIBS": " ".join(map(str, libraries)),
               "IN_DB": str(database), "SDC_FILE": str(ROOT / design()["flow"]["sdc"][0]),
               "SIGNOFF_MODE": "func", "WINDOWS": " ".join(windows), "SAIF_SCOPE": SCOPE, "SAIF_DIR": str(work)})

parasitics = re.search(r"^parasitics (extracted|estimated)$", log, re.M)
if not parasitics:
    fail(CHECK, "the power run does not say how it got its parasitics")
print(f"power_ratio: parasitics {parasitics.group(1)}")

registers = set(re.findall(r"^register_output (\S+)$", log, re.M))
if not registers:
    fail(CHECK, "no register outputs listed")
sections = re.split(r"^window (\w+)$", log, flags=re.M)[1:]
power = {}
for window, section in zip(sections[0::2], sections[1::2]):
    annotated = set(re.findall(r"^ saif (\S+)$", section, re.M))
    covered = len(registers & annotated) / len(registers)
    missing = re.search(r"^unannotated\s+(\d+)$", section, re.M)
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section, re.M)
        if row is None:
            fail(CHECK, f"no {group} row in the {window} power report, see {work / 'power.log'}")
        rows[group] = float(row.group(4))
    power[window] = rows["Total"] - rows["Macro"] - rows["Pad"]
    start, end = windows[window]
    print(f"power_ratio: {window:4s} {start:10.3f} to {end:10.3f} ns  standard cells {power[window] * 1e3:8.3f} mW  "
          f"(clock {rows['Clock'] * 1e3:.3f}, sequential {rows['Sequential'] * 1e3:.3f}, "
          f"combinational {rows['Combinational'] * 1e3:.3f}, SRAM {rows['Macro'] * 1e3:.3f} excluded)  "
          f"pins annotated {len(annotated)} (unannotated {missing.group(1) if missing else 'unknown'}), "
          f"register outputs annotated {100 * covered:.1f}%")
    if covered < COVERAGE_MIN:
        fail(CHECK, f"{window}: {100 * covered:.1f}% of {len(registers)} register outputs annotated, "
                    f"below {100 * COVERAGE_MIN:.0f}%")

if set(power) != set(windows) or power["load"] <= 0:
    fail(CHECK, f"power reports for {sorted(power)} only")

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

ratio = power["idle"] / power["load"]
print(f"FIGURE idle_power_ratio {ratio:.4f}")
if ratio > LIMIT:
    fail(CHECK, f"idle power {ratio:.4f} of the load figure, above {LIMIT}")
print(f"power_ratio: PASS idle standard-cell power {ratio:.4f} of load, within {LIMIT}")
