# ----------------------------------------------------------------------------
# Makefile: STEVIA-ZFP implementation flow
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3

B              := build/flow
export REPORTS := $(B)/reports
export LOGS    := $(B)/logs
export SDC_FILE := flow/constraints/stevia_zfp.sdc

include flow/settings.mk
include flow/backend.mk
include flow/lp.mk

OPENROAD       := openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON     := openroad -python -no_splash -exit

# Sources from design.json, else every file in rtl/
export SYNTH_FILES ?= $(or $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))

.PHONY: ci ci-function synth floorplan place timing pictures check-floorplan check-floorplan-bad check-resets ci-flow early clean-flow FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb
timing: $(B)/timing_findings.txt

ci-flow: place timing check-floorplan check-resets

# CI: the function checks run beside the flow, each in its own output folder. Once the
# placement is written, its timing, floorplan check and early sign-off run side by side.
# The flow part runs with the released layout's settings (release 1.2, flow/lp.mk).
ci:
	mkdir -p build
	$(MAKE) ci-function > build/ci-function.log 2>&1 & function_pid=$$!; \
	flow_status=0; $(LP_MAKE) -j 3 ci-flow early EARLY_CONFIG=$(LP_CONFIG) || flow_status=$$?; \
	function_status=0; wait $$function_pid || function_status=$$?; \
	cat build/ci-function.log; \
	passed=$$(( (flow_status == 0) + (function_status == 0) )); \
	echo "ci: $$passed passed, $$(( 2 - passed )) failed"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

# make signoff builds and signs off release 1.4, the low-power layout (flow/lp.mk).
.PHONY: signoff
signoff: signoff-1.4

ci-function:
	signoff run signoff/stevia_zfp.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

EARLY_CONFIG   ?= signoff/stevia_zfp.toml

early: $(B)/3_place.odb
	signoff run $(EARLY_CONFIG) --early $< --out build/signoff-early

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so stages follow content, not file dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

SYNTH_VARS     := DESIGN_TOP SYNTH_LIBS MACRO_LIBS DFF_LIB DONT_USE_CELLS SYNTH_KEEP_MODULES \
                  CLOCK_PERIOD_PS CLOCK_GATE_MIN_FLOPS ABC_SCRIPT PRIMARY_VT_TAG
FLOORPLAN_VARS := TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIB_FILES MACRO_MASTER SITE CORE_UTILIZATION \
                  CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_CHANNEL MACRO_HALO TAP_DISTANCE ROUTING_LAYERS \
                  CLOCK_LAYERS DONT_USE_CELLS PRIMARY_VT_TAG
GLOBAL_VARS    := PLACE_DENSITY CELL_PADDING DONT_USE_CELLS REPAIR_CELLS ROUTING_LAYERS CLOCK_LAYERS
REPAIR_VARS    := SCAN_CHAINS CELL_PADDING DONT_USE_CELLS REPAIR_CELLS ROUTING_LAYERS CLOCK_LAYERS

FLOORPLAN_SCRIPTS := flow/load.tcl flow/netlist.tcl flow/scan_swap.py flow/floorplan.tcl \
                     flow/place_macros.py flow/place_pins.py flow/power.tcl

$(B)/stamps/synth.sha: FORCE
	$(call stamp,$(SYNTH_FILES) flow/synth.tcl,$(SYNTH_VARS))

$(B)/stamps/floorplan.sha: $(B)/1_synth.v FORCE
	$(call stamp,$(B)/1_synth.v $(SDC_FILE) $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_VARS))

$(B)/stamps/global.sha: $(B)/2_floorplan.odb FORCE
	$(call stamp,$(B)/2_floorplan.odb $(SDC_FILE) flow/load.tcl flow/place.tcl,$(GLOBAL_VARS))

$(B)/stamps/repair.sha: $(B)/3_1_global.odb FORCE
	$(call stamp,$(B)/3_1_global.odb $(SDC_FILE) flow/load.tcl flow/scan_stitch.py flow/repair.tcl,$(REPAIR_VARS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(B)/1_synth.v: $(B)/stamps/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@test -n "$(SYNTH_FILES)" || { echo "synth: no RTL sources"; exit 1; }
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(REPORTS)/synth \
	  yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Floorplan: netlist, scan flops, outline, macros, pins, taps and grid
# ----------------------------------------------------------------------------

$(B)/2_floorplan.odb: $(B)/stamps/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	NETLIST=$(B)/1_synth.v OUT_DB=$(B)/2_1_netlist.odb \
	  $(OPENROAD) -log $(LOGS)/2_1_netlist.log flow/netlist.tcl
	IN_DB=$(B)/2_1_netlist.odb OUT_DB=$(B)/2_2_scan.odb \
	  $(ODB_PYTHON) flow/scan_swap.py 2>&1 | tee $(LOGS)/2_2_scan.log
	IN_DB=$(B)/2_2_scan.odb OUT_DB=$(B)/2_3_outline.odb \
	  $(OPENROAD) -log $(LOGS)/2_3_outline.log flow/floorplan.tcl
	IN_DB=$(B)/2_3_outline.odb OUT_DB=$(B)/2_4_macros.odb \
	  $(ODB_PYTHON) flow/place_macros.py 2>&1 | tee $(LOGS)/2_4_macros.log
	IN_DB=$(B)/2_4_macros.odb OUT_DB=$(B)/2_5_pins.odb \
	  $(ODB_PYTHON) flow/place_pins.py 2>&1 | tee $(LOGS)/2_5_pins.log
	IN_DB=$(B)/2_5_pins.odb OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/2_6_power.log flow/power.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Placement: global, scan stitch, repair and legalization
# ----------------------------------------------------------------------------

$(B)/3_1_global.odb: $(B)/stamps/global.sha
	@mkdir -p $(LOGS) $(REPORTS)
	IN_DB=$(B)/2_floorplan.odb OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/3_1_global.log flow/place.tcl
	mv $@.tmp $@

$(B)/3_place.odb: $(B)/stamps/repair.sha
	IN_DB=$(B)/3_1_global.odb OUT_DB=$(B)/3_2_scan.odb \
	  $(ODB_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOGS)/3_2_scan.log
	IN_DB=$(B)/3_2_scan.odb OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/3_3_repair.log flow/repair.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Timing and checks
# ----------------------------------------------------------------------------

# Both modes at the slow corner. A constraint whose object is not found fails the step.
$(B)/timing_findings.txt: $(B)/3_place.odb flow/timing.tcl
	for mode in func shift; do \
	  IN_DB=$< SIGNOFF_MODE=$$mode $(OPENROAD) -log $(LOGS)/timing_$$mode.log flow/timing.tcl > /dev/null; \
	done
	! grep -H -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/timing_func.log $(LOGS)/timing_shift.log
	cat $(REPORTS)/findings_func.txt $(REPORTS)/findings_shift.txt > $@
	grep -h -E '^(worst slack|tns)' $(REPORTS)/timing_func.txt $(REPORTS)/timing_shift.txt

pictures: $(B)/3_place.odb
	IN_DB=$< $(OPENROAD) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null
	grep -A14 'Final congestion report' $(LOGS)/congestion.log
	@mkdir -p $(REPORTS)/images
	IN_DB=$< OUT_PNG=$(REPORTS)/images/units.png $(ODB_PYTHON) flow/unit_map.py

# Neither reset's asynchronous edge may reach a port register or a register of the other
# clock through gates alone. The synthesized netlist has no scan path to scan_out yet.
check-resets: $(B)/1_synth.v scripts/reset_paths.tcl
	NETLIST=$< sta -no_init -no_splash -exit scripts/reset_paths.tcl 2>&1 | tee $(LOGS)/reset_paths.log | grep '^reset_paths'

check-floorplan: $(B)/3_place.odb
	START_DB=$(B)/2_floorplan.odb IN_DB=$< $(ODB_PYTHON) flow/check_placed.py 2>&1 | tee $(LOGS)/check_placed.log

# A copy with one channel pin moved to the east edge must fail the check.
check-floorplan-bad: $(B)/3_place.odb
	IN_DB=$< OUT_DB=$(B)/bad_pin.odb PIN='ch_tdata[0]' $(ODB_PYTHON) flow/move_pin.py
	! START_DB=$(B)/2_floorplan.odb IN_DB=$(B)/bad_pin.odb $(ODB_PYTHON) flow/check_placed.py

clean-flow:
	rm -rf $(B)/*.odb $(B)/*.v $(B)/stamps

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(B)/6_final.odb

.PHONY: checks check-xcheck check-vt check-scan check-power check-units check-gates checks-bad

checks: $(CHECK_DB)
	$(PYTHON_EXE) scripts/run_checks.py $<

# Unit benches of the register-file ports and the peripheral units, and the idle window of
# every coarse clock gate. The sign-off bench sees only the ports, so these reach what it can't.
check-units:
	tests/unit/run_periph.sh

check-gates:
	tests/unit/run_gate_idle.sh

check-xcheck:
	$(PYTHON_EXE) scripts/xcheck.py

check-vt: $(CHECK_DB)
	$(PYTHON_EXE) scripts/vt_share.py $<

check-scan: $(CHECK_DB)
	$(PYTHON_EXE) scripts/scan_shift.py $<

check-power: $(CHECK_DB)
	$(PYTHON_EXE) scripts/power_ratio.py $<

# Each check must fail on its own bad input.
checks-bad: $(CHECK_DB)
	! $(PYTHON_EXE) scripts/xcheck.py --drop-reset zfp_csr.sv:read_pending
	! $(PYTHON_EXE) scripts/vt_share.py $(B)/1_synth.v --slvt-copy
	! $(PYTHON_EXE) scripts/scan_shift.py $< --cut 3:700
	! $(PYTHON_EXE) scripts/power_ratio.py $< --scan-en-high
	! $(PYTHON_EXE) scripts/power_ratio.py $< --wrong-scope

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------

PICTURE_DB  ?= $(B)/6_final.odb
PICTURE_RUN ?=

.PHONY: layout-picture marker-picture clock-slew-tt

# Clock-pin slew at TT, worst pins with their leaf nets (a reading aid, not a check).
# SLEW_DB is the database, SLEW_SPEF its parasitics if extracted; without it, placement
# estimates, or global-route ones with GRT=1.
SLEW_DB     ?= $(B)/6_final.odb
clock-slew-tt:
	IN_DB=$(SLEW_DB) $(if $(SLEW_SPEF),IN_SPEF=$(SLEW_SPEF)) $(OPENROAD) scripts/clock_slew_tt.tcl \
	  | grep -v '^\[WARNING' | tee $(REPORTS)/clock_slew_tt.txt

# Reading aids for trial trees, none of them a check. clock-branches gives the register
# arrival by outermost clock gate on placement estimates (BRANCH_DB). power-estimate gives
# the workload power of POWER_DB with the pin activity of an earlier sign-off run
# (POWER_ACTIVITY, its activity/activity.tcl), on POWER_SPEF if given. clock-causes gives
# the clock power by level and cell type, the insertion by gate, the balancing buffers and
# the hold buffers of a routed database (CAUSES_DB, CAUSES_SPEF) with sign-off's power table
# of the same database (CAUSES_POWER, its power/instances.tsv). scan-order gives the scan
# wire that a new order of each chain would reach on ORDER_DB, keeping each chain's ends,
# its buffered links and its hops between clock leaves, and writes the scan inputs that
# would move; the scan stage (SCAN_REORDER=1) applies such a list to the fenced database.
BRANCH_DB      ?= $(B)/4_cts.odb
POWER_DB       ?= $(B)/4_cts.odb
CAUSES_DB      ?= $(B)/6_final.odb
CAUSES_SPEF    ?= $(B)/6_final.spef

ORDER_DB       ?= $(B)/6_final.odb

.PHONY: clock-branches power-estimate clock-causes scan-order

clock-branches:
	@mkdir -p $(REPORTS)
	IN_DB=$(BRANCH_DB) $(OPENROAD) scripts/clock_branches.tcl | grep -v '^\[WARNING' | tee $(REPORTS)/clock_branches.txt

power-estimate:
	$(if $(POWER_ACTIVITY),,$(error power-estimate needs POWER_ACTIVITY))
	@mkdir -p $(REPORTS)
	IN_DB=$(POWER_DB) IN_ACTIVITY=$(POWER_ACTIVITY) $(if $(POWER_SPEF),IN_SPEF=$(POWER_SPEF)) \
	  $(OPENROAD) scripts/power_estimate.tcl | grep -v '^\[WARNING' | tee $(REPORTS)/power_estimate.txt

clock-causes:
	$(if $(CAUSES_POWER),,$(error clock-causes needs CAUSES_POWER))
	@mkdir -p $(REPORTS)
	IN_DB=$(CAUSES_DB) IN_SPEF=$(CAUSES_SPEF) POWER_TSV=$(CAUSES_POWER) \
	  $(OPENROAD) scripts/clock_causes.tcl | tee $(REPORTS)/clock_causes.txt

scan-order:
	@mkdir -p $(REPORTS)
	IN_DB=$(ORDER_DB) OUT_LIST=$(REPORTS)/scan_order.txt openroad -python -no_splash -exit flow/scan_order.py \
	  | tee $(REPORTS)/scan_order.log

# The databases are read as they stand, so drawing a picture never restarts the flow.
# PICTURE_RUN names the run in the titles, for example PICTURE_RUN="run 6".
layout-picture:
	$(if $(PICTURE_RUN),,$(error layout-picture needs PICTURE_RUN))
	echo "read_db $(PICTURE_DB); write_def $(B)/picture.def" > $(B)/picture.tcl
	$(OPENROAD) $(B)/picture.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(B)/picture.def doc/images/layout.png \
	  --title "stevia_zfp, $(PICTURE_RUN), $(basename $(notdir $(PICTURE_DB)))"

marker-picture:
	$(if $(PICTURE_RUN),,$(error marker-picture needs PICTURE_RUN))
	echo "read_db $(B)/5_route.odb; write_def $(B)/route_picture.def" > $(B)/route_picture.tcl
	$(OPENROAD) $(B)/route_picture.tcl > /dev/null
	$(PYTHON_EXE) scripts/marker_picture.py $(B)/route_picture.def $(REPORTS)/5_route_drc.rpt \
	  doc/images/route_markers.png $(REPORTS)/5_route_markers.txt --title "stevia_zfp, $(PICTURE_RUN)"
