======================================
Run 18: the release run of release 1.2
======================================

.. ---------------------------------------------------------------------------
.. 18_release_1_2.rst: causes of run 17's misses, fixes and the release run
.. ---------------------------------------------------------------------------

1. Causes of run 17's misses
============================

Run 17 missed four of release 1.2's targets and gave an abstract that differed
from release 1.1's. Three of the misses were read again on run 17's final
database and its SPEF, one corner a session, with the same constraints as
sign-off. The mean clock arrival and the standard-cell power are not treated
here, since their three attempts are in the record of run 17 and their causes
lie in the depth of the gated trees and in the frozen logic.

1.1 Clock skew
--------------

Sign-off's clock arrival of a register is the mean of its early and late
arrival at SS, and clock_skew_ns is the spread of these over the clk_core
registers. The probe read the same figures as sign-off (mean 357.05 ps, spread
100.37 ps). The spread was set at its low end by three registers that the tree
builder had left on inner nets of two lane trees, a net that also drives the
next level of buffers, so that they were clocked one level early. The following
table gives them beside the earliest register on a leaf.

==========================================  ==========================  ============
Register                                    Net                         Arrival (ps)
==========================================  ==========================  ============
g_lane[3].u_lane/store7[4]                  clknet_1_0__leaf, lane 3    296.1
g_lane[3].u_lane/last7                      clknet_1_0__leaf, lane 3    302.9
g_lane[1].u_lane/cs_ir[2]                   clknet_1_1__leaf, lane 1    311.3
g_lane[3].u_lane/cs_ri[4], earliest leaf    clknet_leaf_8, lane 3       320.8
==========================================  ==========================  ============

The latest registers are those of u_regfile's store gate (396.4 ps). Without
the three, the spread would have been 75.6 ps. The tree stage now moves every
register on an inner net to the nearest leaf net below it (SINKS_TO_LEAVES,
section 6.5 of the physical implementation). On run 17's placement, the tree
stage's estimates gave a spread of 64.6 ps with the move against 86.6 ps
without it, with the mean unchanged (373.7 ps) and 963 hold buffers in the
stage against 960.

1.2 Hold
--------

Run 17's routed repair kept release 1.1's 2 ps margin and changed nothing, so
hold at FF stayed at +4.64 ps. At FF, 34 endpoints had less than 9 ps of slack
and 5 had less than 6 ps. Of the 34, 25 were inputs of the channel stream
(ch_tdata and ch_tuser into u_stream_in, each through its input buffer and an
HB4xp67 of RVT, already the slowest hold cell), 6 were scan inputs and 3 were
register paths of lanes and the sequencer. The following table gives the
count of endpoints under each slack.

============  ===  ===  ===  ===  ===  ===  =====
Slack under   6    7    9    10   12   14   16 ps
============  ===  ===  ===  ===  ===  ===  =====
Endpoints     5    12   34   58   164  324  1,484
============  ===  ===  ===  ===  ===  ===  =====

Run 17b repeated the routed repair with a margin of 9 ps. It changed 33 cells,
and 518 nets lost their wires. The router's first pass over the die ended with
1,956 violations and its second with 798, each taking 15 minutes, and it
stopped three times on DRT-1231 at pins of nets that the repair had not
touched (u_regfile/entry[0][31]/SE, as in run 9, u_regfile/r0_data[18]/D and
g_lane[0].u_lane/out_res[5]/SE). The run was stopped after 40 minutes of its
third attempt.

A larger hold margin at global route, where new cells cost no routed wires,
was tried next on run 18's first tree (the tree of section 2, built by the
first start of run 18). The following table gives global route's own report
after the repair and the incremental route, against run 17's.

=====================================  ==========  ==========  ============
Hold repair at global route            Setup (ps)  Hold (ps)   Hold buffers
=====================================  ==========  ==========  ============
10 ps, setup may be spent (run 17)     +11.5       +7.9        67
14 ps, setup may be spent              -32.1       -1.3        305
10 ps, then 14 ps where setup keeps    +7.3        -0.7        53 and 253
15 ps
=====================================  ==========  ==========  ============

With 14 ps, an HB4xp67 went onto wt_tready, which also feeds the enable of a
clock gate in u_stream_out, and that gate's setup fell to -24.7 ps on
placement estimates. In both trials the repair ended at +14.0 ps on its own
estimate, and the incremental route that follows it lost up to 15 ps of that
(an unbuffered scan input of u_writeback read +0.9 ps, with its two registers
40 ps apart at FF). More margin ahead of the route therefore bought no hold,
and the trial was dropped. The routed repair keeps 7 ps instead, which 12 of
run 17's endpoints lacked against 34 at 9 ps, and the three pins that lost
their access point are routed again from the first routing session
(ECO_ACCESS_PINS). When the repair changes nothing, nothing is routed.

1.3 Abstract
------------

write_abstract_lef draws the obstructions of each layer to the extent of the
block's shapes, whose top edge lies at 151.799 um in release 1.1 and at
151.367 um in run 17. The final stage now draws one rectangle per obstructed
layer to a given extent (ABSTRACT_OBSTRUCTION), release 1.1's for release 1.2,
and stops if any shape of the layout lies outside it. Run 17's abstract drawn
so has release 1.1's checksum (c223c429...), and the same step stops on it with
a top edge of 151.0 um.

2. Release run
==============

Run 18 is one ``make signoff`` from a clean clone of commit d539615 with no
build folder, which builds release 1.2 into build/lp and signs it off. A first
start from commit c3b5543 was stopped in its detailed route, because its global
route had spent setup on hold (row 18a of the run table). The placed database
equals release 1.1's byte for byte. The following table gives the stages.

============  ==========  ==========  ============  =============================================
Stage         Setup (ps)  Hold (ps)   Time          Notes
============  ==========  ==========  ============  =============================================
Synthesis     --          --          3 min
Placement     --          --          14 min        equal to run 16's
Clock tree    +5.4        +7.1        11 min        3 registers moved to leaves, 963 hold cells
Global route  +7.3        +4.5        5 min         53 hold cells
Detail route  --          --          41 min        0 violations
Routed ECO    +16.0       +3.6        83 min        9 hold cells, 157 nets, three router sessions
Final, views  +15.9       +6.2        6 min         abstract equal to release 1.1's
Sign-off      +15.9       +6.174      14 min        27 checks pass, goals and record fail
============  ==========  ==========  ============  =============================================

The routed repair found 9 endpoints under 7 ps and inserted a delay cell on
each, which 157 nets' wires followed (the three listed pins among them). The
router stopped twice on DRT-1231, at g_lane[2].u_lane/sum_re[14]/SI in its
first session and at g_lane[3].u_lane/cs_ir[35]/D and u_eru/c_slot_q[1][15]/D
in its second, each in its third pass. Each time flow/eco_route.py started it
again with those nets unrouted, and the third session ended with no violation
after seven passes. The three sessions took 81 minutes, which is most of the
run's 177 min 16 s. ``make lp-lef-check`` passed, since the abstract has release
1.1's checksum (c223c429...).

Sign-off read the following figures against the release's goals.

=================================  ==========  ==========  ==========  ==============
Figure                             Goal        Run 18      Run 17      Release 1.1
=================================  ==========  ==========  ==========  ==============
cell_power_mw                      <= 24.2     25.175      25.204      26.93
clock_power_mw                     <= 4.4      4.267       4.273       5.814
clock_arrival_clk_core_func_SS_ns  <= 0.300    0.3597      0.3571      0.401
clock_skew_ns                      <= 0.100    0.0790      0.1004      0.142
setup_slack_ns                     >= 0.005    0.01586     0.03165     0.00785
hold_slack_ns                      >= 0.006    0.00617     0.00464     0.00904
clock_slew_ps                      <= 57       55.62       56.18       53.71
=================================  ==========  ==========  ==========  ==============

Power figures are at TT on the workload, and the SRAM part rests on the
typical-only model, so they are estimates. The verdict was SIGNOFF FAIL with 27
checks passing. Goals failed on cell power and mean arrival, which stand in
signoff/pending, and on the pending rows of clock skew and hold, under which
nothing failed any more, so those rows were removed. Record was open, since no
run had written rows for stevia_zfp_lp. The own checks passed on the final
database: four-state reset with no unknown output, SLVT share 0.68%, scan shift
through 8 chains and 8,911 flops, idle power ratio 2.49%, and the layout
targets with 1,025 hold cells (limit 1,348) and 29.73 mm of chains (limit 30).

Total power was 41.50 mW (release 1.1 43.26), combinational 14.93 mW, sequential
5.98 mW, leakage 0.57 mW, the wire 565,056 um, IR drop 0.85%, and port
registers stood within 25.4 ps of the mean at SS (29.4 ps at FF). Of 1,596 clock nets, 415 carry
the tree's non-default rule in the final database and every one of them has
wires (scripts/clock_rules.py). On the routed database before the repair, the
clk_core arrivals at SS spread from 324.4 ps (g_lane[3].u_lane/cs_ri[36]) to
403.3 ps (u_regfile/entry[13][14]), the probe of section 1.1 read again.

3. Runs after make signoff
==========================

On run 18's database, after make had ended, ``signoff run
signoff/stevia_zfp_lp.toml --record`` ended in SIGNOFF OPEN (27 passed, the two
open goals listed in signoff/pending) and wrote release 1.2's 20 figures into
runs/signoff.csv. ``signoff run signoff/stevia_zfp_lp.toml --release`` then
ended in SIGNOFF FAIL with 28 checks passing, record 22 of 22 among them,
because the release run admits no open item and goals still misses cell power
and mean arrival. ``make lp-views-slack`` timed the hand-off constraints of
both modes against the block's own, one file and one corner a session, and the
largest difference of any port's slack was 0.0004 ps (func setup and hold),
0.0010 ps (shift setup) and 0.0002 ps (shift hold).

4. Not run or open
==================

Sign-off checks DRC on 64 of 320 windows drawn by a seed and weighted by the
routed shapes in each window. The draw was computed again for run 18's GDS,
and the window files of seeds 0, 149 and 250 matched it 64 of 64 each. The
three samples (seed 0 in sign-off, the other two with ``signoff run
signoff/stevia_zfp_lp.toml --only drc --seed N -j 2`` and their own output
folders, 990 and 915 s) covered 159 windows (50%), all passing with 25,470 to
26,619 markers in 15 or 16 stock rules and none outside the stock classes
(``scripts/drc_windows.py``). Seeds 0 to 819 together draw every window, and
the smallest set that does, with seed 0, has 39 seeds. The other 36 seeds did
not run for lack of time, so 161 windows, 49 of them at least half over an
SRAM, were not checked on this layout.

Release 1.1 was rebuilt from the flow files of run 18 by ``make signoff-1.1``
in a clean clone of commit d539615 (run 19), started once run 18 had its final
database, so that the two detailed routes did not share the memory. Its
detailed route was killed for lack of memory (the router holds up to 29 GB of
the machine's 47 GB) while the release sign-off and a DRC sample of run 18 ran
beside it, and run 19 was started again with nothing else beside it. It had
not ended when this record was written.
