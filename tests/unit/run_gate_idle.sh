#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_gate_idle.sh: idle clock-gate check on the workload run
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_gate_idle.sh [+test=NAME]
# UNIT_OUT moves the work folder away from build/periph/unit.

set -u
cd "$(dirname "$0")/../.."
root=$PWD
work=${UNIT_OUT:-$root/build/periph/unit}/gate_idle
test=${1:-+test=workload}
rm -rf "$work"
mkdir -p "$work"

for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL gate_idle: tool $tool not found"
    exit 1
  fi
done

# ============================================================================
# Sources
# ============================================================================

# The project's plain-write copy of the kit's SRAM model
if ! ram_model=$(python3 -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); from common import fakeram_model; print(fakeram_model("gate_idle", Path(sys.argv[1])))' "$work"); then
  echo "FAIL gate_idle: $ram_model"
  exit 1
fi

if ! design=$(python3 -c 'import json; d = json.load(open("design.json")); print(d["clocks"][0]["period_ns"], " ".join(d["files"] + d["bench"]["files"]))'); then
  echo "FAIL gate_idle: design.json unreadable"
  exit 1
fi
read -r period sources <<< "$design"

# ============================================================================
# Build and run
# ============================================================================

if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --timescale 1ns/1ps \
      --top-module gate_idle_tb -Mdir "$work/obj" -o gate_idle_tb \
      tests/models/asap7_cells.v "$ram_model" $sources tests/unit/gate_idle_tb.sv \
      > "$work/verilator_build.log" 2>&1; then
  echo "FAIL gate_idle: Verilator build, see $work/verilator_build.log"
  exit 1
fi

timeout 120 "$work/obj/gate_idle_tb" +verilator+rand+reset+2 +verilator+seed+7 "$test" "+period_ns=$period" \
  > "$work/run.log" 2>&1
grep '^gate ' "$work/run.log"
grep '^GATES FAIL' "$work/run.log"

# ============================================================================
# Verdict
# ============================================================================

if ! grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL gate_idle: the bench did not pass, see $work/run.log"
  exit 1
fi
if grep -q '^GATES FAIL' "$work/run.log" || ! grep -q '^GATES PASS' "$work/run.log"; then
  echo "FAIL gate_idle: see $work/run.log"
  exit 1
fi
echo "pass gate_idle: $(grep '^GATES PASS' "$work/run.log")"
