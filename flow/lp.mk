# ----------------------------------------------------------------------------
# lp.mk: the low-power layout, releases 1.2 to 1.4
# ----------------------------------------------------------------------------

# The same stages as release 1.1, in a build folder of their own and with the settings below
# on the command line. Each setting's default in the flow scripts keeps release 1.1's result.
LP_B           := build/lp
LP_V           := build/lp/handoff

# ----------------------------------------------------------------------------
# Clock tree, scan and repair
# ----------------------------------------------------------------------------

# Gates and the port buffer of the clock plan (section 6.5 of the physical implementation)
LP_GATE        := ICGx4_ASAP7_75t_L
LP_PORT_BUFFER := BUFx16f_ASAP7_75t_L

# No dummy loads on the leaves (643 cells and 0.27 mW in release 1.1's tree). Balancing
# chains in delay cells, then every clock buffer at the smallest size that keeps its delay
# and slew.
LP_DELAY_CELL  := HB1xp67_ASAP7_75t_L
LP_SIZES       := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L

# Hold repair with delay cells of both threshold voltages. Run 17 read +4.6 ps on the
# routed database against the release's +6 ps, so the routed repair keeps 7 ps, which 12 of
# its endpoints lacked. At 9 ps it changed 33 cells, and the router had not settled their
# nets after more than an hour (run 17b). Three pins lost their access point in that route,
# the first of them also in run 9, and three more in the routed repair of run 20, one in
# each of its router sessions, so their nets are routed again from the start.
LP_ROUTED_HOLD := 7
LP_ACCESS_PINS := flow/eco_access_pins.txt
LP_HOLD_CELLS  := $(foreach vt,L R,$(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(vt)))

# Release 1.1's obstruction extent, which covers every shape of the new layout
LP_OBSTRUCTION := 0 0 198.342 151.799

# Threshold flavours on the routed database. Sign-off holds the clock skew to 100 ps and
# hold at FF to 6 ps, and the tune stage aims 5 ps and 2 ps inside them, while setup keeps
# 7 ps against its goal of 5 and no hold path goes negative on the way.
LP_TUNE        := TUNE_SKEW_PS=95 TUNE_HOLD_PS=8 TUNE_SETUP_FLOOR_PS=7 TUNE_HOLD_FLOOR_PS=0

# The scan stage orders each chain again on the routed database. A new link gets an RVT
# delay cell where the placement estimate of its hold at FF is under 10 ps, which the
# tune stage and the extracted parasitics then judge as any other path.
LP_SCAN        := SCAN_REORDER=1 SCAN_HOLD_CELL=HB1xp67_ASAP7_75t_R SCAN_HOLD_MARGIN_PS=10

LP_SETTINGS    := $(LP_SCAN) $(LP_TUNE) CLOCK_GATE_MASTER=$(LP_GATE) CLOCK_PORT_BUFFER=$(LP_PORT_BUFFER) \
                  CTS_OPTIONS=-dont_use_dummy_load SINKS_TO_LEAVES=1 DELAY_CELL=$(LP_DELAY_CELL) \
                  'CLOCK_SIZES=$(LP_SIZES)' 'HOLD_CELLS=$(LP_HOLD_CELLS)' STITCH_TOUR=nearest \
                  ROUTED_HOLD_MARGIN_PS=$(LP_ROUTED_HOLD) ECO_ACCESS_PINS=$(LP_ACCESS_PINS) \
                  'ABSTRACT_OBSTRUCTION=$(LP_OBSTRUCTION)'

LP_MAKE        = $(MAKE) $(SELF) B=$(LP_B) V=$(LP_V) $(LP_SETTINGS)
LP_CONFIG      := signoff/stevia_zfp_lp.toml

# The settings reach the flow scripts through the environment, since make exports every
# variable set on its command line. An exported but unset one would reach them empty.

.PHONY: lp-place lp-cts lp-grt lp-route lp-scan lp-final lp-views lp-views-slack lp-lef-check lp-checks signoff-lp signoff-1.4 \
        layout-targets-bad

# lp-STAGE builds STAGE of the low-power flow, for example make lp-cts.
lp-place lp-cts lp-grt lp-route lp-scan lp-final lp-views lp-views-slack:
	$(LP_MAKE) $(patsubst lp-%,%,$@) $(if $(filter lp-place,$@),timing check-floorplan)

# The abstract must equal release 1.1's byte for byte (its checksum from the hand-off
# files of release 1.1), so that the chip's floorplan does not change.
RELEASE_1_1_LEF_SHA256 := c223c4291758d36ce7b0974e65a8bfa8a3aee28464eaa12edd417973a668bb09

lp-lef-check: lp-views
	echo "$(RELEASE_1_1_LEF_SHA256)  $(LP_V)/stevia_zfp.lef" | sha256sum -c

lp-checks:
	$(LP_MAKE) checks CHECK_DB=$(LP_B)/6_final.odb

# The sign-off command, the project's checks and the release's own layout targets (hold
# buffers and scan wire, scripts/layout_targets.py) run side by side on the final database.
signoff-lp:
	status=0; \
	CHECKS_BUILD=$(LP_B)/checks env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(PYTHON_EXE) scripts/run_checks.py $(LP_B)/6_final.odb \
	  > $(LP_B)/logs/run_checks.log 2>&1 & checks=$$!; \
	CHECKS_BUILD=$(LP_B)/checks $(PYTHON_EXE) scripts/layout_targets.py $(LP_B)/6_final.odb \
	  > $(LP_B)/logs/layout_targets.log 2>&1 & targets=$$!; \
	signoff run $(LP_CONFIG) 2>&1 | tee $(LP_B)/logs/signoff.log || status=1; \
	wait $$checks || status=1; \
	wait $$targets || status=1; \
	cat $(LP_B)/logs/run_checks.log $(LP_B)/logs/layout_targets.log; \
	exit $$status

# The layout targets' check must fail on the final database of release 1.0's flow (make final).
layout-targets-bad:
	! CHECKS_BUILD=$(LP_B)/checks $(PYTHON_EXE) scripts/layout_targets.py $(B)/6_final.odb

# Release 1.4 from a clean tree: the views, then the sign-off and the project's checks.
signoff-1.4:
	rm -rf $(LP_B)
	$(MAKE) $(SELF) lp-lef-check
	$(MAKE) $(SELF) signoff-lp
