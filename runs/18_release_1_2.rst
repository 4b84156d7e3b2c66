=====================================
Run 18: the release run of release 1.2
=====================================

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
