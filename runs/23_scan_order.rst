===========================================
Run 23: scan chains ordered after the route
===========================================

.. ---------------------------------------------------------------------------
.. 23_scan_order.rst: scan wire of release 1.4 by a new chain order
.. ---------------------------------------------------------------------------

1. Run
======

Run 23 is make lp-final, make lp-lef-check and make signoff-lp of commit
fb3d39b in a clean clone, into which run 22's build folder was copied without
its final database, views and checks. Every stage up to the fence stage
matched its content stamp, so make built nothing up to run 21's 5_fence.odb.
The new scan stage, the tune stage, the final stage, the views and the
sign-off ran in run 23. The following table gives the stages. Slack is the
flow's own report, setup at SS and hold at FF, in ps.

============  ==========  ==========  ============  =============================================
Stage         Setup (ps)  Hold (ps)   Time          Notes
============  ==========  ==========  ============  =============================================
Fence         +9.5        +0.7        --            run 21's database, as run 22's tune stage read it
Scan          +9.4        +0.8        147 min       1,207 scan inputs moved, 24 delay cells; two
                                                    router sessions of 65 and 77 minutes
Tune          +20.4       +8.1        6 min         6 clock cells and 24 registers change
                                                    flavour; no wire changed, no router run
Final         +18.4       +8.1        5 min         abstract equal to release 1.1's
Views         --          --          10 min        lp-lef-check passed
Sign-off      +18.4       +8.1        28 min        28 checks pass, two goals open
============  ==========  ==========  ============  =============================================

The scan row gives the slack that the tune stage read on the scan stage's
database with its own extraction (5_tune_before).

2. Cause
========

Run 22 read 30.24 mm of scan chain wire against release 1.2's target of 30 mm
(scripts/layout_targets.py, the distance from flop to flop along each chain).
The chains are stitched by clock leaf after the tree is built (flow/scan_stitch.py
with STITCH_TOUR=nearest), and the tree's repair, hold repair and legalization
then move flops, so the stitched order is no longer the shortest on the routed
database. Run 18 had read 29.73 mm on release 1.2's placement.

3. Scan stage
=============

flow/scan_order.py reads the fenced database and orders each chain again. It
keeps the chain's first and last flop, each of the 477 links through a hold
buffer and each of the 967 hops between clock leaves, so the chain's ports,
length, clock and parity stay, and no link crosses to another leaf where it
did not before. It finds the shortest path through each run of one leaf's
flops between that run's neighbours (exact, by Held-Karp over groups of a few
pieces), then reverses and moves whole blocks of one leaf while the chain gets
shorter; of two orders of equal length, the one that moves fewer scan inputs
wins:

.. code-block:: text

   scan_order: chain 0   1270 flops  5.391 -> 5.319 mm  62 held links  144 -> 144 links between leaves
   scan_order: chain 1   1259 flops  5.666 -> 5.588 mm  50 held links  137 -> 137 links between leaves
   scan_order: chain 2   1271 flops  4.706 -> 4.652 mm  53 held links  144 -> 144 links between leaves
   scan_order: chain 3   1268 flops  3.685 -> 3.628 mm  64 held links  128 -> 128 links between leaves
   scan_order: chain 4   1261 flops  3.274 -> 3.224 mm  58 held links  131 -> 131 links between leaves
   scan_order: chain 5   1270 flops  3.770 -> 3.752 mm  84 held links  139 -> 139 links between leaves
   scan_order: chain 6   1267 flops  3.546 -> 3.514 mm  105 held links  137 -> 137 links between leaves
   scan_order: chain 7     43 flops  0.198 -> 0.198 mm  1 held links  7 -> 7 links between leaves
   scan_order: total 30.236 -> 29.876 mm
   scan_order: 1207 SI pins change

flow/scan_route.tcl moved the 1,207 scan inputs to their new nets. On
placement parasitics with the scan enable free, 22 of the new links were
under 10 ps of hold at FF, the worst g_lane[3].u_lane/sum_im[24] at -17.7 ps
and u_sequencer/capture_word[80] at -3.8 ps. Each got an RVT delay cell
(HB1xp67_ASAP7_75t_R) ahead of its scan input, and sum_im[24] two more in the
next rounds, 24 cells in all, after which no new link was under 10 ps. The
cells were legalized with every other cell locked (largest move 0.9 um), and
the nets of the 1,207 moved pins, of the new cells and of the 192 cells within
1 um across or one row of them, 1,665 nets, lost their wires. The fence
obstructions were put back for the route, as in the fence stage.

The router ran under flow/eco_route.py with the routed repair's six pins
(flow/eco_access_pins.txt) listed from the start. Its first session stopped in the third pass, 65
minutes in, on DRT-1231 at u_writeback/desc_slot[0][17]/D, a pin of a net that
the stage had not touched. The second session, with that pin's net routed
again from the start too, ended clean after 77 minutes: 3,523 violations after
the first pass, 552, 479 and 3 after the next three, and none after the fifth,
with 0 antenna violations and 574,285 um of wire in all. The driver's last
line says that 10 pins had lost access: it counts the list file's three
comment lines with its seven pins, a fault of that message only. The tune stage then
read setup +9.4 ps at SS and hold +0.8 ps at FF on its own extraction, against
+9.5 and +0.7 ps on run 22's fenced database, so the new links took no hold
margin from the block.

4. Sign-off
===========

The sign-off of signoff/stevia_zfp_lp.toml ended in SIGNOFF OPEN with 28
checks passing: every check passed, and the goals check is open on the two
goals that signoff/pending lists, standard-cell power and mean arrival.

.. code-block:: text

   OPEN  goals        7 of 9 items passed, 0 s
           fail cell_power_mw: 25.168 (at most 24.2) [open: ...]
           fail clock_arrival_clk_core_func_SS_ns: 0.33792 (at most 0.3) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN stevia_zfp_lp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the figures against release 1.2's goals. Power
figures are at TT on the workload and rest on the typical-only SRAM model, so
they are estimates.

=================================  ==========  ==========  ==========
Figure                             Goal        Run 23      Run 22
=================================  ==========  ==========  ==========
cell_power_mw                      <= 24.2     25.168      25.171
clock_power_mw                     <= 4.4      4.212       4.211
clock_arrival_clk_core_func_SS_ns  <= 0.300    0.3379      0.3404
clock_skew_ns                      <= 0.100    0.0942      0.0945
setup_slack_ns                     >= 0.005    0.01841     0.01887
hold_slack_ns                      >= 0.006    0.00807     0.00786
clock_slew_ps                      <= 57       46.49       46.48
ir_drop_pct                        <= 1.5      1.025       1.025
=================================  ==========  ==========  ==========

The tune stage gave SLVT to four of the five clock cells that it changed in
run 22 and to two more, clkbuf_leaf_2_clk_core and
u_stream_in/delaybuf_137_clk_core, where run 22 had given delaybuf_38_clk_core
RVT instead. The mean arrival at SS fell from 340.4 to 337.9 ps, and the goal
of 300 ps stays missed. Port registers lie within 47.1 ps of the mean at SS (limit 50.85 ps),
against 44.0 ps in run 22. Sign-off's DRC sample of 64 windows found no marker
outside the stock classes, and its router count is 0.

The layout targets (scripts/layout_targets.py) passed: 29.88 mm of scan
chains against 30 mm, and 1,006 hold cells against 1,348 by the rule of commit
fb3d39b. That rule counted only the resizer's hold<N> names; scripts/hold_buffers.py
now counts the scan stage's scan_hold<N> cells too, and read 1,030 on run 23's
final database (the check run again by hand with CHECKS_BUILD in a scratch
folder). The chains traced by the check:

=======  =========  =======  ===============  ===============
Chain    Clock      Flops    Run 23 (mm)      Run 22 (mm)
=======  =========  =======  ===============  ===============
0        clk_core   1,270    5.319            5.391
1        clk_core   1,259    5.588            5.666
2        clk_core   1,271    4.652            4.706
3        clk_core   1,268    3.628            3.685
4        clk_core   1,261    3.224            3.274
5        clk_core   1,270    3.752            3.770
6        clk_core   1,267    3.514            3.546
7        clk_ctrl   43       0.198            0.198
=======  =========  =======  ===============  ===============

The project's own checks passed: four-state reset, SLVT share 1.12%, scan
shift through 8 chains and 8,909 flops with every pattern returned unchanged,
and the idle power ratio 2.51% (20.81 mW of standard cells in the load window,
0.52 mW idle).

5. Not run or open
==================

After the sign-off, two more DRC samples of run 23's GDS ran (signoff run
signoff/stevia_zfp_lp.toml --only drc --seed N -j 2, seeds 149 and 250, each
with its own --out, 47 minutes each side by side with CI). Both passed, and
with sign-off's own sample they cover 159 of the 320 windows (50%,
scripts/drc_windows.py 20 16 on the three folders) with no marker outside the
stock classes; the other 161 windows were not checked. make signoff of release 1.4 has not run from an empty build folder.
signoff run --release was not run, since goals are open. Standard-cell power
stayed at 25.17 mW: make power-estimate with POWER_FLAVOUR=R on run 22's final
database bounds what threshold flavours can save at 0.70 mW (25.01 to 24.31 mW
on the estimate, with no timing judged), short of the goal.

The scan stage's hold cells are inserted on placement parasitics, which read
hold at FF 15 ps worse than the extraction on this database (5_scan_before
-14.4 ps against +0.8 ps extracted), so some of the 24 cells may not be
needed. The stage's router sessions took 142 minutes for 1,665 nets, most of
it in the router's whole-die passes, as in the routed repair and the fence
stage.
