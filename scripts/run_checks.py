#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_checks.py: the project's own checks, one summary line each
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

from common import BUILD, ROOT

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/3_place.odb")
parser.add_argument("--only", help="comma-separated subset of xcheck, vt_share, scan_shift, power_ratio")
options = parser.parse_args()

checks = {
    "xcheck":      ["scripts/xcheck.py"],
    "vt_share":    ["scripts/vt_share.py", options.database],
    "scan_shift":  ["scripts/scan_shift.py", options.database],
    "power_ratio": ["scripts/power_ratio.py", options.database],
}
chosen = options.only.split(",") if options.only else list(checks)
unknown = set(chosen) - set(checks)
if unknown:
    sys.exit(f"run_checks: unknown checks {sorted(unknown)}")

# ----------------------------------------------------------------------------
# Run in turn
# ----------------------------------------------------------------------------

BUILD.mkdir(parents=True, exist_ok=True)
summary = []
for name in chosen:
    log = BUILD / f"{name}.out"
    with open(log, "w") as handle:
        code = subprocess.run([sys.executable] + checks[name], cwd=ROOT, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    figure = re.findall(r"^FIGURE (\S+ \S+)$", text, re.M)
    verdict = re.findall(rf"^{name}: ((?:PASS|FAIL) .*)$", text, re.M)
    passed = code == 0 and bool(verdict) and verdict[-1].startswith("PASS")
    line = f"{name:12s} {'PASS' if passed else 'FAIL'}  {figure[-1] if figure else 'no figure':32s}  "
    line += verdict[-1] if verdict else f"exit {code}, see {log}"
    print(line, flush=True)
    summary.append(passed)

if not all(summary):
    sys.exit(1)
