# ----------------------------------------------------------------------------
# settings.mk: flow settings by stage
# ----------------------------------------------------------------------------

export DESIGN_TOP      = stevia_zfp
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export THREADS         = 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

LIB_DIR                = $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS             = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                         OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                         SEQ_%_SS_nldm_220123.lib

# LVT first: it gives the flip-flops, clock gates and ties. RVT carries the slack-rich logic.
# SLVT is held back for setup repair, which takes it only where a path needs it.
export PRIMARY_VT_TAG  = L
VT_LIST                = LVT RVT
REPAIR_VT              = SLVT
SLOW_LIBS              = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
REPAIR_LIBS            = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(REPAIR_VT),$(LIB_GROUPS)))
export REPAIR_CELLS    = *_ASAP7_75t_SL
export SLVT_LIMIT      = 32

export MACRO_MASTER    = fakeram_256x128
export MACRO_LIBS      = $(LIB_DIR)/$(MACRO_MASTER).lib
export MACRO_LEFS      = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       = $(foreach vt,$(VT_LIST) $(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
export SLOW_LIB_FILES  = $(SLOW_LIBS) $(REPAIR_LIBS) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, and the platform's own list bars the weak and scan cells.
# In run 6, a quarter of the router's M2 markers sat on AO221x1 cells, which were 1% of the
# cells, and OA222x2, OA33x2, AO33x2 and AO32x1 drew 5 to 13 times their share. Their five
# or six inputs leave no room for pin access on M2, so synthesis does without them.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                         AO221x1_* OA222x2_* OA33x2_* AO33x2_* AO32x1_*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_LIBS      = $(SLOW_LIBS)
export DFF_LIB         = $(LIB_DIR)/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_SS_nldm_220123.lib
export SYNTH_KEEP_MODULES = zfp_lane zfp_regfile zfp_eru zfp_sequencer zfp_mem zfp_writeback \
                         zfp_stream_in zfp_stream_out zfp_status zfp_csr
export CLOCK_PERIOD_PS = 1017
export CLOCK_GATE_MIN_FLOPS = 4
export ABC_SCRIPT      = $(FLOW_HOME)/scripts/abc_speed.script

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export SITE            = asap7sc7p5t
export CORE_UTILIZATION = 54
export CORE_ASPECT     = 1.3
export CORE_MARGIN     = 2.16

# Outline fixed at RTL freeze: 54% utilization at 1.3:1 for the frozen RTL
export CORE_WIDTH      = 194.022
export CORE_HEIGHT     = 149.04
export MACRO_CHANNEL   = 16
export MACRO_HALO      = 2
export TAP_DISTANCE    = 25
export ROUTING_LAYERS  = M2-M7
export CLOCK_LAYERS    = M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Run 6 left 1,422 end-of-line keep-outs on M2 beside cell pins, most of its router markers,
# in the register file and lanes, which were packed to the placer's target while cells fill
# only 49% of the room beside the macros. Each cell keeps one free site on either side, which
# takes the effective fill to about 56%, and the target sits just above that.
export CELL_PADDING    = 1
export PLACE_DENSITY   = 0.60
export SCAN_CHAINS     = 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Sign-off holds port registers to 5% of the period or 30 ps of their clock's mean arrival.
# The clock tree stage aims at 20 ps, which leaves room for routing and extraction.
export PORT_BOUND_PS   = 20

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router runs to its own end. It holds about 25 GB at this size, so only one detailed
# route runs at a time, and it takes a fixed thread count of its own, since its result
# depends on the count.
export ROUTE_THREADS   = 14
