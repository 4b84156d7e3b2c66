# ----------------------------------------------------------------------------
# backend.mk: clock tree, routing, final views and sign-off
# ----------------------------------------------------------------------------

# The Makefile may include this fragment ahead of its own rules and of B, so the stage
# folder is given here too and the default goal is left to the Makefile.
B              ?= build/flow
V              := build/views
BACKEND_GOAL   := $(.DEFAULT_GOAL)

# Until the Makefile includes this fragment, recursive calls name it themselves.
SELF           := -f Makefile $(if $(shell grep -s '^include flow/backend.mk' Makefile),,-f flow/backend.mk)
CORNER_SCRIPTS := flow/corners.tcl flow/summary.tcl flow/constant_nets.tcl
BACKEND_VARS   := CELL_PADDING DONT_USE_CELLS REPAIR_CELLS ROUTING_LAYERS CLOCK_LAYERS SLOW_LIB_FILES MACRO_MASTER
TREE_VARS      := CLOCK_GATE_MASTER CTS_CLUSTER CTS_BUFFERS CTS_OPTIONS HOLD_CELLS CLOCK_PORT_BUFFER DELAY_CELL CLOCK_SIZES \
                  SINKS_TO_LEAVES STITCH_TOUR POWER_RECOVERY

# The ECO stage repairs the routed database on extracted parasitics ahead of the final
# stage; ECO=0 leaves it out. With ABSTRACT_OBSTRUCTION set, the fence stage routes again
# inside that extent every net that the router took outside it. With SCAN_REORDER=1, the scan
# stage then links each chain in a shorter order and routes the moved nets. With TUNE_SKEW_PS
# or TUNE_HOLD_PS set, the tune stage then changes threshold flavours without new wires.
ECO            ?= 1
ROUTED_DB      := $(if $(filter 1,$(ECO)),$(B)/5_eco.odb,$(B)/5_route.odb)
FENCED_DB      := $(if $(ABSTRACT_OBSTRUCTION),$(B)/5_fence.odb,$(ROUTED_DB))
SCANNED_DB     := $(if $(filter 1,$(SCAN_REORDER)),$(B)/5_scan.odb,$(FENCED_DB))
FINAL_INPUT    := $(if $(TUNE_SKEW_PS)$(TUNE_HOLD_PS),$(B)/5_tune.odb,$(SCANNED_DB))
TUNE_VARS      := TUNE_SKEW_PS TUNE_HOLD_PS TUNE_SETUP_FLOOR_PS TUNE_HOLD_FLOOR_PS

.PHONY: cts grt route eco fence scan tune final gds views views-slack views-slack-bad signoff-1.0 signoff-checks

cts:   $(B)/4_cts.odb
grt:   $(B)/5_1_grt.odb
route: $(B)/5_route.odb
fence: $(B)/5_fence.odb
scan:  $(B)/5_scan.odb
tune:  $(B)/5_tune.odb
final: $(B)/6_final.odb
gds:   $(B)/6_final.gds
views: $(V)/stevia_zfp.gds $(V)/stevia_zfp_slow.lib $(V)/stevia_zfp_fast.lib \
       $(V)/stevia_zfp_func.sdc $(V)/stevia_zfp_shift.sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(B)/stamps/cts.sha: $(B)/3_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/cts.tcl flow/tree_power.tcl flow/clock_split.tcl flow/leaf_buffers.tcl flow/scan_stitch.py flow/port_clock.tcl flow/cts_repair.tcl,$(BACKEND_VARS) SCAN_CHAINS PORT_BOUND_PS $(TREE_VARS))

$(B)/stamps/grt.sha: $(B)/4_cts.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/grt.tcl,$(BACKEND_VARS) HOLD_CELLS)

$(B)/stamps/route.sha: $(B)/5_1_grt.odb FORCE
	$(call stamp,$< $(CORNER_SCRIPTS) flow/route.tcl,$(BACKEND_VARS) ROUTE_THREADS)

$(B)/stamps/eco.sha: $(B)/5_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/cut_rc.tcl flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.py $(ECO_ACCESS_PINS),$(BACKEND_VARS) ROUTE_THREADS HOLD_CELLS ROUTED_HOLD_MARGIN_PS ECO_ACCESS_PINS)

$(B)/stamps/fence.sha: $(ROUTED_DB) FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/fence.tcl flow/unfence.tcl flow/eco_route.tcl flow/eco_route.py $(ECO_ACCESS_PINS),$(BACKEND_VARS) ROUTE_THREADS ABSTRACT_OBSTRUCTION ECO_ACCESS_PINS)

$(B)/stamps/scan.sha: $(FENCED_DB) FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/scan_order.py flow/scan_route.tcl flow/unfence.tcl flow/eco_route.tcl flow/eco_route.py $(ECO_ACCESS_PINS),$(BACKEND_VARS) ROUTE_THREADS ABSTRACT_OBSTRUCTION ECO_ACCESS_PINS HOLD_CELLS SCAN_HOLD_CELL SCAN_HOLD_MARGIN_PS)

$(B)/stamps/tune.sha: $(SCANNED_DB) FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/cut_rc.tcl flow/extract.tcl flow/tune.tcl,$(BACKEND_VARS) $(TUNE_VARS))

$(B)/stamps/final.sha: $(FINAL_INPUT) FORCE
	$(call stamp,$< $(SDC_FILE) $(CORNER_SCRIPTS) flow/cut_rc.tcl flow/final.tcl,$(BACKEND_VARS) ABSTRACT_OBSTRUCTION)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The chains are stitched again once the leaves are known, and port registers are moved
# toward the clock mean, both ahead of the repair.
$(B)/4_cts.odb: $(B)/stamps/cts.sha
	IN_DB=$(B)/3_place.odb OUT_DB=$(B)/4_1_tree.odb \
	  $(OPENROAD) -log $(LOGS)/4_1_tree.log flow/cts.tcl
	$(if $(DELAY_CELL)$(CLOCK_SIZES)$(SINKS_TO_LEAVES),IN_DB=$(B)/4_1_tree.odb OUT_DB=$(B)/4_1_power.odb \
	  $(OPENROAD) -log $(LOGS)/4_1_power.log flow/tree_power.tcl,cp $(B)/4_1_tree.odb $(B)/4_1_power.odb)
	IN_DB=$(B)/4_1_power.odb OUT_DB=$(B)/4_2_scan.odb STITCH_BY_LEAF=1 STITCH_REPORT=scan_chains_tree.txt \
	  $(ODB_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOGS)/4_2_scan.log
	IN_DB=$(B)/4_2_scan.odb OUT_DB=$(B)/4_3_ports.odb \
	  $(OPENROAD) -log $(LOGS)/4_3_ports.log flow/port_clock.tcl
	IN_DB=$(B)/4_3_ports.odb OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/4_4_repair.log flow/cts_repair.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(B)/5_1_grt.odb: $(B)/stamps/grt.sha
	IN_DB=$(B)/4_cts.odb OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/grt.tcl
	mv $@.tmp $@

$(B)/5_route.odb: $(B)/stamps/route.sha
	IN_DB=$(B)/5_1_grt.odb OUT_DB=$@.tmp \
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) -log $(LOGS)/5_route.log flow/route.tcl
	mv $@.tmp $@

eco:
	$(MAKE) $(SELF) views ECO=1

# The repair ends at global route (5_eco_grt.odb); the router then runs in sessions of its
# own, each started again with more nets to route if a pin lost its access point. The pins
# listed in ECO_ACCESS_PINS lose their nets' wires from the first session on.
$(B)/5_eco.odb: $(B)/stamps/eco.sha
	IN_DB=$(B)/5_route.odb OUT_SPEF=$(B)/5_route.spef \
	  $(OPENROAD) -log $(LOGS)/5_eco_extract.log flow/extract.tcl
	IN_DB=$(B)/5_route.odb IN_SPEF=$(B)/5_route.spef OUT_DB=$(B)/5_eco_grt.odb.tmp \
	  $(OPENROAD) -log $(LOGS)/5_eco.log flow/eco.tcl
	mv $(B)/5_eco_grt.odb.tmp $(B)/5_eco_grt.odb
	$(if $(ECO_ACCESS_PINS),cp $(ECO_ACCESS_PINS) $(B)/eco_no_access.txt,rm -f $(B)/eco_no_access.txt)
	OPENROAD="$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD))" \
	IN_DB=$(B)/5_eco_grt.odb OUT_DB=$@.tmp LOG=$(LOGS)/5_eco_route.log \
	NO_ACCESS_PINS=$(B)/eco_no_access.txt ATTEMPTS=4 $(PYTHON_EXE) flow/eco_route.py
	mv $@.tmp $@

# Run 20's detailed route took a clock net of lane 3 over the SRAMs at y = 152.22 um, above
# the extent that the abstract obstructs. The fence obstructs every routing layer outside the
# extent, the router takes up those nets, and the fence is removed again. Without such a net
# the router is not run. The router's first pass reworks most of the die even for one net,
# and in run 21 it lost the access point of a pin of ECO_ACCESS_PINS, so those pins' nets
# lose their wires here too.
$(B)/5_fence.odb: $(B)/stamps/fence.sha
	IN_DB=$(ROUTED_DB) OUT_DB=$(B)/5_fence_grt.odb.tmp \
	  $(OPENROAD) -log $(LOGS)/5_fence.log flow/fence.tcl
	mv $(B)/5_fence_grt.odb.tmp $(B)/5_fence_grt.odb
	@mkdir -p $(REPORTS)/fence
	$(if $(ECO_ACCESS_PINS),cp $(ECO_ACCESS_PINS) $(B)/fence_no_access.txt,: > $(B)/fence_no_access.txt)
	OPENROAD="$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD))" REPORTS=$(REPORTS)/fence \
	IN_DB=$(B)/5_fence_grt.odb OUT_DB=$(B)/5_fence_route.odb.tmp LOG=$(LOGS)/5_fence_route.log \
	NO_ACCESS_PINS=$(B)/fence_no_access.txt ATTEMPTS=3 $(PYTHON_EXE) flow/eco_route.py
	IN_DB=$(B)/5_fence_route.odb.tmp OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/5_unfence.log flow/unfence.tcl
	mv $@.tmp $@

# The chains were stitched by clock leaf on the placement. The scan stage orders each chain
# again on the routed database (flow/scan_order.py, keeping its ends, its links through hold
# buffers and its hops between leaves), moves the scan inputs, gives new links short of hold
# a delay cell and routes the moved nets inside the fence, as the fence stage does.
$(B)/5_scan.odb: $(B)/stamps/scan.sha
	IN_DB=$(FENCED_DB) OUT_LIST=$(B)/scan_order.txt \
	  $(ODB_PYTHON) flow/scan_order.py 2>&1 | tee $(LOGS)/5_scan_order.log
	IN_DB=$(FENCED_DB) SCAN_ORDER=$(B)/scan_order.txt OUT_DB=$(B)/5_scan_grt.odb.tmp \
	  $(OPENROAD) -log $(LOGS)/5_scan.log flow/scan_route.tcl
	mv $(B)/5_scan_grt.odb.tmp $(B)/5_scan_grt.odb
	@mkdir -p $(REPORTS)/scan
	$(if $(ECO_ACCESS_PINS),cp $(ECO_ACCESS_PINS) $(B)/scan_no_access.txt,: > $(B)/scan_no_access.txt)
	OPENROAD="$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD))" REPORTS=$(REPORTS)/scan \
	IN_DB=$(B)/5_scan_grt.odb OUT_DB=$(B)/5_scan_route.odb.tmp LOG=$(LOGS)/5_scan_route.log \
	NO_ACCESS_PINS=$(B)/scan_no_access.txt ATTEMPTS=3 $(PYTHON_EXE) flow/eco_route.py
	IN_DB=$(B)/5_scan_route.odb.tmp OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/5_scan_unfence.log flow/unfence.tcl
	mv $@.tmp $@

# Threshold flavours share one layout, so the tune stage narrows the clock skew and mends
# short hold paths with no wire changed and no router run.
$(B)/5_tune.odb: $(B)/stamps/tune.sha
	IN_DB=$(SCANNED_DB) OUT_SPEF=$(B)/5_tune.spef \
	  $(OPENROAD) -log $(LOGS)/5_tune_extract.log flow/extract.tcl
	IN_DB=$(SCANNED_DB) IN_SPEF=$(B)/5_tune.spef OUT_DB=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/5_tune.log flow/tune.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Final database, netlist, abstract and parasitics
# ----------------------------------------------------------------------------

$(B)/6_final.odb: $(B)/stamps/final.sha
	@mkdir -p $(V)
	IN_DB=$(FINAL_INPUT) OUT_DB=$@.tmp OUT_DEF=$(B)/6_final.def \
	OUT_NETLIST=$(V)/stevia_zfp.v OUT_LEF=$(V)/stevia_zfp.lef OUT_SPEF=$(B)/6_final.spef \
	  $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# A run-time copy of the platform's layer setup, with every LEF by absolute path, since
# KLayout reads the .lyt's LEF paths from the DEF's folder and silently drops the vias otherwise.
$(B)/6_final.gds: $(B)/6_final.odb flow/stream.py
	@mkdir -p $(B)/klayout
	cp $(PLATFORM_DIR)/KLayout/asap7.lyp $(B)/klayout/
	sed -e 's|<base-path>.*</base-path>|<base-path>$(abspath $(B)/klayout)</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>|$(foreach f,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(f)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(B)/klayout/asap7.lyt
	IN_DEF=$(B)/6_final.def OUT_GDS=$@.tmp TECH_FILE=$(B)/klayout/asap7.lyt \
	CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  $(PYTHON_EXE) flow/stream.py 2>&1 | tee $(LOGS)/6_gds.log
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Working files of the views stay out of the hand-off folder.
W              := $(B)/views

.PHONY: views-check views-check-bad

views: $(V)/stevia_zfp.spef views-check

$(V)/stevia_zfp.gds: $(B)/6_final.gds
	@mkdir -p $(V)
	cp $< $@

# ASAP7 has one set of extraction rules, and sign-off times both corners with it, so
# one file serves both and its name carries no corner.
$(V)/stevia_zfp.spef: $(B)/6_final.odb
	@mkdir -p $(V)
	cp $(B)/6_final.spef $@

# The timing models read the SDC without its driving cell, which write_timing_model would
# otherwise count into every arc from an input.
$(W)/model.sdc: $(SDC_FILE)
	@mkdir -p $(W)
	grep -v '^set_driving_cell' $< > $@

$(V)/stevia_zfp_%.lib: $(B)/6_final.odb $(V)/stevia_zfp.spef $(W)/model.sdc flow/views.tcl
	IN_DB=$< IN_SPEF=$(V)/stevia_zfp.spef VIEW_CORNER=$* VIEW_KIND=model VIEW_SDC=$(W)/model.sdc \
	OUT_VIEW=$@ $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null

# Each mode is written at both corners, and its port delays are then counted from the
# clock ports, -max at the slow corner and -min at the fast one. The text is checked
# before it takes the view's name.
$(V)/stevia_zfp_%.sdc: $(B)/6_final.odb $(V)/stevia_zfp.spef $(SDC_FILE) flow/views.tcl flow/views_sdc.py flow/views_check.py
	@mkdir -p $(W)
	for corner in slow fast; do \
	  IN_DB=$< IN_SPEF=$(V)/stevia_zfp.spef VIEW_CORNER=$$corner VIEW_KIND=sdc VIEW_SDC=$(SDC_FILE) SIGNOFF_MODE=$* \
	  OUT_VIEW=$(W)/$*_$$corner.sdc OUT_ARRIVALS=$(W)/$*_$$corner.arrivals \
	    $(OPENROAD) -log $(LOGS)/views_$*_$$corner.log flow/views.tcl > /dev/null; \
	done
	$(PYTHON_EXE) flow/views_sdc.py $(W)/$*_slow.sdc $(W)/$*_slow.arrivals \
	  $(W)/$*_fast.sdc $(W)/$*_fast.arrivals $* $@.tmp
	$(PYTHON_EXE) flow/views_check.py sdc $@.tmp $(V)/stevia_zfp.lef
	mv $@.tmp $@

# The abstract is placed on track in a test top, joined to a chip grid on M8 and M9, and
# routed to one pin on each edge. The models must time ports on both clocks.
views-check: $(V)/stevia_zfp_slow.lib $(V)/stevia_zfp_fast.lib $(V)/stevia_zfp_func.sdc
	@mkdir -p $(W)
	IN_LEF=$(V)/stevia_zfp.lef OUT_TOP=$(W)/views_top.v OUT_DRC=$(W)/views_top.drc \
	  $(OPENROAD) -log $(LOGS)/views_abstract.log flow/views_abstract.tcl | grep -E '^(ok|FAIL|views_abstract)'
	$(PYTHON_EXE) flow/views_check.py liberty $(V)/stevia_zfp_slow.lib $(V)/stevia_zfp_fast.lib $(V)/stevia_zfp_func.sdc

# Each check must fail on a bad input: the flow's own SDC and one corner's raw constraints,
# an abstract with its supply pins on M8, and the two models swapped.
views-check-bad: views-check
	! $(PYTHON_EXE) flow/views_check.py sdc $(SDC_FILE) $(V)/stevia_zfp.lef
	! $(PYTHON_EXE) flow/views_check.py sdc $(W)/func_slow.sdc $(V)/stevia_zfp.lef
	sed 's/LAYER M7 ;/LAYER M8 ;/' $(V)/stevia_zfp.lef > $(W)/supply_m8.lef
	! IN_LEF=$(W)/supply_m8.lef OUT_TOP=$(W)/supply_m8_top.v OUT_DRC=$(W)/supply_m8_top.drc \
	  $(OPENROAD) -log $(LOGS)/views_abstract_bad.log flow/views_abstract.tcl | grep -E '^(ok|FAIL|views_abstract)'
	! $(PYTHON_EXE) flow/views_check.py liberty $(V)/stevia_zfp_fast.lib $(V)/stevia_zfp_slow.lib $(V)/stevia_zfp_func.sdc

# The hand-off constraints must time every port as the block's own do, setup at SS and
# hold at FF, port by port in both modes. A session reads one file at one corner.
SLACK_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach source,block handoff,$(W)/slack_$(mode)_$(corner)_$(source).txt)))

$(W)/slack_%.txt: $(B)/6_final.odb $(V)/stevia_zfp.spef $(V)/stevia_zfp_func.sdc $(V)/stevia_zfp_shift.sdc flow/views_slack.tcl
	set -- $(subst _, ,$*); \
	if [ $$3 = block ]; then sdc=$(SDC_FILE); else sdc=$(V)/stevia_zfp_$$1.sdc; fi; \
	SIGNOFF_MODE=$$1 VIEW_CORNER=$$2 VIEW_SDC=$$sdc IN_DB=$< IN_SPEF=$(V)/stevia_zfp.spef OUT_SLACK=$@.tmp \
	  $(OPENROAD) -log $(LOGS)/slack_$*.log flow/views_slack.tcl > /dev/null
	mv $@.tmp $@

views-slack: $(SLACK_TABLES) flow/views_slack.py
	for mode in func shift; do \
	  $(PYTHON_EXE) flow/views_slack.py setup $(W)/slack_$${mode}_slow_block.txt $(W)/slack_$${mode}_slow_handoff.txt || exit 1; \
	  $(PYTHON_EXE) flow/views_slack.py hold $(W)/slack_$${mode}_fast_block.txt $(W)/slack_$${mode}_fast_handoff.txt || exit 1; \
	done

# The comparison must fail on a hand-off file whose first late input delay is wrong.
views-slack-bad: $(W)/slack_func_slow_block.txt
	sed -E '0,/^set_input_delay [0-9.]+ (.*) -max /s//set_input_delay 2000 \1 -max /' $(V)/stevia_zfp_func.sdc > $(W)/bad_func.sdc
	! cmp -s $(W)/bad_func.sdc $(V)/stevia_zfp_func.sdc
	SIGNOFF_MODE=func VIEW_CORNER=slow VIEW_SDC=$(W)/bad_func.sdc IN_DB=$(B)/6_final.odb IN_SPEF=$(V)/stevia_zfp.spef \
	  OUT_SLACK=$(W)/slack_bad.txt $(OPENROAD) -log $(LOGS)/slack_bad.log flow/views_slack.tcl > /dev/null
	! $(PYTHON_EXE) flow/views_slack.py setup $(W)/slack_func_slow_block.txt $(W)/slack_bad.txt

# ----------------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------------

# The sign-off command and the project's checks both run, side by side on the final
# database, and either failing fails the target. Release 1.0 alone, without its ECO.
signoff-1.0:
	$(MAKE) $(SELF) clean-flow
	rm -rf $(V)
	$(MAKE) $(SELF) views ECO=$(ECO)
	$(MAKE) $(SELF) signoff-checks ECO=$(ECO)

signoff-checks:
	status=0; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(PYTHON_EXE) scripts/run_checks.py $(B)/6_final.odb \
	  > $(LOGS)/run_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/stevia_zfp.toml 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/run_checks.log; \
	exit $$status

.DEFAULT_GOAL  := $(BACKEND_GOAL)
