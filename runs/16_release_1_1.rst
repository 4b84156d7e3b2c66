==============================================================
Run 16: make signoff of release 1.1 from a clean checkout
==============================================================

.. ---------------------------------------------------------------------------
.. 16_release_1_1.rst: release 1.0 and ECO 1 in one make signoff
.. ---------------------------------------------------------------------------

1. The run
==========

Run 16 is one make signoff from a clean clone of commit bffa9df, with no build
folder and nothing built by hand. The recipe rebuilds release 1.0 from the RTL
to GDS and the hand-off views, signs it off with the project's own checks
beside the sign-off command, runs ECO 1 on release 1.0's final database,
builds the ECO's views, and signs the ECO off with the own checks beside it.
The thread counts are the pinned ones: eight, and 14 for the detailed router
and the ECO's router. Nothing else ran on the machine until make had ended.
It is the run that release 1.1 rests on.

The following table gives the stage times, read from the times at which each
stage wrote its last file. The machine of this run is not the machine of runs
13 and 14 (the same kind, 15 cores and 47 GB), and every stage ran faster
on it, so its times are not comparable with theirs.

==============================================  ===========  ============  ============
Stage                                           Ended (UTC)  Run 16        Run 13
==============================================  ===========  ============  ============
Synthesis                                       15:25:05     2 min 16 s    5 min
Floorplan                                       15:25:22     17 s          45 s
Placement                                       15:36:09     10 min 47 s   18 min 30 s
Clock tree, restitch, port registers, repair    15:41:54     5 min 45 s    12 min 30 s
Global route and repair                         15:45:49     3 min 55 s    9 min 10 s
Detailed route                                  16:32:47     46 min 58 s   2 h 1 min
Routed ECO of release 1.0 (nothing to repair)   16:35:54     3 min 7 s     5 min
Final and GDS                                   16:38:27     2 min 33 s    3 min 50 s
Views and their checks                          16:42:48     4 min 21 s    7 min
Sign-off and own checks of release 1.0          16:57:57     15 min 9 s    33 min
ECO 1, release 1.0's database to its final      17:10:25     12 min 28 s   --
ECO 1 GDS and views                             17:15:06     4 min 41 s    --
Sign-off and own checks of ECO 1                17:41:11     26 min 5 s    --
==============================================  ===========  ============  ============

The whole make took 128 min 22 s and ended with status 0. Sign-off of release
1.0 took 11 min 12 s of its step and sign-off of ECO 1 12 min 48 s; the own
checks beside them set the length of both steps.

2. Release 1.0 against run 13
=============================

Placement, clock tree and global route gave the same figures as runs 12 and 13
to the digits that the stages report: setup +21.1 ps after placement, setup
-7.2 ps and hold +7.3 ps after the tree with 2,556 hold buffers, and setup
+12.4 ps and hold +6.7 ps at global route with 721,924 um of wire and no
overflow. The detailed router ended clean after seven passes, with the counts
of run 12 (run 13 had one violation fewer after pass 0):

=====  ==========  ==========  ==========  ===========
Pass   Run 12      Run 13      Run 16      Run 16 time
=====  ==========  ==========  ==========  ===========
0      20,707      20,706      20,707      11 min 38 s
1      2,473       2,473       2,473       16 min 55 s
2      1,460       1,460       1,460       11 min 9 s
3      59          59          59          4 min 50 s
4      1           1           1           47 s
5      1           1           1           3 s
6      0           0           0           21 s
=====  ==========  ==========  ==========  ===========

The routed ECO stage found nothing to repair, as in run 13. Sign-off read
setup +7.854 ps at SS, hold +3.028 ps at FF and 826,712 vias, as in run 13,
and 585,510.4 um of wire against 585,510.5 um. Of the hand-off files, the LEF, the netlist and both
SDC files have release 1.0's checksums (release notes, section 4). The GDS,
the SPEF and both Liberty models differ from run 13's; run 13's record gives
the same for runs 12 and 13, and the cause was not looked into.

3. ECO 1 against run 14
=======================

ECO 1 made the same repair as in run 14: the clock pins of
u_stream_in/beat_index[2] and [5] moved to clkbuf_4_5, and hold repair to 9 ps
inserted 50 BUFx2 (RVT) buffers, with no cell resized, moved or removed. The
held route took the same course:

::

  route_def: 77618 nets held as special, 102 to route, 44 others without wiring
  reroute: attempt 1: 0 markers after 118 s
  reroute: check 1: 21 windows, 5 pairs of nets too close
  route_def: 77710 nets held as special, 10 to route, 44 others without wiring
  reroute: attempt 2: 0 markers after 63 s
  reroute: check 2: 8 windows, 0 pairs of nets too close

As in run 14, the second attempt routed ten nets again, and 107 nets were
rerouted in all. The following table gives the ECO's steps at the pinned thread
counts, read from build/eco1/eco1_times.txt.

=====================================================  ===========  ===========
Step                                                   Run 16       Run 14
=====================================================  ===========  ===========
Clock-slew report and repair                           2 min 31 s   5 min 24 s
Route: two attempts and two checks                     7 min 17 s   14 min 17 s
Wiring into the database                               14 s         17 s
Final stage: fill, netlist, abstract, extraction       2 min 26 s   3 min 38 s
Whole ECO                                              12 min 28 s  23 min 36 s
=====================================================  ===========  ===========

Run 14's ECO ran on the earlier machine with DRC samples and views beside its
last steps; run 16's ran alone.

4. Verdicts
===========

make signoff ended with status 0. Sign-off of release 1.0 ended in::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stevia_zfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of ECO 1, with the rows of stevia_zfp_eco1 that run 14 wrote to
runs/signoff.csv, ended in::

    PASS  frozen       6 of 6 items passed, 321 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stevia_zfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both final databases, with the same lines each
time::

    xcheck       PASS  xcheck_unknown_samples 0          PASS 15 outputs known in every core cycle from reset to 400 idle cycles after it
    vt_share     PASS  slvt_pct 0.74                     PASS SLVT share 0.74% within 32%
    scan_shift   PASS  scan_chains_failed 0              PASS 8 chains, 8911 flops, every pattern returned unchanged
    power_ratio  PASS  idle_power_ratio 0.0430           PASS idle standard-cell power 0.0430 of load, within 0.15

After make had ended, signoff run signoff/stevia_zfp_eco1.toml --release ran
on the ECO's database in its own output folder (build/signoff-release-eco1),
with DRC samples beside it, and ended after 22 min 34 s in::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stevia_zfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks it as a release run with nothing left out.

5. ECO targets
==============

The following table gives ECO 1's targets against the figures of sign-off of
run 16. Each equals run 14's to the digits given.

==========================================  ===================  ==================================================
ECO target                                  Target               Run 16
==========================================  ===================  ==================================================
Clock slew at TT                            at most 57 ps        53.714 ps, g_lane[3].u_lane/last7, 0 of 8,915 pins over 60
Hold at FF, every mode                      at least +6 ps       +9.037 ps, u_mem/u_mat0.u_ram/wd_in[105]
Setup at SS, every mode                     at least +5 ps       +7.848 ps, u_sequencer/capture_left[1] to
                                                                 u_regfile/entry[12][2]
Nets rerouted                               at most 400          107
Frozen ports, pins, pin order, outline,     unchanged            0 changes, no exception; 50 cells added, none
logic and placement                                              resized, moved or removed
ECO run time, release 1.0's database to     at most 30 min       12 min 28 s
the ECO's final database
Sign-off of stevia_zfp_eco1                 SIGNOFF PASS         SIGNOFF PASS, 30 passed
Scan shift, four-state reset, idle power    pass                 all four pass: 8 chains and 8,911 flops, 0 unknown
ratio, SLVT share on the ECO's database                          samples, 4.30%, 0.74%
==========================================  ===================  ==================================================

Other figures of the same sign-off: hold +22.9 ps at SS and +15.7 ps at TT,
port registers within 37.8 ps of the mean clock arrival at SS, worst signal
slew 306.7 ps at SS against 320 ps, 585,511.5 um of wire and 827,153 vias,
power on the workload 43.27 mW at TT (an estimate), static IR drop 0.91%
(6.3 mV, an estimate), coverage 99.8% of lines and 98.9% of branches, and 29
of 30 and 18 of 20 mutants caught.

6. Hand-off views
=================

make eco1-views rebuilt the views from the ECO's final database and held the
abstract to release 1.0's byte for byte. The following table compares the
files of run 16 with those of run 14 (release notes of run 14's commit).

====================  ============  ==========================================================
File                  Run 14's      Note
====================  ============  ==========================================================
stevia_zfp.lef        equal         pins, outline and obstructions are frozen
stevia_zfp.v          equal         the same 50 buffers and two clock connections
stevia_zfp_shift.sdc  equal
stevia_zfp_func.sdc   differs       late clk_core arrival at SS 434.305 ps against 434.310
stevia_zfp.gds        differs       1,262 bytes longer
stevia_zfp.spef       differs       1,014 bytes longer
stevia_zfp_slow.lib   differs       same size
stevia_zfp_fast.lib   differs       same size
====================  ============  ==========================================================

The GDS, SPEF and Liberty differences were not traced; the routed wire length
and every sign-off figure above equal run 14's to the digits given.

scripts/lib_diff.py compares two Liberty models table by table and gives,
for each pin, the largest change of any value of its arcs. It stops on models
whose arcs differ, as it did on a copy of the slow model cut short (866 tables
against 1,478). Run on the models of run 16's release 1.0 and ECO 1, it gives
the changes that ECO 1 makes to the block's timing as the chip sees it:

* Five inputs with a new hold buffer (ch_tdata[21], [23] and [32], scan_in[1]
  and [4]) move by 26.8 to 27.3 ps at SS and 12.2 to 12.5 ps at FF.
* Two outputs move too: wt_tuser[5] by 29.7 ps at SS and 13.5 ps at FF, and
  wt_tuser[4] by 26.4 and 12.0 ps. Their registers also feed
  u_stream_out/done_tag[4] and [5], whose hold at FF was +8.5 and +8.6 ps,
  and the hold repair put a buffer (u_stream_out/hold9871 and hold9875) on
  each register's QN output, ahead of both paths. The hold of done_tag rose
  to +19.1 and +20.6 ps, and the block's own output setup slack of the two
  ports at SS fell from +286 and +290 ps to +253 and +261 ps. Run 14's record
  and the integration notes of release 1.1 as first written listed the five
  inputs and missed these two outputs.
* Nine inputs whose registers hang on the two leaf nets that the clock pins
  left or joined move by 2.0 to 6.1 ps at SS (1.0 to 4.7 ps at FF), and every
  other pin by less than 0.5 ps.
* The port delays of the func constraints move by up to 1.439 ps between
  release 1.0 and ECO 1 (run 14: 1.434 ps), and those of the shift
  constraints by up to 0.003 ps.

7. DRC samples
==============

Sign-off's DRC check runs the deck on 64 of the die's 320 windows, drawn by a
seed. Further samples of run 16's ECO GDS were drawn with signoff run
signoff/stevia_zfp_eco1.toml --only drc --seed N, each with its own --out,
and scripts/drc_windows.py counts the union:

::

  build/signoff/stevia_zfp_eco1: 64 windows, 64 new, status pass, 0 markers judged
  build/signoff-drc/seed1: 64 windows, 50 new, status pass, 0 markers judged
  build/signoff-drc/seed2: 64 windows, 44 new, status pass, 0 markers judged
  build/signoff-drc/seed3: 64 windows, 21 new, status pass, 0 markers judged
  build/signoff-drc/seed4: 64 windows, 22 new, status pass, 0 markers judged
  build/signoff-drc/seed5: 64 windows, 13 new, status pass, 0 markers judged
  build/signoff-drc/seed6: 64 windows, 11 new, status pass, 0 markers judged
  build/signoff-drc/seed7: 64 windows, 7 new, status pass, 0 markers judged
  build/signoff-drc/seed8: 64 windows, 5 new, status pass, 0 markers judged
  build/signoff-drc/seed9: 64 windows, 7 new, status pass, 0 markers judged
  build/signoff-drc/seed10: 64 windows, 5 new, status pass, 0 markers judged
  drc_windows: 249 of 320 windows (78%) in 11 samples; 0 samples failed

No sample found a marker outside the stock classes. Seeds 1 to 4 gave the
same counts of new windows as on run 14's GDS (201 windows after seed 4), and
each further seed
added fewer new windows than a uniform draw would, so the draw appears to
favour some windows. Which windows the other 71 are was not looked into, and
they were not checked. Each sample took 6 to 13 minutes, two or four at a
time.

8. What was not run
===================

* make views-slack ran on run 16's release 1.0 database after the release
  sign-off and passed in 5 minutes::

    ok    build/flow/views/slack_func_slow_handoff.txt: setup slack of 407 ports within 0.0006 ps of the block's constraints, largest at scan_in[6] (13 untimed in both)
    ok    build/flow/views/slack_func_fast_handoff.txt: hold slack of 405 ports within 0.0003 ps of the block's constraints, largest at ctl_irq (15 untimed in both)
    ok    build/flow/views/slack_shift_slow_handoff.txt: setup slack of 93 ports within 0.0020 ps of the block's constraints, largest at ctl_rdata[0] (327 untimed in both)
    ok    build/flow/views/slack_shift_fast_handoff.txt: hold slack of 91 ports within 0.0003 ps of the block's constraints, largest at ctl_araddr[0] (329 untimed in both)

* make views-slack had no rule for the ECO's views, so make eco1-views-slack
  was added to eco/eco1.mk after run 16 (the same recipe on the ECO's
  database, parasitics and constraints). It ran on run 16's ECO database and
  passed in 4 min 54 s::

    ok    build/eco1/work/slack_func_slow_handoff.txt: setup slack of 407 ports within 0.0002 ps of the block's constraints, largest at ch_tdata[55] (13 untimed in both)
    ok    build/eco1/work/slack_func_fast_handoff.txt: hold slack of 405 ports within 0.0003 ps of the block's constraints, largest at scan_out[0] (15 untimed in both)
    ok    build/eco1/work/slack_shift_slow_handoff.txt: setup slack of 93 ports within 0.0010 ps of the block's constraints, largest at ctl_arready (327 untimed in both)
    ok    build/eco1/work/slack_shift_fast_handoff.txt: hold slack of 91 ports within 0.0004 ps of the block's constraints, largest at ch_tuser[15] (329 untimed in both)

  Its comparison script is release 1.0's, which make views-slack-bad shows
  failing on a wrong input delay. That bad input was not run on the ECO's
  files. The rule repeats release 1.0's recipe with the ECO's folders,
  because flow/backend.mk stays as released.
* make eco1-bad ran on run 16's ECO database after the release sign-off. The
  wiring step failed, as it must, on the edited DEF whose first M2 point of a
  fixed net was moved by 36 nm::

    wire_in: 107 of 107 nets wired
    wire_in: 1 nets differ from their source, such as _00_

* The cause of the byte differences in the GDS, SPEF and Liberty models, from
  run 13 and from run 14, was not traced.
* Hold at FF and clock slew in the chip's flat timing were not run.
* CI was not run beside run 16. It passed alone on a clean clone of bffa9df
  after the release sign-off, in 13 min 4 s.
