# ----------------------------------------------------------------------------
# eco1.mk: ECO 1 on the release 1.0 database
# ----------------------------------------------------------------------------

# The release 1.0 stages build build/flow as before. ECO 1 reads their final database and
# writes its own stages, views and logs under build/eco1.
E              := build/eco1
EV             := $(E)/views
EW             := $(E)/work
ER             := $(E)/reports
EL             := $(E)/logs

# Clock pins over this slew at TT move to a nearer leaf. Hold is repaired to its margin
# wherever setup keeps its own.
export ECO_CLOCK_SLEW_PS   = 55
export ECO_HOLD_MARGIN_PS  = 9
export ECO_SETUP_MARGIN_PS = 6

# The ECO's router runs at the detailed route's pinned thread count unless told otherwise.
ECO_THREADS    ?= $(ROUTE_THREADS)

ECO1_VARS      := ECO_CLOCK_SLEW_PS ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS ROUTING_LAYERS CLOCK_LAYERS \
                  ECO_THREADS $(BACKEND_VARS)

.PHONY: eco1 eco1-bad eco1-views eco1-views-check eco1-views-slack eco1-checks signoff-eco1 signoff-1.1

eco1: $(E)/6_final.odb $(E)/6_final.gds

$(E)/stamps/eco1.sha: $(B)/6_final.odb FORCE
	$(call stamp,$< $(B)/6_final.spef $(SDC_FILE) $(CORNER_SCRIPTS) scripts/clock_slew_tt.tcl eco/eco1.tcl \
	  eco/route_def.py eco/reroute.py eco/eco1_route.tcl eco/eco1_check.tcl eco/wire_in.py,$(ECO1_VARS))

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each step is timed into eco1_times.txt for the run record.
$(E)/3_route.odb: $(E)/stamps/eco1.sha
	@mkdir -p $(EL) $(ER) $(E)/route
	rm -f $(E)/eco1_times.txt
	start=$$(date +%s); \
	IN_DB=$(B)/6_final.odb IN_SPEF=$(B)/6_final.spef \
	  $(OPENROAD) scripts/clock_slew_tt.tcl | grep -v '^\[WARNING' > $(ER)/clock_slew_tt_before.txt; \
	REPORTS=$(ER) IN_DB=$(B)/6_final.odb IN_SPEF=$(B)/6_final.spef CLOCK_SLEW_REPORT=$(ER)/clock_slew_tt_before.txt \
	OUT_DB=$(E)/1_edit.odb OUT_DEF=$(E)/1_edit.def OUT_NETS=$(E)/nets.txt \
	  $(OPENROAD) -log $(EL)/1_edit.log eco/eco1.tcl > /dev/null; \
	echo "edit $$(( $$(date +%s) - start ))" >> $(E)/eco1_times.txt; start=$$(date +%s); \
	OPENROAD="$(subst -threads $(THREADS),-threads $(ECO_THREADS),$(OPENROAD))" ODB_PYTHON="$(ODB_PYTHON)" \
	EDIT_DB=$(E)/1_edit.odb $(PYTHON_EXE) eco/reroute.py $(E)/1_edit.def $(E)/nets.txt $(E)/route $(E)/rerouted.txt | tee $(EL)/2_route.log; \
	echo "route $$(( $$(date +%s) - start ))" >> $(E)/eco1_times.txt; start=$$(date +%s); \
	IN_DB=$(E)/1_edit.odb IN_DEF=$(E)/route/routed.def NETS=$(E)/rerouted.txt EDIT_DEF=$(E)/1_edit.def \
	OUT_DEF=$(E)/3_route.def OUT_DB=$@.tmp \
	  $(ODB_PYTHON) eco/wire_in.py 2>&1 | tee $(EL)/3_wire_in.log; \
	echo "wire_in $$(( $$(date +%s) - start ))" >> $(E)/eco1_times.txt
	mv $@.tmp $@

# The wiring check must fail when the repaired DEF that it compares with has the first
# point of a fixed net's M2 wiring moved by 36 nm.
eco1-bad: $(E)/3_route.odb
	@mkdir -p $(EW)
	awk 'moved == 0 && /^ *\+ ROUTED M2 \( [0-9]+ / { $$5 = $$5 + 36; moved = 1 } { print }' $(E)/1_edit.def > $(EW)/bad_edit.def
	! cmp -s $(EW)/bad_edit.def $(E)/1_edit.def
	! IN_DB=$(E)/1_edit.odb IN_DEF=$(E)/route/routed.def NETS=$(E)/rerouted.txt EDIT_DEF=$(EW)/bad_edit.def \
	  OUT_DEF=$(EW)/bad_route.def OUT_DB=$(EW)/bad_route.odb $(ODB_PYTHON) eco/wire_in.py

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------

# The release 1.0 scripts write the final database, GDS and views, from the ECO's folders.
$(E)/6_final.odb: $(E)/3_route.odb flow/final.tcl flow/cut_rc.tcl
	@mkdir -p $(EV)
	start=$$(date +%s); \
	REPORTS=$(ER) IN_DB=$< OUT_DB=$@.tmp OUT_DEF=$(E)/6_final.def \
	OUT_NETLIST=$(EV)/stevia_zfp.v OUT_LEF=$(EV)/stevia_zfp.lef OUT_SPEF=$(E)/6_final.spef \
	  $(OPENROAD) -log $(EL)/6_final.log flow/final.tcl; \
	echo "final $$(( $$(date +%s) - start ))" >> $(E)/eco1_times.txt
	mv $@.tmp $@

$(E)/6_final.gds: $(E)/6_final.odb flow/stream.py
	@mkdir -p $(E)/klayout
	cp $(PLATFORM_DIR)/KLayout/asap7.lyp $(E)/klayout/
	sed -e 's|<base-path>.*</base-path>|<base-path>$(abspath $(E)/klayout)</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>|$(foreach f,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(f)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(E)/klayout/asap7.lyt
	IN_DEF=$(E)/6_final.def OUT_GDS=$@.tmp TECH_FILE=$(E)/klayout/asap7.lyt \
	CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  $(PYTHON_EXE) flow/stream.py 2>&1 | tee $(EL)/6_gds.log
	mv $@.tmp $@

eco1-views: $(EV)/stevia_zfp.gds $(EV)/stevia_zfp.spef $(EV)/stevia_zfp_slow.lib $(EV)/stevia_zfp_fast.lib \
            $(EV)/stevia_zfp_func.sdc $(EV)/stevia_zfp_shift.sdc eco1-views-check

$(EV)/stevia_zfp.gds: $(E)/6_final.gds
	cp $< $@

$(EV)/stevia_zfp.spef: $(E)/6_final.odb
	cp $(E)/6_final.spef $@

$(EW)/model.sdc: $(SDC_FILE)
	@mkdir -p $(EW)
	grep -v '^set_driving_cell' $< > $@

$(EV)/stevia_zfp_%.lib: $(E)/6_final.odb $(EV)/stevia_zfp.spef $(EW)/model.sdc flow/views.tcl
	IN_DB=$< IN_SPEF=$(EV)/stevia_zfp.spef VIEW_CORNER=$* VIEW_KIND=model VIEW_SDC=$(EW)/model.sdc \
	OUT_VIEW=$@ $(OPENROAD) -log $(EL)/views_$*.log flow/views.tcl > /dev/null

$(EV)/stevia_zfp_%.sdc: $(E)/6_final.odb $(EV)/stevia_zfp.spef $(SDC_FILE) flow/views.tcl flow/views_sdc.py flow/views_check.py
	@mkdir -p $(EW)
	for corner in slow fast; do \
	  IN_DB=$< IN_SPEF=$(EV)/stevia_zfp.spef VIEW_CORNER=$$corner VIEW_KIND=sdc VIEW_SDC=$(SDC_FILE) SIGNOFF_MODE=$* \
	  OUT_VIEW=$(EW)/$*_$$corner.sdc OUT_ARRIVALS=$(EW)/$*_$$corner.arrivals \
	    $(OPENROAD) -log $(EL)/views_$*_$$corner.log flow/views.tcl > /dev/null; \
	done
	$(PYTHON_EXE) flow/views_sdc.py $(EW)/$*_slow.sdc $(EW)/$*_slow.arrivals \
	  $(EW)/$*_fast.sdc $(EW)/$*_fast.arrivals $* $@.tmp
	$(PYTHON_EXE) flow/views_check.py sdc $@.tmp $(EV)/stevia_zfp.lef
	mv $@.tmp $@

# The abstract must not change, since pins and outline are frozen.
eco1-views-check: $(EV)/stevia_zfp_slow.lib $(EV)/stevia_zfp_fast.lib $(EV)/stevia_zfp_func.sdc
	IN_LEF=$(EV)/stevia_zfp.lef OUT_TOP=$(EW)/views_top.v OUT_DRC=$(EW)/views_top.drc \
	  $(OPENROAD) -log $(EL)/views_abstract.log flow/views_abstract.tcl | grep -E '^(ok|FAIL|views_abstract)'
	$(PYTHON_EXE) flow/views_check.py liberty $(EV)/stevia_zfp_slow.lib $(EV)/stevia_zfp_fast.lib $(EV)/stevia_zfp_func.sdc
	cmp $(V)/stevia_zfp.lef $(EV)/stevia_zfp.lef
	@echo "eco1: abstract equal to release 1.0's"

# The ECO's hand-off constraints timed against the block's own, as make views-slack does
# for release 1.0's, on the ECO's database and parasitics.
ECO_SLACK_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach source,block handoff,$(EW)/slack_$(mode)_$(corner)_$(source).txt)))

$(EW)/slack_%.txt: $(E)/6_final.odb $(EV)/stevia_zfp.spef $(EV)/stevia_zfp_func.sdc $(EV)/stevia_zfp_shift.sdc flow/views_slack.tcl
	set -- $(subst _, ,$*); \
	if [ $$3 = block ]; then sdc=$(SDC_FILE); else sdc=$(EV)/stevia_zfp_$$1.sdc; fi; \
	SIGNOFF_MODE=$$1 VIEW_CORNER=$$2 VIEW_SDC=$$sdc IN_DB=$< IN_SPEF=$(EV)/stevia_zfp.spef OUT_SLACK=$@.tmp \
	  $(OPENROAD) -log $(EL)/slack_$*.log flow/views_slack.tcl > /dev/null
	mv $@.tmp $@

eco1-views-slack: $(ECO_SLACK_TABLES) flow/views_slack.py
	for mode in func shift; do \
	  $(PYTHON_EXE) flow/views_slack.py setup $(EW)/slack_$${mode}_slow_block.txt $(EW)/slack_$${mode}_slow_handoff.txt || exit 1; \
	  $(PYTHON_EXE) flow/views_slack.py hold $(EW)/slack_$${mode}_fast_block.txt $(EW)/slack_$${mode}_fast_handoff.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

eco1-checks: $(E)/6_final.odb
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(PYTHON_EXE) scripts/run_checks.py $<

signoff-eco1:
	status=0; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(PYTHON_EXE) scripts/run_checks.py $(E)/6_final.odb \
	  > $(EL)/run_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/stevia_zfp_eco1.toml 2>&1 | tee $(EL)/signoff.log || status=1; \
	wait $$checks || status=1; \
	cat $(EL)/run_checks.log; \
	exit $$status

# Release 1.0 is built and signed off from a clean tree, then ECO 1 runs on its database
# and is signed off in turn. A miss in either sign-off fails the target, and the ECO still
# runs after a miss in release 1.0's.
signoff-1.1:
	$(MAKE) $(SELF) clean-flow
	rm -rf $(V) $(E)
	$(MAKE) $(SELF) views
	status=0; \
	$(MAKE) $(SELF) signoff-checks || status=1; \
	$(MAKE) $(SELF) eco1 eco1-views; \
	$(MAKE) $(SELF) signoff-eco1 || status=1; \
	exit $$status
