====================================================
Run 8: placement for routing, and the cells of run 9
====================================================

.. ---------------------------------------------------------------------------
.. 08_routability.rst: router markers by unit and cell, padding, run 8 and 9
.. ---------------------------------------------------------------------------

1. Where run 6's markers lie
============================

The 3,505 markers that run 6's detailed route left were mapped to units by the
nets that each marker names (make marker-picture, doc/images/route_markers.png).
The following table gives the largest groups.

=================  =======  ======================  ==================
Unit               Cells    Markers                 M2 end-of-line
=================  =======  ======================  ==================
u_regfile          20,625   1,596 (46%)             781
g_lane[0] to [3]   32,280   1,179 (34%)             650
all other units    18,015   730 (20%)               278
=================  =======  ======================  ==================

Of the markers, 2,128 (61%) are on M2 and 1,709 are end-of-line keep-outs. The
layout picture of run 6 shows why the register file and lanes crowd. Global
placement ran at a target density of 0.62 with no cell padding, while the cells
fill only 49.8% of the room beside the macros and their halos, so the placer
packed the logic to its target and left the west quarter of the core and the
channels between the SRAMs almost empty.

Two more causes were read from the database. The M5 straps at a 5.4 um pitch
carry a via stack from M2 to M5 on every rail. In the 0.27 um band at the
straps' offset lay 622 markers, against about 150 in every other band of the
pitch, so the stacks account for about 470 markers. A grid at half the M5
density nearly doubles the static drop (physical datasheet, section 5), so the
grid stays. The scan chains, stitched by clock leaf, are 45 mm of the 516 mm of
routed wire. Stitching by location would save 28 mm but needs a hold buffer on
most scan inputs, and the marker map shows no trace along the chains, so the
stitch stays as it is.

2. Run 8
========

Run 8 is a make signoff from a fresh clone of flow commit bfddb82 with the
write-back RTL change (commit 8f97cd4). Every cell is padded by one site on each
side in global and detailed placement, and global placement is
routability-driven at a target density of 0.60. With the padding, the cells fill
60.6% of the free room, and the placer raised the target to 0.61. Leaf clusters
of the clock tree are 16 sinks within 30 um, global route repairs setup with
15 ps of margin, and detailed route runs to its own end at 14 threads. The
other stages ran at eight threads.

The placement now fills the core, including the west quarter and the channels.
The register file spreads along the south band and the lanes climb into the
channels between the SRAMs. Global route counts 743,877 um of wire against
639,875 um in run 6.

The following table compares the stages with run 6.

==============================  ===============  ===============
Figure                          Run 6            Run 8
==============================  ===============  ===============
Setup after placement, SS       +44.6 ps         +16.9 ps
Setup after the tree, SS        +9.2 ps          -63.3 ps
Hold buffers after the tree     2,013            3,574
Clock latency, clk_core, SS     292 to 470 ps    395 to 563 ps
Setup at global route, SS       -15.6 ps         -12.7 ps
Hold at global route, FF        +4.5 ps          -7.2 ps
Global-route overflow           0                0
First router pass               24,171, 58 min   22,329, 45 min
==============================  ===============  ===============

After the tree, the worst setup paths run from the wt_tready input to a clock
gate and the tuser registers of the output stream. Hold repair put three
buffers (87 ps) on the shared input net, and setup repair then could not win
them back. Global-route repair closed all but 12.7 ps.

The first router pass left 8% fewer violations than run 6's, with the same
split by layer:

::

    [INFO DRT-0199]   Number of violations = 22329.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      129    401      0   1026      0    911      0    141
    Recheck              5   3794      0   2216      0    737      0    107
    Short                0    904     14    246     22    649     25    129
    eolKeepOut           0   7458      0    398      0    883      0     96

Padding and spreading therefore are not the main cause.

3. The cells under the markers
==============================

The M2 markers of run 6 were then counted by the cell that they overlap and
compared with each cell's share of the design. The following table gives the
cells that draw the most.

====================  ===========  ==================  ======================
Cell                  Instances    M2 markers          Share against cells
====================  ===========  ==================  ======================
OA211x2 (L and R)     6,433        665 (31%)           3.7 times
AO221x1 (L and R)     761          539 (25%)           23 to 26 times
OA222x2_R             460          93 (4.4%)           7.2 times
OA33x2_L              278          84 (3.9%)           10.7 times
SDFHx1_L              8,892        223 (10.5%)         0.9 times
====================  ===========  ==================  ======================

AO221x1 takes five inputs in a cell of few tracks, and its pins cannot all be
reached on M2 without line ends inside each other's keep-out. Flow commit
c945f95 bars AO221x1, OA222x2, OA33x2, AO33x2 and AO32x1 in synthesis and
repair. OA211x2 is kept, since it forms most of the register file's
multiplexers and draws only 3.7 times its share.

Run 9 took flow commit c945f95 from a clean checkout to global route at six
threads, beside the detailed route of run 8. Synthesis without the barred cells
gave 75,039 cells against 74,526, with 0.4% more area. The following table
compares it with run 8.

==============================  ===============  ===============
Figure                          Run 8            Run 9
==============================  ===============  ===============
Setup after placement, SS       +16.9 ps         +21.1 ps
Setup after the tree, SS        -63.3 ps         -10.2 ps
Hold buffers after the tree     3,574            2,530
Setup at global route, SS       -12.7 ps         +7.3 ps
Hold at global route, FF        -7.2 ps          +8.1 ps
Global-route wire               743,877 um       721,653 um
Global-route overflow           0                0
==============================  ===============  ===============

With the constraints read again over the routed parasitics (flow commit e458afb,
section 4), global route of run 9 gave setup +7.8 ps and hold +6.6 ps with 160
hold buffers, but its worst clk_core port register then lay 53.0 ps from the
mean at the slow corner, over the 50.85 ps that sign-off allows.

Run 8's detailed route was stopped during its fourth pass, since its
convergence (22,329, 2,637 and 1,598 violations after passes of 45, 71 and
37 minutes) left no time for a sign-off run in the working session, and the
router writes no database before its end. Run 9's global-route database was
then routed for one pass only, as an experiment with the pass cap given on the
command line, so that its first pass could be compared with run 8's and its
timing read on a routed database. The following table compares the first
passes.

=====================  ==========  ==========  ==========
First router pass      Run 6       Run 8       Run 9
=====================  ==========  ==========  ==========
Violations             24,171      22,329      20,230
End-of-line, M2        8,100       7,458       6,753
Metal spacing, M3      1,131       1,026       1,002
Run time               58 min      45 min      30 min
Threads                8           14          14
=====================  ==========  ==========  ==========

Run 8's first pass shared the machine with a CI run, and run 9's had it alone.
The barred cells take 9% off the M2 end-of-line markers of the first pass.
Whether they shorten the later passes, where run 6 left them concentrated,
is not yet known.

The one-pass database of run 9 went through the final stage (fill, extraction
and the constraints read again over it) and through sign-off's slack, clocks
and electrical checks alone. Its 20,230 router violations make every figure
below provisional. The final stage read setup +24.1 ps and hold -4.2 ps. The
following table compares sign-off's figures with run 6's.

===============================  ========================  ==========================
Check                            Run 6 (two passes)        Run 9 (one pass)
===============================  ========================  ==========================
Setup, SS                        -21.9 ps, 1 endpoint      +24.3 ps
Hold, FF                         -6.8 ps, 1 endpoint       -3.7 ps, 1 endpoint
Slew over the limit, SS          51 pins, SRAM gates 560   3 pins, output buffers 367
Clock slew, TT                   60.7 ps, 2 pins           130.8 ps, 16 pins
Port skew, SS                    27.7 ps                   61.5 ps, 2 registers
===============================  ========================  ==========================

The SRAM clock gates no longer appear among the slew misses, and setup passes.
The hold miss is again a scan input of the register file (scan_in[2] to
u_regfile/entry[52][25]/SI). The three slew misses are the inputs of output
port buffers at the end of long nets.

The clock misses all come from one register, u_stream_out/pivot_event. It hangs
on the ungated branch net clknet_3_3_0_clk_core_regs, which a BUFx12f at
(51.0, 23.0) drives to 13 loads spread from x = 13.4 to 171.5 um. The register
sits at (171.5, 31.1), 120 um from the driver, so its clock pin sees 130.8 ps
of slew at TT and arrives 61.5 ps after the mean at SS. The port-register step
had already reported it 67.6 ps after the mean with no delay buffer on its path
left to remove. The branch has 89 sinks, and the tree builder put all eight of
its lowest buffers in the west of the die (x = 30 to 51 um), next to most of
those sinks, and hung the few eastern registers on them. The net was the same
after the tree stage alone, so the port-register step did not make it. A
rebuild of the tree with -balance_levels gave the same net, since that option
is obsolete in this OpenROAD (CTS-0132). A first split was tried on run 9's database after the port-register step, as
a scratch script outside the flow. It moved every register more than 40 um from
its clock net's driver, in groups of 40 um, onto a BUFx12f beside the group,
driven from the net one level up: 38 buffers. The clock slew at pivot_event
fell to 19.7 ps at the slow corner (227.0 ps before, placement parasitics), but
the register then arrived 104.6 ps after the mean, against 61.9 ps, since the
long wire stayed ahead of the new buffer. The split was not adopted.

A second scratch split climbed one level of the tree for every 40 um between a
register and its net's driver. pivot_event then hung on a BUFx12f beside it,
driven from the root net of the ungated branch (clk_core_regs). Its clock slew
fell to 9.6 ps, and it left the worst port registers, which were then below
50.85 ps except u_status/drop_count[14] at 70.2 ps (slow) and 82.3 ps (fast).
The script also failed to find eight escaped pin names of u_status, so those
registers were not moved. Neither split is in the flow. The next routed run
needs the second form, limited to registers far from their driver and checked
against the port-register bound, as a step of the clock tree stage.

4. Routed ECO
=============

The routed ECO of run 6 (record of run 6, section 5) diverged because the stage
extracted parasitics in the same session that it then routed. Extraction drops
the router's patch shapes, the small pieces that fill minimum area and via
enclosure, and run 6's routed database lost all 135,466 of them on 51,590 nets.
Every net kept its wire, so the router worked incrementally and never took up
those nets again, and their missing patches became the 912,059 violations at
30% of the first pass. Track assignment matched a full route only because every
net keeps its global-route guides, and it routes nothing by itself.

A test on 60 tiles with three rerouted nets gave the following counts after one
router pass.

===========================================  ===========  ==========================
Database                                     Violations   Untouched nets broken
===========================================  ===========  ==========================
Extracted in the same session                210,842      912
Patches intact                               349          0
===========================================  ===========  ==========================

After a second pass on the intact database, 319 of its 341 markers were the same
as those in run 6's own route report.

A second fault lay in the timing view. The constraints count port delays from
the register nearest the mean clock arrival, which is chosen when they are
read, and the stages read them before the parasitics. On run 6's extraction the
fast corner then showed hold +3.7 ps, and +9.99 ps from scan_in[4] to
u_regfile/entry[11][30]/SI, where sign-off found -6.8 ps and -6.75 ps. Read
again over the parasitics, the same view gives -7.3 ps and -7.30 ps. The kit has
one set of extraction rules, and sign-off's SPEFs of the three corners are the
same file, so the parasitics themselves already matched sign-off's.

Flow commit e458afb extracts the ECO's SPEF in a session of its own, reads the
constraints again over the parasitics in the ECO, at global route and at the
final stage, and routes the ECO in one incremental pass that must leave no net
without a wire. On run 6's database the repair then inserts 13 slew buffers on
9 nets and 117 hold buffers and reroutes 276 nets. The whole stage was not run
to its end: its one router pass covers the die and needs about the route
stage's memory, which another detailed route held at the time.
