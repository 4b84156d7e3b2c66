#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_periph.sh: build and run unit benches with named checks
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_periph.sh [module ...]
# Every bench runs once clean on Verilator and Icarus and must pass, then once
# per check with +fault=NAME on Verilator and must fail. UNIT_OUT moves the
# work folders away from build/periph/unit.

set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=${UNIT_OUT:-$root/build/periph/unit}
mkdir -p "$out"

modules=${*:-"zfp_reset_sync zfp_clock_gate zfp_stream_in zfp_stream_out zfp_status zfp_csr zfp_regfile"}
status=0

# ============================================================================
# Per module
# ============================================================================

for module in $modules; do
  bench=${module}_tb
  sources=("tests/models/asap7_cells.v" "rtl/${module}.sv")
  case $module in
    zfp_stream_out|zfp_regfile)
                    sources=("tests/models/asap7_cells.v" "rtl/zfp_clock_gate.sv" "rtl/${module}.sv") ;;
    zfp_csr)        sources=("rtl/zfp_status.sv" "rtl/${module}.sv") ;;
  esac
  work=$out/$module
  rm -rf "$work"
  mkdir -p "$work"

  # build
  if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --timescale 1ns/1ps \
        -Itests/unit --top-module "$bench" -Mdir "$work/obj" -o "$bench" \
        "${sources[@]}" "tests/unit/${bench}.sv" > "$work/verilator_build.log" 2>&1; then
    echo "FAIL $module: Verilator build, see $work/verilator_build.log"
    status=1
    continue
  fi
  if ! iverilog -g2012 -Itests/unit -s "$bench" -o "$work/$bench.vvp" \
        "${sources[@]}" "tests/unit/${bench}.sv" > "$work/icarus_build.log" 2>&1; then
    echo "FAIL $module: Icarus build, see $work/icarus_build.log"
    status=1
    continue
  fi

  # clean runs
  "$work/obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 > "$work/verilator.log" 2>&1
  vvp -n "$work/$bench.vvp" > "$work/icarus.log" 2>&1
  for simulator in verilator icarus; do
    if grep -q "^UNIT PASS" "$work/$simulator.log" && ! grep -q "^FAIL" "$work/$simulator.log"; then
      echo "pass $module on $simulator: $(grep '^UNIT PASS' "$work/$simulator.log")"
    else
      echo "FAIL $module on $simulator, see $work/$simulator.log"
      status=1
    fi
  done

  # each check once with a wrong expected value
  names=$(grep -ohP '(?<![_a-z])check\("[a-z0-9_]+"' "tests/unit/${bench}.sv" | sed 's/check("//;s/"//' | sort -u)
  names="$names $(grep -ohE '(read_all|checked_as)\("[a-z0-9_]+"' "tests/unit/${bench}.sv" | sed 's/.*("//;s/"//' | sort -u)"
  labels=$(grep -ohE 'release_and_check\("[a-z0-9_]+"' "tests/unit/${bench}.sv" | sed 's/.*("//;s/"//' | sort -u)
  for label in $labels; do
    names="$names ${label}_held ${label}_first_edge ${label}_second_edge"
  done
  missed=0
  for name in $names; do
    "$work/obj/$bench" +fault=$name > "$work/fault_$name.log" 2>&1
    if ! grep -q "^FAIL $name " "$work/fault_$name.log"; then
      echo "FAIL $module: check $name did not fail on a wrong expected value"
      missed=1
    fi
  done
  if [ $missed -eq 0 ]; then
    echo "pass $module: every check failed once on a wrong expected value ($(echo $names | wc -w) checks)"
  else
    status=1
  fi
done

exit $status
