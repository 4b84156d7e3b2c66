=================================================================
Run 17: the low-power clock tree of release 1.2, trials and route
=================================================================

.. ---------------------------------------------------------------------------
.. 17_release_1_2.rst: causes, clock plan trials and the first routed layout
.. ---------------------------------------------------------------------------

1. Causes in release 1.1
========================

Release 1.2 keeps the netlist, floorplan and placement of release 1.1 and
changes its clock trees, scan stitching and repair settings to lower the
standard-cell power. The causes were read first on release 1.1's routed
database (run 16, ECO 1's final database, its SPEF and sign-off's
power/instances.tsv) with ``make clock-causes`` (scripts/clock_causes.tcl). The
script's clock group holds the same 2,305 instances as sign-off's and gives
5.8142 mW, sign-off's clock_power_mw to the digit.

The following table gives the clock network's power at TT by cell type.

=========================  =====  ========  =========  ========  =======
Cells                      Count  Internal  Switching  Total     Share
                                  (mW)      (mW)       (mW)
=========================  =====  ========  =========  ========  =======
Root and branch buffers    330    0.679     0.802      1.484     25.5%
Leaf buffers               976    1.334     1.361      2.701     46.5%
Balancing chain buffers    181    0.906     0.286      1.192     20.5%
clk_ctrl delay chain       12     0.012     0.006      0.018     0.3%
Coarse and fine gates      162    0.072     0.067      0.139     2.4%
Dummy loads                643    0.271     0.000      0.272     4.7%
=========================  =====  ========  =========  ========  =======

The registers' own clock pins draw another 3.245 mW, which sign-off counts in
the sequential group. The balancing chains are the tree builder's delay
buffers (BUFx12f, 15 to 18 ps each). They bring the shallow branches to the
latest one: 17 buffers and 288.9 ps in front of the 83 ungated clk_core
registers, 9 to 11 in front of each lane's six ungated registers, 12 in front
of u_stream_out's eight. They add 68.2 ps to the mean clk_core insertion of
400.9 ps, the branch buffers 196.1 ps, the port 41.1 ps and the gates 67.3 ps.

The following table gives the coarse gates at SS with routed parasitics: the
arrival at the gate's clock pin, the registers below it and their arrival.
Every gate is an ICGx1, and the fine gates of synthesis sit two or three
buffers above their registers and add 62 to 132 ps.

==============================  ========  =========  ===============  =====
Gate                            At gate   Registers  Arrival (ps)     Fine
                                (ps)                 min, mean, max   gates
==============================  ========  =========  ===============  =====
g_lane[3].u_lane.u_gate         131.5     622        319, 364, 386    6
u_writeback.u_gate              140.0     1,079      356, 369, 389    15
g_lane[0].u_lane.u_gate         142.5     622        360, 379, 406    6
g_lane[1].u_lane.u_gate         143.0     622        338, 388, 411    6
u_mem.u_gate                    153.2     262        383, 400, 417    2
u_stream_out.u_gate             160.8     1,182      375, 382, 394    8
u_eru_gate                      181.9     650        399, 409, 420    19
g_lane[2].u_lane.u_gate         189.4     622        393, 402, 422    6
u_sequencer.u_gate              206.5     613        410, 418, 430    3
u_regfile.u_store_gate          235.7     2,048      417, 434, 456    64
u_regfile.u_read_gate           285.6     128        436, 442, 453    4
clk_core, no gate               0         83         408, 426, 439    --
==============================  ========  =========  ===============  =====

The clk_core registers spread from 318.7 to 460.7 ps at SS (142.0 ps, sign-off's
clock_skew_ns) and from 188.5 to 280.0 ps at FF.

Release 1.1's final database holds 2,697 hold buffers by the repair's naming
rule (hold<N>, each a BUFx2 (RVT)), 0.157 mW together. The following table
gives them by the endpoint of the worst hold path through each, at FF in func
mode.

=================  =======  =========  ======================================
Endpoint           Buffers  Endpoints  Largest source
=================  =======  =========  ======================================
Functional D pin   1,489    490        ch_tdata port to u_stream_in's gate
                                       (719 buffers, 57.1 ps of skew)
Scan SI pin        680      423        hops between leaves
SRAM wd_in         497      214        u_writeback to u_mat0's gate (340)
SRAM addr_in       31       21
=================  =======  =========  ======================================

The skew that these paths answer, capture late arrival less launch early
arrival at FF before the reconvergence credit, is 43.1 ps on average from a
register and 53.6 ps from a port. Every hold buffer answers skew of the tree,
and half of them skew of 40 ps or more.

2. Clock plan and its review
============================

The clock plan is section 6.5 of the physical implementation. It was reviewed
with the requirements alone, and its findings and their fixes are section 4 of
the design review. Its main points follow from section 1: stronger gates
(ICGx4) so that the gated subtrees lose their slow first stage, a buffer at the
clk_core port, delay cells in place of the balancing chains, every clock buffer
at the smallest size that keeps its delay and slew, no dummy loads, delay cells
for hold repair, and scan chains that keep each clock leaf together with a
shorter path through the leaves.

3. Trial trees
==============

Each trial rebuilt the tree stage (tree, scan restitch, port registers, repair)
on run 16's placed database, which run 17 later reproduced byte for byte from
the same netlist. Arrivals are at SS on placement estimates with the M5 clock
wire, clock power at TT from ``make power-estimate`` with run 16's sign-off
activity (5.92 mW for release 1.1's own tree, against 5.81 mW at sign-off),
and hold buffers are those that the tree stage's repair inserted. The
following table gives the trials in the order in which they were run.

==============================================  ===========  ============  =========  =========
Tree                                            Mean (ps)    Range (ps)    Clock      Hold
                                                                           (mW)       buffers
==============================================  ===========  ============  =========  =========
A. Release 1.1's settings                       440.6        361 to 533    5.92       2,556
B. A without insertion delay for gated sinks    410.8        165 to 497    --         --
C. A with ICGx4 gates                           386.8        324 to 470    --         --
D. A with SLVT tree buffers                     389.3        329 to 481    --         --
E. C and D                                      339.5        289 to 414    6.66       1,435
F. E with BUFx12f and BUFx16f (SLVT) and the    324.7        285 to 394    8.19 (1)   --
   port buffer
G. C with the port buffer (BUFx16f, LVT)        376.3        313 to 458    5.76 (1)   --
H. G, gates driving their tree's first level    380.0        309 to 458    5.68 (1)   --
I. G with delay cells in the chains             --           --            5.34 (1)   --
J. I with buffer sizes and delay cells for      381.2 (2)    --            4.69       801
   hold
K. J with SLVT gates and port buffer            372.0 (2)    --            4.75       537 (3)
L. J without dummy loads, with power recovery   375.9 (2)    --            4.39       3,135 (4)
==============================================  ===========  ============  =========  =========

(1) on the tree alone, before the restitch and repair. (2) after the port
register stage and repair, from the stage's latency report. (3) with the
chains stitched by branch. (4) with the chains stitched by clock arrival.

Stronger gates (C) and SLVT buffers (D) each took about 50 ps off the mean and
together 100 ps (E), but SLVT raised the clock network's power by 12% (E) and
by 42% with larger buffers (F). LVT with ICGx4 and the port buffer (G) was
kept. Taking out the buffer after each gate (H) left the gate driving its
tree's first level and was slower. Delay cells (I) and smaller buffers (J) took
the clock power from 5.76 to 4.69 mW on estimates without moving the mean, and
dropping the dummy loads (L) took it to 4.39 mW. Power recovery in the tree
stage (repair_timing -recover_power 100 on trial J's settings) saved 0.1 mW of
combinational power and cost 9.5 ps of setup slack, so it was not kept.

The mean stays near 375 ps on placement estimates, about 340 ps at sign-off by
release 1.1's ratio, because every branch is balanced to the deepest, a lane's
fine gate with 256 registers and four levels below it. Only SLVT buffers
reached the target of 300 ps, at the cost in power that the release exists to
save (finding C1 of the design review).

4. Scan stitching
=================

The following table gives the chains by stitching rule, with the hold buffers
of the tree stage's repair, on release 1.1's tree (A) and on trial tree J.

===================================================  ===========  ===========  ===========
Rule                                                 Wire (mm)    Hold, A      Hold, J
===================================================  ===========  ===========  ===========
By location, after placement (release 1.1's first)   17.90        --           --
By location, after the tree                          18.11        7,155        --
By leaf, serpentine (release 1.1)                    46.48        2,556        801
By outermost gate                                    23.74        5,182        3,243
By innermost gate                                    47.71        --           --
By branch (leaf buffer's parent)                     47.16        --           537
By clock arrival, 3 ps tolerance                     17.83        --           3,307
By leaf, nearest first and untangled (release 1.2)   29.80        --           --
===================================================  ===========  ===========  ===========

Keeping a leaf together is what keeps the shift paths free of skew: flops of one
leaf share their whole clock path, so the reconvergence credit removes the
derate. The chains by clock arrival left only 86 hops more than 5 ps late on
the estimates, yet 3,453 endpoints needed hold repair, because a hop between
branches pays 5% on each side of the unshared tree, 20 to 25 ps at FF. The
serpentine of release 1.1 crosses each leaf's area twice. Visiting the leaves
nearest first, each leaf's flops nearest first, and then reversing stretches
and moving whole leaves where that shortens the path, gives 29.8 mm with the
same 968 hops between leaves as release 1.1.

5. Run 17, routed and signed off
================================

Run 17 is one ``make lp-views`` in a clean clone of commit 70557b6 (build
folder seeded with run 16's synthesis, floorplan and global placement, which
the run rebuilt from the floorplan on and reproduced byte for byte), followed
by ``make signoff-lp``. The tree stage took 14 minutes, global route 4, the
detailed route 42 min 9 s at 14 threads (clean after its passes, peak 29.2 GB),
and the whole make 67 minutes, beside other trials on the machine. The
following table gives the stages.

============  ==========  ==========  ============  ==========================================
Stage         Setup (ps)  Hold (ps)   Hold buffers  Notes
============  ==========  ==========  ============  ==========================================
Tree          +14.2       +7.3        960           mean 375.8 ps at SS, chains 29.8 mm
Global route  +11.5       +7.9        67 more       701,925 um of wire, no overflow
Final         +31.6       +4.6        none more     routed repair with release 1.1's 2 ps margin
Sign-off      +31.6       +4.64       1,027         27 checks pass, goals and record fail
============  ==========  ==========  ============  ==========================================

Sign-off read the following figures against the release's goals.

=================================  ==========  ==========  ==============
Figure                             Goal        Run 17      Release 1.1
=================================  ==========  ==========  ==============
cell_power_mw                      <= 24.2     25.204      26.93
clock_power_mw                     <= 4.4      4.273       5.814
clock_arrival_clk_core_func_SS_ns  <= 0.300    0.357       0.401
clock_skew_ns                      <= 0.100    0.10037     0.142
setup_slack_ns                     >= 0.005    0.03165     0.00785
hold_slack_ns                      >= 0.006    0.00464     0.00904
clock_slew_ps                      <= 57       56.18       53.71
=================================  ==========  ==========  ==============

The own checks passed on the final database: four-state reset with no unknown
output, SLVT share 0.66%, scan shift through 8 chains and 8,911 flops, idle
power ratio 2.49%, and the layout targets with 1,027 hold buffers (limit
1,348) and 29.80 mm of chains (limit 30). The record check failed, since
runs/signoff.csv had no row for stevia_zfp_lp. Total power fell from 43.26 to
41.53 mW, combinational power from 15.10 to 14.95 mW, sequential power from
6.02 to 5.98 mW, and the wire from 585,510 to 567,524 um. The 415 clock nets
that the tree gave a non-default rule keep it, and every one of them has
wires, in the final database (``scripts/clock_rules.py``). No stage after the
detailed route holds wiring, so the router drew every wire of those nets under
its rule.

Hold at FF missed its goal by 1.4 ps because the routed repair keeps release
1.1's margin of 2 ps. Run 17b repeats the routed repair with 9 ps (commit
d2fcf12), which setup's +31.6 ps pays for. Clock skew misses by 0.4 ps. The
chains' delay cells come in steps of about 31 ps, and chains whose last delay
cell went back to a buffer sit up to 16 ps off their former delay on the trial
tree, which is most of the margin that the tree builder's balance had.

The abstract differs from release 1.1's in 13 obstruction rectangles (the
implant layers and M1 to M7), whose top edge is 151.367 um against 151.799 um.
write_abstract_lef bloats each layer to the extent of its shapes, and the
wiring near the north edge differs, so make lp-lef-check fails. Pins, their
shapes and the outline are equal. The obstruction of release 1.1 covers every
shape of release 1.2, but the release needs the same file, so the abstract's
obstructions must be drawn to a fixed extent in a later run.

A trial on run 17's tree returned chain cells to a BUFx2 instead of the chain's
own buffer and gave 4.36 against 4.41 mW of clock power on placement estimates
(trial c2). It also showed that the sizing step can make larger a cell that is
outside its size list, which never happened in run 17 (no such cell in its
tree). Neither change is in the flow of run 17.

6. DRC samples
==============

Sign-off draws its 64 DRC windows by a lottery weighted by the routed shapes in
each window, with a floor, so windows over the four SRAMs, which carry no
signal wires, come up about once in a hundred seeds. On release 1.1's GDS all
but 17 windows, all over macros, are drawn by seeds 0 to 200, and seeds 0 to
670 draw all 320. Of the 71 windows that seeds 0 to 10 never drew there, 51
lay over a macro, 12 on a macro's edge and 8 elsewhere by chance. The earlier
figure of 249 windows stands, with one window placed on the grid one column
off by the former script, and scripts/drc_windows.py now places each window
file by its shapes. For run 17's GDS the draw was computed again, since the
weights follow the wiring. The smallest set of seeds in 0 to 1,000 that draws
every window has 38 seeds, and seeds 0 to 819 together draw all 320. Of a
39-seed set with seed 0, taken in order of the new windows each draws, 22
samples ran (seeds 0, 149, 52, 793, 13, 362, 17, 141, 226, 76, 133, 250, 59,
113, 251, 650, 63, 331, 380, 478, 18 and 80, each ``signoff run
signoff/stevia_zfp_lp.toml --only drc --seed N`` with its own --out). Every
window file matched the computed draw, and the samples covered 303 of the 320
windows (95%) with no marker outside the stock classes. The other 17 windows
each lie 58 to 100% over an SRAM and were not checked; the 17 seeds of the set
that would draw them did not run.

7. Not run
==========

The hand-off constraints of run 17 were not timed against the block's own
(make lp-views-slack), the release sign-off (--release) was not run, and
release 1.1 was not rebuilt from these flow files. Run 17b, the routed repair
again with 9 ps of hold margin on run 17's route, was stopped in its second
routing pass (798 violations left) before it ended, so the hold
miss of run 17 is not yet repaired and no sign-off ran with --record, which
leaves the record check without rows for stevia_zfp_lp.
