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
BUILD = ROOT / "build" / "checks"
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
# that Icarus cannot parse. The copy writes plainly and drops the specify block.
def fakeram_model(check, folder):
    source = need_file(check, PLATFORM / "verilog" / "fakeram_256x128.v")
    text = source.read_text()
    fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
    if fixed.count("mem[addr_in] <= wd_in;") != 1 or "specify" in fixed:
        fail(check, f"{source} no longer has the expected write statement or specify block")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "fakeram_256x128.v"
    copy.write_text(fixed)
    return copy


def figures(text):
    return {m.group(1): float(m.group(2)) for m in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M)}
