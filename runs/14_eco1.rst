==============================================
Run 14: ECO 1 on release 1.0, release 1.1
==============================================

.. ---------------------------------------------------------------------------
.. 14_eco1.rst: clock-slew and hold ECO on the release 1.0 database
.. ---------------------------------------------------------------------------

1. The runs
===========

ECO 1 repairs two margins of release 1.0: clock slew at TT, which passed the
specification's 60 ps by 0.135 ps, and hold at FF, which passed by 3.0 ps where
the chip's flat timing has read hold 4 to 6 ps worse than the block alone. Its
own targets are clock slew at most 57 ps, hold at least +6 ps, setup at least
+5 ps, at most 400 nets rerouted, and at most 30 minutes from release 1.0's
database to the ECO's final database. The method is described in the back-end
datasheet, section 8.

The following table lists the runs of this record. Each ran make eco1 and
make eco1-views in a copy of run 13's folder, on run 13's final database, the
database that release 1.0 rests on, and left release 1.0's stages untouched
(their content stamps matched).

=====  =======  ============  =================================================================
Run    Commit   Threads       Result
=====  =======  ============  =================================================================
14a    2e48087  4, router 6   routed clean; sign-off failed on five corner-spacing violations
                              between new and fixed wires, on the fill exception, which
                              matched no change, and on record
14t    717ba00  8, router 14  stage failed: three attempts each left new wires too close
                              to fixed ones (5, 1 and 2 pairs)
14     960f8ec  8, router 14  ECO in 23 min 36 s; sign-off of stevia_zfp_eco1 passed
                              every check but record, which had no row yet; with
                              --record it ended in SIGNOFF PASS
15     04d9ac9  8, router 14  make signoff of release 1.0 from a clean checkout, stopped by
                              the kernel for lack of memory in detailed route after 106 min
=====  =======  ============  =================================================================

Runs 14a and 15 ran side by side with CI. Run 15's router held 29.6 GB when
run 14a's sign-off (about 20 GB), its own checks and CI were added beside it,
and the kernel stopped it. It was not started again, because a detailed route
of two hours followed by ECO 1 and both sign-offs would have ended after the
time set for this release.

2. Causes
=========

2.1 Clock slew
--------------

make clock-slew-tt on release 1.0's database lists two clock pins over 57 ps,
both on one leaf net of the gated tree of the stream interface's data
registers, and the next pin 6 ps lower:

::

  59.9 ps  u_stream_in/beat_index[2]$_DFF_P_/CLK  driver clkbuf_4_15__f_u_stream_in/_0629_  BUFx12f  fanout 13  span 23 x 45 um  65.0 um from the driver
  59.8 ps  u_stream_in/beat_index[5]$_DFF_P_/CLK  driver clkbuf_4_15__f_u_stream_in/_0629_  BUFx12f  fanout 13  span 23 x 45 um  63.8 um from the driver
  53.7 ps  g_lane[3].u_lane/last7$_DFF_P_/CLK     driver clkbuf_1_0__f_g_lane[3].u_lane/_08483_ BUFx12f  fanout 9  span 58 x 63 um  54.4 um from the driver

The leaf buffer sits at (2.4, 64.5) um with eleven of its registers within
25 um, and the two counter bits stand 42 um above them at (25, 106) um. Its
output slews 14.0 ps at TT and the far pins 59.9 ps, so the wire, not the
driver, makes the slew, and a larger buffer would not help. The gated tree has
sixteen leaves at the same depth, and clkbuf_4_5 at (22.4, 78.0) um is 31 um
from the two pins. Its output arrives 4.0 ps later at TT than that of
clkbuf_4_15 (342.5 against 338.5 ps), which the shorter wire to the two pins
about makes up.

2.2 Hold
--------

Sign-off of run 13 read 14 endpoints under +6 ps at FF and 29 under +8 ps, the
same in both modes. The following table gives the 14, with the setup slack of
the same endpoint at SS from the same sign-off. Every one has over 120 ps of
setup, so hold buffers there cannot spend the block's setup margin, which lies
on other paths (+7.9 ps at u_regfile/entry[12][2]).

=====  ========  ==================================================  =================================
Hold   Setup     Endpoint                                            Start
=====  ========  ==================================================  =================================
3.0    852.4     u_mem/b_word[36]/SI                                 u_mem/a_word[4]
3.7    859.4     u_writeback/queue_data[1][84]/SI                    u_writeback/wr_data[103]
3.8    845.8     g_lane[3].u_lane/a_re[15]/SI                        g_lane[3].u_lane/cs_ir[27]
4.3    258.7     u_regfile/entry[45][14]/SI                          scan_in[1]
4.4    696.6     u_mem/u_mat0.u_ram/wd_in[100]                       u_writeback/wr_data[100]
5.0    779.3     u_sequencer/held_word[106]/D                        u_mem/b_word[106]
5.2    775.5     u_sequencer/held_word[99]/D                         u_mem/b_word[99]
5.3    138.1     u_regfile/entry[59][19]/D                           u_writeback/w1_data[19]
5.4    797.6     g_lane[2].u_lane/sum_im[1]/SI                       u_mem/a_word[30]
5.4    138.7     u_regfile/entry[61][26]/D                           u_writeback/w1_data[26]
5.6    338.9     u_stream_in/beat_data[21]/D                         ch_tdata[21]
5.7    780.9     g_lane[1].u_lane/acc_re[27]/SI                      g_lane[2].u_lane/scaled_re[25]
5.8    196.0     u_regfile/entry[62][26]/D                           u_writeback/w1_data[26]
5.8    120.6     u_regfile/entry[62][19]/D                           u_writeback/w1_data[19]
=====  ========  ==================================================  =================================

Slack is in ps, and the registers' $_DFF_P_ suffix is left out. Half of them
are scan inputs fed straight from the previous register's output.

3. Repair
=========

The repair session gave the same result in runs 14a, 14t and 14. It read
release 1.0's database with the flow's extraction and found the same worst
slack as sign-off (setup +7.9 ps at SS, hold +3.0 ps at
FF). It moved the clock pins of beat_index[2] and [5] from clkbuf_4_15 (65.0 and
63.8 um away) to clkbuf_4_5 (31.5 and 30.2 um away). Hold repair to 9 ps found
56 endpoints under the margin and inserted 50 BUFx2 (RVT) buffers. No cell was
resized, moved or removed apart from the fill, and 102 nets lost their wires:
the two leaf nets, and the input and output nets of the buffers.

4. Routing
==========

The first trial of the held route used the repair of the trial in run 13's
record, section 5, on the same database (hold margin 10 ps, 82 buffers, 164
nets), at six threads beside run 15's detailed route. The following table compares it with that trial,
which took up the neighbours' wires and used the router's incremental mode at
14 threads.

=================================  ==========================  ==========================
Figure                             Run 13 trial                Held route, 82 buffers
=================================  ==========================  ==========================
Nets routed again                  1,742                       170
Threads                            14                          6
Pass 0                             39 min, 4,955 violations    4 min 34 s, 74
Pass 1                             39 min, 916                 6 min 56 s, 7
Passes 2 and 3                     stopped                     27 s, 6 and 6
Second attempt, passes 0 to 2      --                          12 min 48 s, 78, 1, 0
Whole route, both attempts         not reached                 26 min 50 s
=================================  ==========================  ==========================

The six markers left by the first attempt each named a fixed net, most of
them as shorts on M2 where a fixed wire crosses a new buffer's pin, which no
later pass can move. The second
attempt routed those six fixed nets again with the others and ended clean. For
that reason the first attempt ends after pass 3.

On ECO 1's own repair (102 nets), run 14a's router ended clean after three
passes (48, 1 and 0 violations, 11 min 41 s with global route and pin access,
at six threads beside run 15's route). Its sign-off then failed on five
corner-spacing violations, each between a new wire and a fixed one:

::

  fail rules/Corner_Spacing/M2: 3 in build/signoff/stevia_zfp_eco1/routing/violations.txt: g_lane[1].u_lane/_00659_ and g_lane[1].u_lane/_00731_ at 87.685 63.891 um, ...
  fail rules/Corner_Spacing/M3: 2 in build/signoff/stevia_zfp_eco1/routing/violations.txt: g_lane[1].u_lane/net4364 and net9856 at 77.139 90.523 um, ...
  fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (77.14, 90.52) in stevia_zfp, (166.96, 86.86) in stevia_zfp; stock blocks have none

The router does not hold corner spacing against special wiring, so the route
stage now checks its result with the router's checker in 30 um windows around
the new wiring, with every net regular again (back-end datasheet, section
8.2). That check found the same five pairs on run 14t. Run 14t then routed all
listed nets again in each attempt, and each attempt met new pairs elsewhere (5,
1 and 2 pairs), so its stage stopped after three attempts. Run 14 routes only
the two nets of each pair again, with every other wire held:

=======  ====  ==================  ==========  ====================
Attempt  Nets  Violations by pass  Time        Check
=======  ====  ==================  ==========  ====================
1        102   48, 1, 0            4 min 33 s  21 windows, 5 pairs
2        10    25, 2, 1, 0         2 min 0 s   8 windows, no pair
=======  ====  ==================  ==========  ====================

Each time is the attempt's whole session (global route, pin access and the
router's passes) at 14 threads. The two checks took about 4 and 1.5 minutes.
107 nets were routed in the end: the 102 of the repair and five fixed nets of
the pairs.

5. Results
==========

The following table gives release 1.0 (sign-off of run 13) against ECO 1
(sign-off of run 14). Slack is in ps, with the specification's uncertainty and
5% derates.

==================================  ===========================  ===========================
Figure                              Release 1.0, run 13          ECO 1, run 14
==================================  ===========================  ===========================
Clock slew at TT                    59.865 ps, beat_index[2]     53.714 ps, g_lane[3] last7
Hold at FF, both modes              +3.028                       +9.037
Hold at SS and TT                   +11.8 and +8.6               +22.9 and +15.7
Endpoints under +6 ps at FF         14                           0
Setup at SS, func                   +7.854                       +7.848
Port registers from the mean, SS    37.9 ps                      37.8 ps
Cells added, resized, moved         --                           50, 0, 0
Nets rerouted                       --                           107
Placed cells                        77,620                       77,670
Wire length                         585,510.5 um                 585,511.5 um
Power on the workload, TT           43.26 mW, estimate           43.27 mW, estimate
IR drop                             0.91% (6.3 mV), estimate     0.91% (6.3 mV), estimate
==================================  ===========================  ===========================

The worst setup path is the same in both (u_sequencer/capture_left[1] to
u_regfile/entry[12][2]), and the worst hold endpoint after the ECO is
u_mem/u_mat0.u_ram/wd_in[105]. Sign-off's frozen check found no change of
ports, pins, pin order, outline, logic or placement, with no exception listed.

The following table gives the ECO's run time at its pinned thread counts (eight,
and 14 for the router and its checker), from release 1.0's final database to
the ECO's final database, read from build/eco1/eco1_times.txt. GDS and views
took 7 minutes more.

=====================================================  ==========
Step                                                   Time
=====================================================  ==========
Clock-slew report and repair                           5 min 24 s
Route: two attempts and two checks                     14 min 17 s
Wiring into the database                               17 s
Final stage: fill, netlist, abstract, extraction       3 min 38 s
Whole ECO                                              23 min 36 s
=====================================================  ==========

The final stage extracts the ECO's database as sign-off does (the same rules
and via resistance) and read setup +7.8 ps at SS and hold +9.0 ps at FF, the
figures of sign-off's own extraction to the 0.1 ps that the stage reports.

The sign-off command ran on run 14's database in 39 minutes (make
signoff-eco1, with the own checks beside it and two DRC samples and CI beside
both) and passed 29 checks, with antenna, rebuilt, levels and faults not
applicable. record failed because runs/signoff.csv had no row for
stevia_zfp_eco1:

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for stevia_zfp_eco1: run once with --record, and commit it
  SIGNOFF FAIL stevia_zfp_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

signoff run signoff/stevia_zfp_eco1.toml --record, in an output folder of its
own on the same database, then wrote the ECO's 19 figures to runs/signoff.csv
and ended in SIGNOFF PASS after 29 minutes:

::

  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stevia_zfp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff run signoff/stevia_zfp_eco1.toml --release, in its own output folder,
was started while the recording run was in its last checks, ended after it, and
passed in 26 minutes, with nothing left out:

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS stevia_zfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks ran beside the sign-off command on run 14's database
and all passed (48 minutes, the power check the longest):

::

  xcheck       PASS  xcheck_unknown_samples 0          PASS 15 outputs known in every core cycle from reset to 400 idle cycles after it
  vt_share     PASS  slvt_pct 0.74                     PASS SLVT share 0.74% within 32%
  scan_shift   PASS  scan_chains_failed 0              PASS 8 chains, 8911 flops, every pattern returned unchanged
  power_ratio  PASS  idle_power_ratio 0.0430           PASS idle standard-cell power 0.0430 of load, within 0.15

6. DRC samples
==============

Sign-off's DRC check runs the flow's KLayout deck on windows of the die, 64 of
its 320 windows of about 10 um, drawn by a seed, and says so in a note:

::

  note: the deck ran on 64 of the die's 320 windows; --seed draws others

Four further samples of run 14's GDS were drawn with signoff run
signoff/stevia_zfp_eco1.toml --only drc --seed N, N from 1 to 4, each with its
own --out. scripts/drc_windows.py finds each window from the shapes streamed
for it and counts the union:

::

  build/signoff/stevia_zfp_eco1: 64 windows, 64 new, status pass, 0 markers judged
  build/signoff-drc/seed1: 64 windows, 50 new, status pass, 0 markers judged
  build/signoff-drc/seed2: 64 windows, 44 new, status pass, 0 markers judged
  build/signoff-drc/seed3: 64 windows, 21 new, status pass, 0 markers judged
  build/signoff-drc/seed4: 64 windows, 22 new, status pass, 0 markers judged
  drc_windows: 201 of 320 windows (63%) in 5 samples; 0 samples failed

No sample found a marker outside the stock classes. The other 119 windows were
not checked. Each sample took about 31 minutes beside the other runs.

7. Views
========

make eco1-views rebuilt the hand-off views from the ECO's final database with
release 1.0's view scripts, and read them back as make views-check does (the
abstract placed and joined to a chip grid, both models, both constraint
files). The abstract equals release 1.0's byte for byte (cmp in make
eco1-views), since no pin, outline or occupied layer changed. The following
table gives the files that changed and why, for run 14 against run 13.

====================  =======  ===============================================================
File                  Changed  Why
====================  =======  ===============================================================
stevia_zfp.lef        no       pins, outline and obstructions are frozen
stevia_zfp.gds        yes      50 buffers and the wiring of 107 nets
stevia_zfp.v          yes      50 buffers; two clock pins on another leaf net
stevia_zfp.spef       yes      a new extraction of the whole block
stevia_zfp_slow.lib   yes      five inputs with a new hold buffer move by 23 to 27 ps, eight
                               on the leaf that lost the two pins by 1 to 6 ps, the rest by
                               under 0.5 ps; area +3.66 um2
stevia_zfp_fast.lib   yes      as the slow model, the five inputs by 12 ps
stevia_zfp_func.sdc   yes      port delays move by up to 1.434 ps with the reference register
stevia_zfp_shift.sdc  yes      port delays move by up to 0.003 ps
====================  =======  ===============================================================

The five inputs are ch_tdata[21], ch_tdata[23], ch_tdata[32], scan_in[1] and
scan_in[4]. The port delays of each mode are counted from the register nearest
the mean clock arrival, and the ECO moves that mean, so every delay moves with
it. The arc counts of both models (154 setup, 153 hold and 154 clock-to-output
arcs on clk_core) equal run 13's.

8. What was not run
===================

* make signoff in one piece: run 15 was stopped in its detailed route, so
  the new signoff recipe (release 1.0 from a clean checkout, its sign-off,
  ECO 1 and the ECO's sign-off) has not run from start to end. Runs 14a, 14t
  and 14 ran its ECO part with make eco1, make eco1-views and make
  signoff-eco1 on run 13's database.
* The run time of the ECO at its pinned thread counts was measured on run 14
  only, with the DRC samples of section 6 and the views running beside its
  last steps.
* make views-slack was not run on the ECO's views. The ECO's constraints were
  compared with release 1.0's line by line (section 6).
* make eco1-bad ran on run 14a's database, not on run 14's.
* No test of the build scripts was written. make check-eco-driver, which
  tested release 1.0's router driver against stand-in scripts, was taken out of
  CI and of the repository (commit 2e48087), since tests of build scripts are
  out of the project's scope.
* Hold at FF and clock slew in the chip's flat timing were not run; the +6 ps
  target allows for the 4 to 6 ps that flat timing has read worse than the
  block alone.

Two pieces of ECO 1 repeat release 1.0's code, because release 1.0's files
stay as they are: eco/eco1.tcl repeats the lock-and-legalize lines of
flow/eco.tcl (14 lines), and eco/eco1.mk repeats the view recipes of
flow/backend.mk with the ECO's folders.
