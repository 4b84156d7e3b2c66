# ----------------------------------------------------------------------------
# common.py: shared steps of the project's own checks
# ----------------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("CHECKS_BUILD", "build/checks")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
THREADS = 4


def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


def need_tool(check, *tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(check, f"tool {tool} not found")


def need_file(check, path):
    if not Path(path).is_file():
        fail(check, f"missing file {path}")
    return Path(path)


def design():
    return json.loads((ROOT / "design.json").read_text())


# A tool that exits non-zero, times out or cannot start fails the check.
def run(check, command, log, timeout, env=None, cwd=ROOT):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=merged, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(check, f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(check, f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        print(tail)
        fail(check, f"{command[0]} exited with {result.returncode}, see {log}")
    return log.read_text(errors="replace")


# The kit model ORs a write into the old word and carries timing placeholders
# that Icarus cannot parse. The copy writes plainly and drops the specify
# block. Its message on an unknown address is dropped too, because scan shift
# prints it in every cycle. The array is still made unknown.
def fakeram_model(check, folder):
    source = need_file(check, PLATFORM / "verilog" / "fakeram_256x128.v")
    text = source.read_text()
    fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
    fixed = re.sub(r"^\s*\$display\(\"warning: .*?;\n", "", fixed, flags=re.M)
    if fixed.count("mem[addr_in] <= wd_in;") != 1 or "specify" in fixed or "$display" in fixed:
        fail(check, f"{source} no longer has the expected write statement or specify block")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "fakeram_256x128.v"
    copy.write_text(fixed)
    return copy


def figures(text):
    return {m.group(1): float(m.group(2)) for m in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M)}


# ----------------------------------------------------------------------------
# Gate-level models
# ----------------------------------------------------------------------------

LIBERTY_GROUPS = ("AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}VT_SS_nldm_220123.lib")


# Every kit cell that the netlist uses gets a model from the slow Liberty
# files, except those of tests/models/asap7_cells.v. Yosys cannot read the
# clock gates' state table, so each gate size and threshold is a wrapper of
# the ICGx1_ASAP7_75t_R model there. Taps, fill and decap are empty modules.
# A cell whose function Yosys skipped would leave its output floating, so every
# output of a model must be assigned.
def cell_models(check, folder, netlist):
    need_tool(check, "yosys")
    folder.mkdir(parents=True, exist_ok=True)
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
    kept = need_file(check, ROOT / "tests" / "models" / "asap7_cells.v")
    own = set(re.findall(r"^module (\w+)", kept.read_text(), re.M))

    libraries = [need_file(check, PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}")
                 for vt in ("L", "R", "SL") for group in LIBERTY_GROUPS]
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(check, ["yosys", "-q", "-p", script + f"write_verilog -noattr {folder / 'liberty_all.v'}"],
        folder / "yosys_cells.log", timeout=600)

    generated = {}
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule\n", (folder / "liberty_all.v").read_text(), re.M | re.S):
        generated[match.group(1)] = match.group(0)

    models = []
    for master in sorted(used - own):
        if master.startswith("ICG"):
            models.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                          f"  ICGx1_ASAP7_75t_R u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                          f"endmodule\n")
        elif master in generated:
            outputs = re.findall(r"^\s*output (\w+);", generated[master], re.M)
            if not outputs or any(f"assign {name} =" not in generated[master] for name in outputs):
                fail(check, f"the Liberty model of {master} leaves an output undriven")
            models.append(generated[master])
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            models.append(f"module {master} ();\nendmodule\n")
        else:
            fail(check, f"no model for cell {master}")
    target = folder / "asap7_liberty_cells.v"
    target.write_text("`timescale 1ns/1ps\n" + "".join(models))
    return [target, kept, fakeram_model(check, folder)]
