==================================================================
Run 12: leaf clock buffers beside their sinks, long-wire buffering
==================================================================

.. ---------------------------------------------------------------------------
.. 12_leaf_buffers.rst: clean run with the leaf-buffer move and the small ECO
.. ---------------------------------------------------------------------------

1. The run
==========

Run 12 started as make place in a clean clone of commit 3e4722f, with every
stage at eight threads and the route stage at 14. The clock tree stage of that
commit then ran once (make cts), and its tree was read for the lane clock pins
that run 11 missed at sign-off (section 2). Commits 8e80438 to 96b3bfb followed,
and the clone was moved to 96b3bfb. Content stamps decide which stages run
again: synthesis, floorplan and placement were kept, and make views ECO=1 of
96b3bfb ran the clock tree stage and everything after it, with make
signoff-checks to follow; section 5 tells why that make was stopped and how
the run went on. The changes were:

* 8e80438: the routed ECO repairs hold with a margin of 2 ps instead of 10,
  and takes up the wires of every cell within 1 um across and one row up or
  down of a new, resized or moved cell before the router's first attempt.
* 76565a5, 96b3bfb: the port-register stage first moves each leaf clock buffer
  whose sinks' centre lies more than 20 um from it to that centre, with the
  tree builder's dummy loads (flow/leaf_buffers.tcl).
* 57d9d0e: the global-route repair buffers every wire over 100 um.

Synthesis, floorplan and placement took 24 minutes. Placement read setup
+21.1 ps with ideal clocks, as in run 11.

2. The lane clock pins of run 11
================================

The TT readings of this record come from the logic of scripts/clock_slew_tt.tcl
(make clock-slew-tt), run during the session on each database; that version
listed the four SRAM clock pins twice, which changes no count over 50 ps.

The clock tree of 3e4722f rebuilt run 11's tree with the same figures: 2,518
hold buffers, setup +8.6 ps and hold +4.9 ps after the repair. Read at TT with
placement parasitics and the M5 clock wire estimate after the port-register
stage, 46 clock pins exceeded 60 ps, worst 80.3 ps
(g_lane[3].u_lane/acc_re[29]), and g_lane[3].u_lane/store9[2], run 11's worst
pin at sign-off (66.2 ps), read 73.5 ps. The nets of the pins over 60 ps were
these (location of the driver, centre of its sinks):

============================================  =====  ===============  ===============
Leaf net                                      Loads  Driver (um)      Sinks' centre
============================================  =====  ===============  ===============
clknet_3_7_0 of g_lane[3] gate _08482_        16     (142.0, 116.1)   (171.2, 145.8)
clknet_3_6_0 of g_lane[3] gate _08482_        12     (143.5, 113.1)   (166.1, 105.5)
clknet_1_0__leaf of g_lane[3] gate _08483_    9      (111.8, 102.1)   (122.5, 104.0)
clknet_3_1_0_clk_core_regs                    13     (43.3, 25.9)     (14.7, 6.4)
clknet_3_2_0_clk_core_regs                    18     (45.8, 22.7)     (9.1, 5.8)
============================================  =====  ===============  ===============

The eight last-level buffers of gate _08482_ stood in a patch of 8 by 25 um
beside their branch buffer (143.5, 106.4), each with its registers up to
60 um away. The tree builder places a branch's last level near the branch
point, not at its clusters. Moving each leaf buffer to its sinks' centre, in a
trial on the port-register stage, gave the following (placement estimates at
TT; port registers are the worst distance from the clock's mean at either
corner after the stage):

===========================================  ============  ============  ==========  ==========
Trial                                        Leaf buffers  Pins > 60 ps  Worst (ps)  Port regs.
===========================================  ============  ============  ==========  ==========
Tree of 3e4722f, no move                     0             46            80.3        29.8 ps
Move, inverter dummy loads only (76565a5)    18 of 418     12            73.6        --
Move, every dummy load (96b3bfb)             46 of 1,015   1             61.4        20.3 ps
Move as 96b3bfb, split from 40 um            46 of 1,015   --            --          45.1 ps
===========================================  ============  ============  ==========  ==========

The second row is the database read again in a session of its own; the
session that moved the buffers read 30 pins and 79.3 ps, since the resizer did
not see the moves there (EST-0104). That is why the flow moves them ahead of
the stage's first estimate. The first version took a net with a buffer as
dummy load for a branch, so clknet_3_6_0 of gate _08482_, whose dummy load
clkload514 is a BUFx12f, did not move. A split from 40 um (13 buffers) put
more load on the upper levels and moved port registers away from the mean, so
the split stays at 80 um.

3. Clock tree and global route of 96b3bfb
=========================================

=============  =========  =========  =========  =====================
Stage          Setup SS   Hold FF    Overflow   Other
=============  =========  =========  =========  =====================
Clock tree     -7.2       +7.3       --         2,556 hold buffers
Global route   +12.4      +6.7       0          721,924 um
=============  =========  =========  =========  =====================

The port-register stage moved 46 of 1,015 leaf buffers and split one leaf net
(one register of clknet_3_3_0_clk_core_regs to a new buffer); port registers
then lay within 19.6 ps (SS) and 20.2 ps (FF) of the clk_core mean. The
global-route repair found 303 long wires and inserted 328 buffers in 310 nets,
and 91 hold buffers. Before that repair, setup read -29.1 ps at SS on
global-route parasitics; after it +12.4 ps, against -1.1 ps in run 11.

Read at TT on global-route parasitics (M5 clock wire estimate), one clock pin
exceeds 60 ps: g_lane[3].u_lane/last7 at 66.5 ps, on a leaf net of 9
registers spread over 58 by 63 um whose sinks' centre lies within 20 um of its
driver, so the move leaves it. u_stream_in/beat_index[2] and [5] read 59.1
and 59.0 ps.

4. Detailed route
=================

The route ran to its own end at 14 threads: 137.8 minutes, 30.5 GB at its
peak, no violation after seven passes (run 11: 126 minutes).

=====  ==========  ==========
Pass   Violations  Minutes
=====  ==========  ==========
0      20,707      37.5
1      2,473       51.3
2      1,460       29.7
3      59          15.8
4      1           2.3
5      1           0.2
6      0           1.0
=====  ==========  ==========

5. Routed ECO stage
===================

The ECO stage's extraction and repair ran (flow commit 8e80438, hold margin
2 ps). On the extracted routed database they read:

::

    5_eco_before slow  setup_wns      7.9  hold_wns     11.8
    5_eco_before fast  setup_wns    234.3  hold_wns      3.0
    5_eco_before max_slew 0  max_capacitance 0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 0 changed cells on 0 nets; 0 cells within reach, the changed ones included
    eco: 0 nets to route again

Nothing was repaired, so the ECO's database differs from the routed one only in
what its router would do with no net to route. That router was not run: a
watcher stopped make views ECO=1 once 5_eco_grt.odb was written, since a
router pass over the whole die takes about 30 minutes and the time left before
landing went to the sign-off. The neighbour unrouting of 8e80438 therefore had
nothing to act on and is still untried. From flow commit 8998fa7 the ECO's
router session does not start the router when every net keeps its wire; run on
this run's 5_eco_grt.odb, that session took 3 minutes and wrote the database
with no antenna violation.

6. Final stage and views without the ECO
========================================

The final stage and the views ran by make views ECO=0 THREADS=4 in a copy of
the build folder at the same commit (96b3bfb), with the ECO's files and the
final stage's stamp removed, so that make built the final stage from
5_route.odb:

::

    6_final    slow  setup_wns      7.9  hold_wns     11.8
    6_final    fast  setup_wns    234.3  hold_wns      3.0
    6_final    max_slew 0  max_capacitance 0
    Design area 16381 um^2 57% utilization.
    views_check: all passed

The worst setup path runs from u_sequencer/capture_left[1] to
u_regfile/entry[12][2] (+7.85 ps). The worst port registers of clk_core lie
37.9 ps (u_core_reset.u_second) after the mean at SS in the flow's own report.
Read at TT with the final stage's SPEF by make clock-slew-tt (a reading aid
added with this record, scripts/clock_slew_tt.tcl; 8,919 clock pins), no clock
pin exceeds 60 ps: the worst are
u_stream_in/beat_index[2] at 59.9 ps and beat_index[5] at 59.8 ps, on a leaf
net of 13 registers 65 um from its driver, and g_lane[3].u_lane/last7 at
53.7 ps.

7. Sign-off
===========

Sign-off ran on the final database of section 6 by hand, as
signoff run signoff/stevia_zfp.toml --record, beside scripts/run_checks.py on
the same database (what make signoff-checks runs, with --record added). The
first start of the pair was stopped after a few seconds, since the copy had no
sign-off lock beside it (lock N/A); it was started again with the lock in
place. The verdict and the lines that are not plain passes:

::

    FAIL  electrical   13 of 14 items passed, 576 s
            fail pending/*: nothing fails under the pending row stevia_zfp:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 589 s
            fail pending/*: nothing fails under the pending row stevia_zfp:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 1264 s
            fail pending/*: nothing fails under the pending row stevia_zfp:clocks: remove the row
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL stevia_zfp (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of substance passed; each failed group failed only on its own
pending row, which had nothing left to fail. The main figures from
report.json:

=====================================  ==========================================================
Item                                   Figure
=====================================  ==========================================================
setup/func/SS                          +7.854 ps, u_sequencer/capture_left[1] to u_regfile/entry[12][2]
hold/func/FF                           +3.028 ps, u_mem/a_word[4] to u_mem/b_word[36] (SI)
hold/func/SS, TT                       +11.817 ps, +8.6 ps
port_skew/func/SS/clk_core             37.858 ps (at most 50.85), u_core_reset.u_second
slew/func/TT (clocks)                  59.865 ps (at most 60), u_stream_in/beat_index[2]; 0 of 8,915
slew/func/SS (electrical)              0 pins over; worst u_regfile/_22754_/D 306.7 ps (at most 320)
capacitance/func/SS                    0 pins over; worst 17.01 fF (at most 23.04)
ir drop/VDD, VSS                       0.905%, 0.888% (at most 3%), an estimate (SRAM power)
power, workload at TT                  43.26 mW, an estimate (SRAM power)
routing                                0 violations, 0 shorts, 0 of 77,714 nets open
drc                                    258 rules on 64 of 320 windows; no marker outside 15 stock rules
=====================================  ==========================================================

The project's own checks on the same database:

::

    xcheck       PASS  xcheck_unknown_samples 0          PASS 15 outputs known in every core cycle from reset to 400 idle cycles after it
    vt_share     PASS  slvt_pct 0.74                     PASS SLVT share 0.74% within 32%
    scan_shift   PASS  scan_chains_failed 0              PASS 8 chains, 8911 flops, every pattern returned unchanged
    power_ratio  PASS  idle_power_ratio 0.0430           PASS idle standard-cell power 0.0430 of load, within 0.15

The slack, clocks and electrical rows were then removed from signoff/pending
and runs/signoff.csv committed with this run's figures (commit d8e0621).
scripts/release_manifest.py, run on this run's views in the scratch copy,
listed all eight hand-off files with their sizes and SHA-256; no release notes
were written from it, since the release rests on one make signoff of one
commit.

8. Sign-off after the pending rows
==================================

With signoff/pending and runs/signoff.csv of commit d8e0621 in the copy, and
nothing else changed there but documents, signoff run signoff/stevia_zfp.toml
ran again on the same database (about 25 minutes):

::

    PASS  slack        42 of 42 items passed, 618 s
    PASS  electrical   13 of 13 items passed, 611 s
    PASS  clocks       16 of 16 items passed, 1199 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stevia_zfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The database rests on commit 96b3bfb's flow, and the sign-off configuration on
d8e0621's; the commits between them change only documents, the pending list,
the recorded figures, make clock-slew-tt and its script. The release still
needs one make signoff from a clean checkout of one commit to end the same way.
