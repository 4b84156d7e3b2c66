#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py: four-state Icarus run of the RTL around reset
# ----------------------------------------------------------------------------

import argparse
import re
import shutil

from common import BUILD, ROOT, design, fail, fakeram_model, figures, need_file, need_tool, run

CHECK = "xcheck"

parser = argparse.ArgumentParser()
parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                    help="simulate a copy of the RTL in which REGISTER of FILE is not reset")
options = parser.parse_args()

need_tool(CHECK, "iverilog", "vvp")
work = BUILD / ("xcheck_bad" if options.drop_reset else "xcheck")
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sources = [need_file(CHECK, ROOT / name) for name in design()["files"]]
top = need_file(CHECK, ROOT / "rtl" / f"{design()['top']}.sv")

# The reset branch assigns the register first, so its first assignment becomes a null statement.
if options.drop_reset:
    file_name, register = options.drop_reset.split(":")
    copy = work / "rtl" / file_name
    copy.parent.mkdir(parents=True)
    original = need_file(CHECK, ROOT / "rtl" / file_name).read_text()
    changed, count = re.subn(rf"^(\s*){re.escape(register)}\s*<=[^;]*;", r"\1;", original, count=1, flags=re.M)
    if count != 1:
        fail(CHECK, f"no assignment of {register} in rtl/{file_name}")
    copy.write_text(changed)
    sources = [copy if source.name == file_name else source for source in sources]
    print(f"xcheck: bad input, reset of {register} removed from a copy of rtl/{file_name}")

bench = need_file(CHECK, ROOT / "tests" / "xcheck_tb.sv")
cells = need_file(CHECK, ROOT / "tests" / "models" / "asap7_cells.v")
ram = fakeram_model(CHECK, work)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

run(CHECK, ["iverilog", "-g2012", "-o", str(work / "xcheck.vvp"), "-s", "xcheck_tb",
            str(bench), str(cells), str(ram)] + [str(source) for source in sources],
    work / "iverilog.log", timeout=300)
log = run(CHECK, ["vvp", "-n", str(work / "xcheck.vvp")], work / "vvp.log", timeout=300)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Every output of the top must be watched, so a new port cannot slip past.
outputs = set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", top.read_text(), re.M))
watched = set(re.findall(r"^xcheck: watching (\w+)$", log, re.M))
if not outputs:
    fail(CHECK, f"no output ports found in {top}")
if outputs != watched:
    fail(CHECK, f"outputs not watched: {sorted(outputs - watched)}, watched but absent: {sorted(watched - outputs)}")

for line in re.findall(r"^xcheck: \S+ unknown at .*$", log, re.M)[:10]:
    print(line)
values = figures(log)
if "xcheck_unknown_samples" not in values or not re.search(r"^XCHECK (PASS|FAIL)$", log, re.M):
    fail(CHECK, f"no verdict in {work / 'vvp.log'}")
unknown = int(values["xcheck_unknown_samples"])
print(f"FIGURE xcheck_unknown_samples {unknown}")
if unknown or "XCHECK PASS" not in log:
    fail(CHECK, f"{unknown} unknown output samples after reset, {len(outputs)} outputs watched")
print(f"xcheck: PASS {len(outputs)} outputs known in every core cycle from reset to 400 idle cycles after it")
