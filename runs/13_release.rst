=============================================
Run 13: make signoff from a clean checkout
=============================================

.. ---------------------------------------------------------------------------
.. 13_release.rst: the release run, one make signoff of 9fc2c8f
.. ---------------------------------------------------------------------------

1. The run
==========

Run 13 is one make signoff in a clean clone of commit 9fc2c8f, started with no
build folder and left to its end, with every stage at eight threads and the
detailed route at 14. The flow is that of run 12 (flow commit 96b3bfb), with
one change: from 8998fa7 the routed ECO stage starts no router when its repair
changed nothing. Run 12 had built the same flow in steps (record of run 12,
section 1), so this run shows that make alone reaches the verdict, and it is
the run that release 1.0 rests on.

The following table gives the stage times, read from the times at which each
stage wrote its database. A CI run of commit fa378b7 ran beside the views and
the sign-off.

==============================================  ===========  ============
Stage                                           Ended        Run time
==============================================  ===========  ============
Synthesis                                       17:53        5 min
Floorplan                                       17:54        45 s
Placement                                       18:12        18 min 30 s
Clock tree, restitch, port registers, repair    18:25        12 min 30 s
Global route and repair                         18:34        9 min 10 s
Detailed route                                  20:35        2 h 1 min
Routed ECO                                      20:40        5 min
Final and GDS                                   20:44        3 min 50 s
Views and their checks                          20:51        7 min
Sign-off and own checks                         21:24        33 min
==============================================  ===========  ============

The whole make took 215 minutes 52 seconds and ended without an error.

2. Against run 12
=================

Synthesis, floorplan and placement gave files identical to run 12's (the same
SHA-256 for 1_synth.v, 2_floorplan.odb and 3_place.odb). The clock tree and
global route stages gave the same figures to the last digit: setup -7.2 ps and
hold +7.3 ps after the tree with 2,556 hold buffers, and setup +12.4 ps and hold
+6.7 ps at global route with 721,924 um of wire. Their database files differ
from run 12's in their bytes, and the cause was not looked into. The detailed
router gave one violation fewer after its first pass, then the same counts as
run 12 after each later pass, and ended clean after seven passes:

=====  ==========  ==========  ===========
Pass   Run 12      Run 13      Run 13 time
=====  ==========  ==========  ===========
0      20,707      20,706      37 min
1      2,473       2,473       45 min
2      1,460       1,460       23 min
3      59          59          11 min
4      1           1           2 min
5      1           1           8 s
6      0           0           56 s
=====  ==========  ==========  ===========

The ECO stage's extraction read the same slack as run 12 and its repair
changed nothing. The log of the driver shows the new path of 8998fa7::

    eco: 0 changed cells on 0 nets; 0 cells within reach, the changed ones included
    eco: 0 nets to route again
    eco_route: 0 more nets lose their wires
    eco_route: every net keeps its wire, so the router is not run
    eco_route: attempt 1 routed; 0 pins had lost access

Of sign-off's 106 figures, 79 equal run 12's exactly. Of the other 27, one is
the RTL simulation's run time, and 26 differ in the fifth significant digit or
beyond (for example 826,706 vias against 826,712, and a wire length 0.12 um
longer). The LEF, the netlist and both SDC files of
the hand-off equal run 12's byte for byte. The GDS, the SPEF and the two
Liberty models differ.

3. Verdict
==========

make signoff ran the sign-off command and the project's own checks side by
side on the final database. Sign-off ended in::

    PASS  clocks       16 of 16 items passed, 1374 s
    PASS  slack        42 of 42 items passed, 705 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stevia_zfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks printed::

    xcheck       PASS  xcheck_unknown_samples 0
    vt_share     PASS  slvt_pct 0.74
    scan_shift   PASS  scan_chains_failed 0
    power_ratio  PASS  idle_power_ratio 0.0430

The following table gives the figures against the exit criteria of the
specification.

===============================  ====================  ===================================
Criterion                        Limit                 Run 13
===============================  ====================  ===================================
Sustained subband interval       9,250 cycles          8,946 cycles, bit-exact on RTL and
                                                       both netlists
Idle-to-load standard-cell       15%                   4.30% (0.963 against 22.396 mW)
power
SLVT share                       32%                   0.74%
Every target at sign-off         SIGNOFF PASS          SIGNOFF PASS, signoff/pending empty
===============================  ====================  ===================================

Setup is met by 7.854 ps at SS and hold by 3.028 ps at FF. Clock slew passes by
0.135 ps at TT (u_stream_in/beat_index[2], 59.865 ps), as in run 12, which is
the thinnest margin of the block.

4. After the make
=================

The following were run on the database of run 13 after make signoff ended,
each in its own output folder.

* make views-slack of commit fa378b7, in a scratch clone holding run 13's
  6_final.odb and views: the hand-off SDC of each mode gives every port the
  same setup slack at SS and hold slack at FF as the block's own constraints,
  within 0.002 ps, and make views-slack-bad fails on a copy of the func file
  with one input delay changed (integration notes, section 8.4). make
  views-check-bad in the same clone exits 0: every check of the views fails
  on its bad input.
* make timing, make check-floorplan and make pictures of commit 9fc2c8f, in
  a scratch clone holding run 13's placed database, for the placement figures
  of the physical datasheet (section 8): setup +21.1 ps and hold +17.9 ps with
  ideal clocks, utilization 54.40% at start, and every floorplan item passed.
* make layout-picture and make marker-picture with PICTURE_RUN="run 13". The
  marker picture shows no marker.
* signoff run signoff/stevia_zfp.toml --release, with its own output folder
  (build/signoff-release), took 27 minutes and ended in::

      SIGNOFF PASS stevia_zfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its report marks the run as a release run, with no check left out.

runs/signoff.csv was not recorded again. It holds run 12's figures, and the
record check of run 13 found all 21 equal within its tolerance. A --record run
cannot be the --release run, and a third whole sign-off did not fit the
session.

5. Routed ECO trial
===================

The routed ECO's router had not yet routed a repair on this design, because
runs 12 and 13 needed none. To try it, the ECO stage was run by hand on a copy
of run 13's 5_route.odb and 5_route.spef, with a copy of flow/eco.tcl whose
hold margin was 10 ps, as in run 11, in place of 2 ps. Nothing else differed
from the flow of 9fc2c8f. The repair and the unrouting printed::

    [INFO RSZ-0046] Found 90 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 82 hold buffers.
    eco: 82 changed cells on 164 nets; 728 cells within reach, the changed ones included
    eco: 1742 nets to route again
    eco_route: 1742 nets without a wire

The router's first pass over those 1,742 nets took 39 minutes at 14 threads
and 30.4 GB, and left 4,955 violations::

    [INFO DRT-0199]   Number of violations = 4955.
    [INFO DRT-0267] cpu time = 07:59:22, elapsed time = 00:39:00, memory = 26518.59 (MB), peak = 30421.16 (MB)

That is as long as the first pass of the whole route (37 minutes), and it
leaves more violations than the whole route's second pass. The router works
through every tile of the die, and the new buffers and the wires taken up
around them spread violations into the routed neighbourhood. A repair of a few
dozen cells therefore costs about as much as a new detailed route on this
design, and the aim of an ECO that reroutes only its own nets in minutes is
not met. The second pass took another 39 minutes and left 916 violations,
and the trial was stopped as its third pass began, without a routed
database. It wrote nothing that the flow
uses, and its result is not part of the release.
