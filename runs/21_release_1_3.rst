=========================================
Run 21: the release run of release 1.3
=========================================

.. ---------------------------------------------------------------------------
.. 21_release_1_3.rst: the layout of release 1.3 from run 20's routed database
.. ---------------------------------------------------------------------------

1. Run
======

Run 21 is make signoff of commit 2fc5774 in a clean clone, into which run 20's
build folder was copied. The RTL, settings and flow files up to the routed
database are those of run 20 (commit 1833cda), so make compared every stage's
content stamp with the files and built nothing up to run 20's routed database
(5_route.odb). The routed repair, a new fence stage, the final stage, the
views and the sign-off ran in run 21. The commits between 1833cda and 2fc5774
change the bench (status_reset and fifo_depth, and the tighter status_reset of
commit a862f1c), the IR feed of the sign-off, the routed repair's list of
pins, the fence stage and the documents. The following table gives the stages.
Slack is the flow's own report, setup at SS and hold at FF, in ps.

============  ==========  ==========  ============  =============================================
Stage         Setup (ps)  Hold (ps)   Time          Notes
============  ==========  ==========  ============  =============================================
Routed ECO    +8.5        -6.2        76 min        before the repair, as in run 20; 44 hold and
                                                    4 slew buffers, 952 nets, one router session
Fence         --          --          65 min        one clock net, one router session; a first
                                                    start stopped after 79 min (section 3)
Final         +9.5        +0.7        4 min         abstract equal to release 1.1's
Views         --          --          11 min        lp-lef-check passed
Sign-off      +10.0       +0.7        29 min        28 checks pass, goals fail
============  ==========  ==========  ============  =============================================

2. Routed repair
================

The repair read the same slack as in run 20 and made the same changes, 44 hold
buffers and 4 slew buffers, which took the wires of 952 nets, those of the
changed cells and of their neighbours. The three pins that lost their access
point in run 20's three router sessions (u_writeback/readout_hold[91]/SI,
u_eru/step[2]/SE and u_eru/sum_vector[31]/SE) are now in
flow/eco_access_pins.txt, so their nets lose their wires from the first
session on. The router then ended in one session of 69 minutes with no
violation, where run 20 had needed a new session after each of the three pins.
The following table gives the violations at the end of each pass.

=================  ======  ======  ======  ======  ======
Pass               0       1       2       3       4
=================  ======  ======  ======  ======  ======
Routed repair      2,889   844     801     15      0
=================  ======  ======  ======  ======  ======

3. A clock net outside the abstract
===================================

The final stage then stopped, because a shape of the layout lay above the
extent to which the abstract obstructs M1 to M7 (release 1.1's, 151.799 um):

.. code-block:: text

   Error: final.tcl, 76 final: obstruction 0 0 198.342 152.243 lies outside ABSTRACT_OBSTRUCTION 0 0 198.342 151.799

The shape is an M4 wire of a clock net of lane 3's gated tree
(clknet_2_2_0_g_lane[3].u_lane/_08482_) at y = 152.22 um, from x = 143.868 to
167.292 um, in the die's margin above the matrix SRAMs, joined by two M5 wires
from the core. Run 20's routed database, written before the repair, has the
same wire, so the detailed route put it there. The abstract could not be
redrawn to the new extent without changing release 1.1's LEF, which the chip's
floorplan uses.

A fence stage now runs between the routed repair and the final stage whenever
ABSTRACT_OBSTRUCTION is set (flow/fence.tcl and flow/unfence.tcl). It finds
every net with a wire outside the extent, obstructs each routing layer from
the extent to the die's edge, takes those nets' wires, gives them new guides by
an incremental global route, routes them through flow/eco_route.py, and removes
the obstructions again. It found the one net. Its first router session had no
list of pins and lost the access point of u_eru/sum_vector[31]/SE in its third
pass, after 520 and 495 violations in the first two. It was stopped, and the
stage now starts with the routed repair's list of pins (commit 2fc5774). The
second session ended with no violation after six passes (574, 505, 505, 6, 3
and 0) in 61 minutes. The router reworks most of the die in its first pass even
for one net, which is why a session costs about an hour.

The final stage then drew the abstract to release 1.1's extent with no shape
outside it, and lp-lef-check found release 1.1's checksum (c223c429...).

4. Hold after the fence
=======================

The final stage read hold at FF +0.7 ps, at g_lane[3].u_lane/store10[2] from
u_mem/a_source_d[0], against +7 ps that the routed repair had left. The register
is a sink of the clock net that the fence stage routed again, so its clock
arrival moved after the repair. The next endpoint read +5.1 ps
(u_mem/a_word[49]), and every other one at least +7.2 ps. Sign-off read +0.72 ps at the same endpoint, so hold
at FF misses release 1.2's goal of +6 ps, though it keeps the specification's
8 ps of uncertainty. A hold repair after the fence stage, or the fence in the
detailed route itself, would have kept the margin.

5. Sign-off
===========

The sign-off of signoff/stevia_zfp_lp.toml ended in SIGNOFF FAIL with 28
checks passing and goals failing:

.. code-block:: text

   FAIL  goals        5 of 9 items passed, 0 s
           fail clock_skew_ns: 0.11354 (at most 0.1)
           fail hold_slack_ns: 0.000724 (at least 0.006)
           fail cell_power_mw: 25.17 (at most 24.2) [open: ...]
           fail clock_arrival_clk_core_func_SS_ns: 0.34487 (at most 0.3) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL stevia_zfp_lp (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the figures against release 1.2's goals and the
block's IR share. Power figures are at TT on the workload and rest on the
typical-only SRAM model, so they are estimates.

=================================  ==========  ==========  ==========
Figure                             Goal        Run 21      Run 18
=================================  ==========  ==========  ==========
cell_power_mw                      <= 24.2     25.170      25.175
clock_power_mw                     <= 4.4      4.209       4.267
clock_arrival_clk_core_func_SS_ns  <= 0.300    0.3449      0.3597
clock_skew_ns                      <= 0.100    0.1135      0.0790
setup_slack_ns                     >= 0.005    0.01000     0.01586
hold_slack_ns                      >= 0.006    0.00072     0.00617
clock_slew_ps                      <= 57       46.48       55.62
ir_drop_pct                        <= 1.5      1.025       0.85
=================================  ==========  ==========  ==========

Every other check passed: the bench (16 of 16) and gate-level simulation (24
of 24) with cycle counts 8,946 and 11,047, coverage (99.8% of lines, 98.9% of
branches), mutants (29 of 30 and 18 of 20, the same three survivors),
equivalence, crossings, placement, routing (0 violations, 0 shorts, 0 opens),
DRC on sign-off's 64 windows (26,093 markers, all in stock classes), LVS, the
grid and IR drop (1.025%, 7.17 mV, fed at the worst height that the
integration notes allow), timing in both modes at three corners (setup +10.0 ps
from wt_tready to a clock-gate enable of u_stream_out, port registers within
46.6 ps of the mean at SS), the electrical limits and the constraints. Record
passed, since the figures lie within 2% of release 1.2's rows, so no --record
run was made. Total power was 41.50 mW, the clock network 4.21 mW and
leakage 0.58 mW, on 75,168 placed cells and 574,562 um of wire.

The project's own checks passed: four-state reset with no unknown output,
SLVT share 1.12%, scan shift through 8 chains and 8,909 flops, and the idle power ratio 2.50%
(20.81 mW of standard cells in the load window, 0.52 mW idle). The
layout targets counted 1,006 hold cells (limit 1,348) and failed on the scan
wire:

.. code-block:: text

   FIGURE hold_buffers 1006
   FIGURE scan_wire_mm 30.24
   layout_targets: FAIL scan chains 30.24 mm, limit 30.0 mm

Clock skew, hold and the scan wire stand in signoff/pending beside the two rows
of release 1.2, each with its figure and cause.

6. Not run or open
==================

Run 21 did not start from an empty build folder, so make signoff of release
1.3 as one run from a clean checkout has not been made. The stages it took from
run 20 matched their content stamps. signoff run --release was not run, since
goals are open. Two more DRC samples (seeds 149 and 250) passed with no marker
outside the stock classes, so with sign-off's own sample 160 of the 320 windows
(50%) were checked (scripts/drc_windows.py) and 160 were not. No attempt has been made yet on clock skew, hold or
the scan wire of the new layout. make lp-views-slack was run afterwards for the
integration notes (see their section 8.4).
