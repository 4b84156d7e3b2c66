==========================================
Run 22: threshold flavours after the route
==========================================

.. ---------------------------------------------------------------------------
.. 22_tune.rst: clock skew and hold of release 1.3 by threshold flavour
.. ---------------------------------------------------------------------------

1. Run
======

Run 22 is make lp-lef-check and make signoff-lp of commit b875831 in a clean
clone, into which run 21's build folder was copied. Every stage up to the
fence stage matched its content stamp, so make built nothing up to run 21's
5_fence.odb. The new tune stage, the final stage, the views and the sign-off
ran in run 22. The following table gives the stages. Slack is the flow's own
report, setup at SS and hold at FF, in ps.

============  ==========  ==========  ============  =============================================
Stage         Setup (ps)  Hold (ps)   Time          Notes
============  ==========  ==========  ============  =============================================
Fence         +9.5        +0.7        --            run 21's database, as the tune stage read it
Tune          +18.9       +8.0        7 min         5 clock cells and 24 data path cells change
                                                    flavour; no wire changed, no router run
Final         +18.9       +8.0        4 min         abstract equal to release 1.1's
Views         --          --          11 min        lp-lef-check passed
Sign-off      +18.9       +7.9        29 min        28 checks pass, two goals fail
============  ==========  ==========  ============  =============================================

2. Cause
========

Run 21 missed two of release 1.2's goals on the new layout. The register
clock arrivals at SS spread over 113.5 ps (goal 100 ps), from
u_eru/op_p[1] at 294.0 ps to u_stream_in/buffer_tag[1][1] at 407.5 ps, and hold
at FF read +0.7 ps (goal 6 ps) at g_lane[3].u_lane/store10[2]/SI, a scan link
fed straight from u_mem/a_source_d[0] on another gated branch. A repair by new
cells would need a router session, about an hour for the router's first pass
alone, and a new route can move other clock wires again, as the fence stage
did in run 21.

The three threshold flavours of an ASAP7 cell share one layout and differ only
in their implant layers (the platform's LEFs give the same pins and
obstructions), so a cell can change flavour on the routed database with no
wire changed. The tune stage (flow/tune.tcl) does that and nothing else.

3. Clock skew
=============

The stage walks the latest register's clock path from the port down and gives
SLVT to the first cell whose registers all lie at least 2 ps above the earliest
arrival, and RVT to the first cell over the earliest register whose registers
all lie 2 ps below the latest, keeping a change only if the spread falls and
setup stays above 7 ps and hold above 0 ps. Four cells over the late
u_stream_in and u_sequencer branches went to SLVT and one over u_eru to RVT:

.. code-block:: text

   tune: clk_core arrivals 294.0 to 407.5 ps, spread 113.5 ps
   tune: clkbuf_1_0_0_clk_core to BUFx6f_ASAP7_75t_SL, spread 107.3 ps (294.0 to 401.3)
   tune: delaybuf_144_clk_core to BUFx6f_ASAP7_75t_SL, spread 103.1 ps (294.0 to 397.2)
   tune: delaybuf_85_clk_core to BUFx6f_ASAP7_75t_SL, spread 101.4 ps (294.1 to 395.5)
   tune: u_stream_in/delaybuf_136_clk_core to BUFx6f_ASAP7_75t_SL, spread 97.6 ps (294.1 to 391.6)
   tune: clkbuf_leaf_3_clk_core to BUFx6f_ASAP7_75t_R undone, spread 90.4 ps
   tune: delaybuf_38_clk_core to BUFx12f_ASAP7_75t_R, spread 94.5 ps (297.1 to 391.6)
   tune: 5 clock cells changed flavour, spread 94.5 ps

The undone change narrowed the spread further but broke a timing floor. Setup
at SS rose from +9.5 to +18.9 ps in the same step. The worst setup path of run 21, from wt_tready to a
clock-gate enable of u_stream_out, now reads +20.9 ps, and the worst is
u_writeback/readout_rows to u_regfile/r3_data[19] at +18.9 ps (flow report of
the final stage).

4. Hold
=======

Each endpoint under 8 ps at FF then had the cells of its path, back to and
including the launching register, tried one flavour slower. The short paths
are register to register with no cell between, scan links and the input
register pairs of u_stream_in, so in every case but one the launching register
changed from LVT to RVT (SDFHx1_ASAP7_75t_R), which gave its endpoint 7 to 10
ps:

.. code-block:: text

   tune: u_mem/a_source_d\[0\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R, hold at g_lane[3].u_lane/store10[2]$_DFF_P_/SI 0.7 to 10.7 ps
   tune: g_lane\[3\].u_lane/acc_im\[3\]$_DFF_P_ to SDFHx1_ASAP7_75t_R, hold at u_mem/a_word[49]$_DFF_P_/SI 5.1 to 14.7 ps
   tune: u_csr/_288_ to AND2x4_ASAP7_75t_R, hold at u_csr/ctl_rdata[12]$_SDFF_PN0_/D 7.9 to 9.8 ps
   tune: 24 data path cells changed flavour

5. Sign-off
===========

The sign-off of signoff/stevia_zfp_lp.toml ended in SIGNOFF FAIL with 28
checks passing. Clock skew and hold met their goals, and the command asked for
their pending rows to be removed, which was done after the run:

.. code-block:: text

   FAIL  goals        7 of 11 items passed, 0 s
           fail pending/clock_skew_ns: nothing fails under the pending row stevia_zfp_lp:goals:clock_skew_ns: remove the row
           fail pending/hold_slack_ns: nothing fails under the pending row stevia_zfp_lp:goals:hold_slack_ns: remove the row
           fail cell_power_mw: 25.171 (at most 24.2) [open: ...]
           fail clock_arrival_clk_core_func_SS_ns: 0.34039 (at most 0.3) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL stevia_zfp_lp (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the figures against release 1.2's goals. Power
figures are at TT on the workload and rest on the typical-only SRAM model, so
they are estimates.

=================================  ==========  ==========  ==========
Figure                             Goal        Run 22      Run 21
=================================  ==========  ==========  ==========
cell_power_mw                      <= 24.2     25.171      25.170
clock_power_mw                     <= 4.4      4.211       4.209
clock_arrival_clk_core_func_SS_ns  <= 0.300    0.3404      0.3449
clock_skew_ns                      <= 0.100    0.0945      0.1135
setup_slack_ns                     >= 0.005    0.01887     0.01000
hold_slack_ns                      >= 0.006    0.00786     0.00072
clock_slew_ps                      <= 57       46.48       46.48
ir_drop_pct                        <= 1.5      1.025       1.025
=================================  ==========  ==========  ==========

The spread at SS now runs from u_writeback/tile_value[88] to
u_stream_in/buffer_tag[1][1], 94.5 ps, as the flow's timing gave. Hold at FF
reads +7.9 ps at sign-off against +8.0 ps in the flow, and at SS +9.8 ps.
Every other check passed as in run 21, with port registers within 44.0 ps of
the mean at SS. The project's own checks passed: four-state reset, SLVT share
1.12%, scan shift through 8 chains and 8,909 flops, and the idle power ratio
2.51% (20.81 mW of standard cells in the load window, 0.52 mW idle). The layout
targets counted 1,006 hold cells and failed again on 30.24 mm of scan wire,
since no flop or scan link moved.

6. Not run or open
==================

No wire changed, so run 21's route and DRC samples stand for the wires, and
only sign-off's own DRC sample of 64 windows was read on run 22's GDS. make
signoff of release 1.3 from an empty build folder has still not been run.
signoff run --release was not run, since goals are open. Standard-cell power
stayed at 25.17 mW with the 29 changed cells.

make scan-order (scripts/scan_order.py) orders each chain again on the same
placement, keeping its ends, its 477 links through hold buffers and its 967
hops between clock leaves, and reaches 29.88 mm against 30.24 mm. It moves
1,207 scan inputs, so about 2,400 nets would need new wires and a router
session. No stage applies it yet.
