====================
STEVIA-ZFP run table
====================

.. ---------------------------------------------------------------------------
.. runs.rst: table of flow and sign-off runs
.. ---------------------------------------------------------------------------

1. Runs
=======

Each row is one run of the flow at eight threads. Slack is setup at the slow
corner and hold at the fast corner, in ps, with 5% derates (10% on the SRAMs)
and the specification's uncertainty. Placement figures use ideal clocks. The
SRAMs have a typical Liberty view only, so every slack through an SRAM pin is an
estimate. Area is in um2, and the notes say whether it is the core, the standard
cells alone (as sign-off counts them) or the cells with the four SRAMs (as the
flow's stage report gives it). The following table lists the runs.

===  =======  =======  ============  =====  ======  =====  ========  ======  =======  ========================
Run  Flow     RTL      Stage         WNS    TNS     Hold   Overflow  DRC     Area     Notes
===  =======  =======  ============  =====  ======  =====  ========  ======  =======  ========================
1    6983950  11af442  synthesis     --     --      --     --        --      --       88,153 cells
2a   e3b5b3a  11af442  placement     -44.9  -1,649  +18.8  0         --      32,092   core
2b   f4ab821  02f05f4  placement     +45.3  0       +18.9  0         --      28,917   core
3    5fe1afc  02f05f4  clock tree    +10.1  0       +5.7   --        --      16,493   cells and SRAMs
3    5fe1afc  02f05f4  global route  +2.4   0       -5.0   0         --      16,544   cells and SRAMs
3    5fe1afc  02f05f4  detail route  --     --      --     --        24,649  --       stopped
4    51a11df  cac014e  clock tree    +13.0  0       +5.8   --        --      --       2,010 hold bufs
4    51a11df  cac014e  global route  +2.7   0       -8.0   0         --      16,153   cells and SRAMs
4    5128134  cac014e  detail route  --     --      --     --        3,330   --       two passes
4    5128134  cac014e  sign-off      -13.1  -20.9   -10.1  --        3,330   16,153   cells and SRAMs
5    2908b7e  cac014e  placement     +46.0  0       --     --        --      --       73,942 cells
5    2908b7e  cac014e  clock tree    +17.1  0       +7.6   --        --      --       1,994 hold bufs
5    2908b7e  cac014e  global route  -19.1  -19.1   +7.3   0         --      --       not routed
6    33897fc  cac014e  placement     +44.6  0       --     --        --      --       73,938 cells
6    33897fc  cac014e  clock tree    +9.2   0       +7.4   --        --      --       2,013 hold bufs
6    33897fc  cac014e  global route  -15.6  -15.6   +4.5   0         --      --       75,245 cells
6    33897fc  cac014e  detail route  --     --      --     --        3,505   --       two passes
6    33897fc  cac014e  sign-off      -21.9  -21.9   -6.8   --        2,938   10,424   standard cells
7    7108ddf  cac014e  clock tree    +2.3   0       +8.5   --        --      --       2,557 hold bufs
7    7108ddf  cac014e  global route  -8.2   -71.3   +6.2   0         --      --       not routed
8    bfddb82  8f97cd4  placement     +16.9  0       --     --        --      --       74,526 cells
8    bfddb82  8f97cd4  clock tree    -63.3  -592.7  +6.0   --        --      --       3,574 hold bufs
8    bfddb82  8f97cd4  global route  -12.7  -13.3   -7.2   0         --      --       743,877 um wire
8    bfddb82  8f97cd4  detail route  --     --      --     --        22,329  --       first pass
8    bfddb82  8f97cd4  detail route  --     --      --     --        2,637   --       second pass
9    c945f95  8f97cd4  placement     +21.1  0       --     --        --      --       75,039 cells
9    c945f95  8f97cd4  clock tree    -10.2  -10.2   +4.9   --        --      --       2,530 hold bufs
9    c945f95  8f97cd4  global route  +7.3   0       +8.1   0         --      --       721,653 um wire
9    e458afb  8f97cd4  global route  +7.8   0       +6.6   0         --      --       SDC read again
9    e458afb  8f97cd4  detail route  --     --      --     --        20,230  --       one pass only
9    e458afb  8f97cd4  sign-off      +24.3  0       -3.7   --        20,230  --       slack, clocks, slew
9    1049582  8f97cd4  detail route  --     --      --     --        0       --       seven passes, 137 min
9    1049582  8f97cd4  final         +18.1  0       -2.3   --        0       --       flow extraction
9    1049582  8f97cd4  sign-off      +18.1  0       -0.9   --        0       10,597   standard cells
9    dddce96  8f97cd4  routed ECO    --     --      --     --        --      --       stopped, DRT-1231
10   bc42b55  8f97cd4  clock tree    +8.6   0       +4.9   --        --      --       2,518 hold bufs
10   bc42b55  8f97cd4  global route  -1.7   -1.7    +8.2   0         --      --       721,908 um wire
9g   fe006c2  8f97cd4  routed ECO    --     --      --     --        --      --       stopped for memory
11   9d06c46  8f97cd4  placement     +21.1  0       --     --        --      --       75,039 cells
11   9d06c46  8f97cd4  clock tree    +8.6   0       +4.9   --        --      --       2,518 hold bufs
11   9d06c46  8f97cd4  global route  -1.1   -1.1    +6.0   0         --      --       721,579 um wire
11   9d06c46  8f97cd4  detail route  --     --      --     --        0       --       seven passes, 126 min
11   a1aaca1  8f97cd4  final         -9.9   --      +3.8   --        0       --       without the ECO
11   a1aaca1  8f97cd4  sign-off      -9.9   -15.6   +3.8   --        0       --       slack, clocks, slew only
11   a1aaca1  8f97cd4  routed ECO    --     --      --     --        1,252   --       2 DRT-1231, not ended
12   3e4722f  8f97cd4  placement     +21.1  0       --     --        --      --       ideal clocks
12t  3e4722f  8f97cd4  clock tree    +8.6   0       +4.9   --        --      --       tree read only
12   96b3bfb  8f97cd4  clock tree    -7.2   -7.2    +7.3   --        --      --       2,556 hold bufs
12   96b3bfb  8f97cd4  global route  +12.4  0       +6.7   0         --      --       721,924 um wire
12   96b3bfb  8f97cd4  detail route  --     --      --     --        0       --       seven passes, 138 min
12   96b3bfb  8f97cd4  routed ECO    +7.9   0       +3.0   --        --      --       nothing to repair
12   96b3bfb  8f97cd4  final         +7.9   0       +3.0   --        0       --       without the ECO
12   d8e0621  8f97cd4  sign-off      +7.9   0       +3.0   --        0       10,655   standard cells, SIGNOFF PASS
13   9fc2c8f  8f97cd4  placement     +21.1  0       --     --        --      --       ideal clocks
13   9fc2c8f  8f97cd4  clock tree    -7.2   -7.2    +7.3   --        --      --       2,556 hold bufs
13   9fc2c8f  8f97cd4  global route  +12.4  0       +6.7   0         --      --       721,924 um wire
13   9fc2c8f  8f97cd4  detail route  --     --      --     --        0       --       seven passes, 119 min
13   9fc2c8f  8f97cd4  routed ECO    +7.9   0       +3.0   --        --      --       nothing to repair
13   9fc2c8f  8f97cd4  final         +7.9   0       +3.0   --        0       --       flow extraction
13   9fc2c8f  8f97cd4  sign-off      +7.9   0       +3.0   --        0       10,655   standard cells, SIGNOFF PASS
14a  2e48087  8f97cd4  routed ECO    +7.8   0       +9.0   --        0       --       ECO 1 on run 13, 50 buffers, 102 nets
14a  2e48087  8f97cd4  sign-off      +7.8   0       +9.0   --        2       10,659   standard cells, 5 corner-spacing misses
14t  717ba00  8f97cd4  routed ECO    --     --      --     --        --      --       stopped, new wires too close after 3 tries
14   960f8ec  8f97cd4  routed ECO    +7.8   0       +9.0   --        0       --       ECO 1 on run 13, 50 buffers, 107 nets, 24 min
14   960f8ec  8f97cd4  sign-off      +7.8   0       +9.0   --        0       10,659   standard cells, SIGNOFF PASS with --record
15   04d9ac9  8f97cd4  detail route  --     --      --     --        --      --       stopped by the kernel, memory, 106 min
16   bffa9df  8f97cd4  placement     +21.1  0       --     --        --      --       ideal clocks
16   bffa9df  8f97cd4  clock tree    -7.2   -7.2    +7.3   --        --      --       2,556 hold bufs
16   bffa9df  8f97cd4  global route  +12.4  0       +6.7   0         --      --       721,924 um wire
16   bffa9df  8f97cd4  detail route  --     --      --     --        0       --       seven passes, 47 min
16   bffa9df  8f97cd4  routed ECO    +7.9   0       +3.0   --        --      --       nothing to repair
16   bffa9df  8f97cd4  final         +7.9   0       +3.0   --        0       --       flow extraction
16   bffa9df  8f97cd4  sign-off      +7.9   0       +3.0   --        0       10,655   standard cells, SIGNOFF PASS
16   bffa9df  8f97cd4  routed ECO    +7.8   0       +9.0   --        0       --       ECO 1, 50 buffers, 107 nets, 12 min
16   bffa9df  8f97cd4  sign-off      +7.8   0       +9.0   --        0       10,659   standard cells, SIGNOFF PASS
17   70557b6  8f97cd4  placement     --     --      --     --        --      --       global placement equal to 16
17   70557b6  8f97cd4  clock tree    +14.2  0       +7.3   --        --      --       960 hold bufs, mean 375.8 ps
17   70557b6  8f97cd4  global route  +11.5  0       +7.9   0         --      --       701,925 um wire
17   70557b6  8f97cd4  detail route  --     --      --     --        0       --       42 min
17   70557b6  8f97cd4  final         +31.6  0       +4.6   --        0       --       routed repair, 2 ps hold margin
17   70557b6  8f97cd4  sign-off      +31.6  0       +4.6   --        0       10,409   standard cells, goals and record fail
17b  d2fcf12  8f97cd4  routed ECO    --     --      --     --        798     --       9 ps hold margin, stopped
18a  c3b5543  8f97cd4  clock tree    +5.4   0       +7.1   --        --      --       963 hold bufs, 3 sinks moved
18a  c3b5543  8f97cd4  global route  -32.1  -55.6   -1.3   0         --      --       14 ps hold margin, stopped
18g  c3b5543  8f97cd4  global route  +7.3   0       -0.7   0         --      --       uncommitted trial, 10+14 ps
18   d539615  8f97cd4  placement     --     --      --     --        --      --       placement equal to 16
18   d539615  8f97cd4  clock tree    +5.4   0       +7.1   --        --      --       963 hold bufs, 3 sinks moved
18   d539615  8f97cd4  global route  +7.3   0       +4.5   0         --      --       53 hold bufs
18   d539615  8f97cd4  detail route  --     --      --     --        0       --       41 min
18   d539615  8f97cd4  routed ECO    +16.0  0       +3.6   --        0       --       before; 9 bufs, 81 min
18   d539615  8f97cd4  final         +15.9  0       +6.2   --        0       --       flow extraction
18   d539615  8f97cd4  sign-off      +15.9  0       +6.2   --        0       10,407   standard cells, two goals open
20   1833cda  1833cda  placement     --     --      --     --        --      --       new RTL, 54% placed
20   1833cda  1833cda  clock tree    -64.8  --      +8.1   --        --      --       2 sinks moved to leaves
20   1833cda  1833cda  global route  -20.1  -25.8   -2.2   0         --      --       708,288 um wire
20   1833cda  1833cda  detail route  --     --      --     --        0       --       98 min
20   1833cda  1833cda  routed ECO    +8.5   0       -6.2   --        1,277   --       before; 48 bufs, stopped
21   2fc5774  1833cda  routed ECO    +8.5   0       -6.2   --        0       --       before; 48 bufs, 69 min route
21   2fc5774  1833cda  fence         --     --      --     --        0       --       1 clock net, 61 min route
21   2fc5774  1833cda  final         +9.5   0       +0.7   --        0       --       flow extraction
21   2fc5774  1833cda  sign-off      +10.0  0       +0.7   --        0       10,413   standard cells, four goals open
22   b875831  1833cda  tune          +18.9  0       +8.0   --        --      --       29 cells change flavour
22   b875831  1833cda  final         +18.9  0       +8.0   --        0       --       flow extraction
22   b875831  1833cda  sign-off      +18.9  0       +7.9   --        0       10,413   standard cells, two goals open
23   fb3d39b  1833cda  scan          +9.4   0       +0.8   --        0       --       1,207 SI moved, 142 min route
23   fb3d39b  1833cda  tune          +20.4  0       +8.1   --        --      --       30 cells change flavour
23   fb3d39b  1833cda  final         +18.4  0       +8.1   --        0       --       flow extraction
23   fb3d39b  1833cda  sign-off      +18.4  0       +8.1   --        0       10,415   standard cells, two goals open
===  =======  =======  ============  =====  ======  =====  ========  ======  =======  ========================

Run 4 stitches the chains again by clock leaf after the tree and leaves more
of M2 to pin access. Its detailed route is the first to finish, capped at two
passes, and its sign-off row gives the whole sign-off run on the filled database
with the command's own extraction. Run 5 adds synthesis without FSM extraction
and the port-register stage, and reached global route only.

Run 6 is the first whole make signoff from a clean checkout. It adds the
20 ps clock port skew to the constraints of the paths between the two clocks,
and its sign-off row counts the router's violations as sign-off reads them from
the database. Run 7 continues the placement of run 6 with the SRAM clock gates
beside their pins and the constant-net sizing, at four threads, and reached
global route only. The routed ECO stage was tried on the routed database of run
6 and is described in the record of run 6.

Run 8 is a make signoff from a clean checkout with padded, routability-driven
placement, smaller leaf clusters and an uncapped detailed route at 14 threads.
Run 9 adds the barred cells of run 8's record, ran from a clean checkout to
global route at six threads, and repeated global route with the constraints read
again over the routed parasitics (flow commit e458afb). Its global-route
database was then routed for one pass only, with the cap given on the command
line as an experiment, and sign-off ran its slack, clocks and electrical checks
alone on the result. Run 8's detailed route was stopped during its fourth pass
and wrote no database. Both runs are described in the record of run 8.

The same global-route database of run 9 was later routed by the route stage
without a cap, at 14 threads, and ended with no violation after seven passes.
The final stage and the whole sign-off ran on it, and the routed ECO stage
stopped in its router pass. Run 10 tried splits of the wide clock leaf nets on
run 9's clock tree. The first three were scripts outside the flow and were not
adopted. The fourth became a step of the port-register stage (flow commit
bc42b55), and run 10 took it through the tree's repair and global route. Both
runs are described in the record of run 9.

Run 9g tried the reworked ECO stage (repair to global route, then the router
under its driver) on run 9's routed database at seven threads, and was stopped
after 48 minutes of routing, without a result, when run 11's detailed route
needed the memory. Run 11 is make signoff ECO=1 from a clean checkout of
9d06c46 up to detailed route; make views of a1aaca1 then took over from the
ECO stage, with no earlier stage built again, and had not ended. Its final row
and partial sign-off row are of the routed database without the ECO, run by
script in a scratch folder (final stage of a1aaca1, then sign-off's slack,
electrical and clocks checks alone). Both are described in the record of run 11.

Run 13 is one make signoff from a clean checkout of 9fc2c8f, with nothing
built by hand, and is the run that release 1.0 rests on. Its figures equal
those of run 12 to the last digit shown, and its detailed route differs from
run 12's by one violation after the first pass.

Runs 14a, 14t and 14 ran ECO 1 (make eco1, make eco1-views and make
signoff-eco1) on run 13's final database. Their routed ECO rows give the slack
of the ECO's final stage on the flow's extraction, and the DRC column of 14a's
sign-off row the deck's markers outside the stock classes. Run 15 was a make
signoff of release 1.0 from a clean checkout and was stopped in detailed
route. All four are described in the record of run 14.

Run 16 is one make signoff from a clean checkout of bffa9df, on another
machine of the same kind: release 1.0 rebuilt and signed off, then ECO 1 on
its database and the ECO's sign-off, with nothing built by hand. It is the run
that release 1.1 rests on. Its release 1.0 rows equal run 13's and its ECO rows
run 14's to the digits shown; its first routed ECO row is release 1.0's stage
and its second is ECO 1.

Run 20 is the first make signoff of release 1.3's RTL (commit 1833cda), whose
synthesized netlist differs from release 1.2's, so its placement does too. It
was stopped in the third router session of its routed repair when the session
that ran it had to end; its DRC figure is the router's count at that stop.

Run 21 continues run 20 in a clean clone of commit 2fc5774 with a copy of run
20's build folder, whose stages up to the routed database make found unchanged
by their content stamps. It ran the routed repair, the fence stage that routes
a clock net again inside the abstract's extent, the final stage, the views and
the sign-off.

Run 22 continues run 21 in the same way in a clean clone of commit b875831
with a copy of run 21's build folder, and ran the tune stage, the final stage,
the views and the sign-off. It is the run that release 1.3 rests on.

Run 23 continues run 22 in a clean clone of commit fb3d39b with a copy of run
22's build folder, and ran the scan stage, which orders the scan chains again
on the fenced database and routes the moved nets, then the tune stage, the
final stage, the views and the sign-off. It is the run that release 1.4 rests
on.

Run 2b is the placement on the frozen RTL (commit cac014e and earlier) and on the
outline that the floorplan fixes at RTL freeze: core 194.022 x 149.04 um, die
198.342 x 153.36 um. Run 3 continues
it through the back-end stages. Its global-route figures are after repair with
estimated parasitics. Its detailed route was stopped in the second pass, and the
DRC column gives the router's count after the first.

2. Records
==========

The runs that decided something have a record of their own:

* 01_first_synthesis.rst: cells by unit against the plan's estimate, and the
  corrected planned size.
* 02_trial_placement.rst: the lane paths that missed 1,017 ps and the placement
  after the fix.
* 03_backend_first_pass.rst: clock tree, global route and the detailed route
  that did not converge in time.
* 04_restitch_and_route.rst: chains by clock leaf, the port-register stage, the
  first routed database and its sign-off run.
* 06_clean_signoff.rst: the first make signoff from a clean checkout, its
  sign-off run, the SRAM clock gates and the first routed ECO.
* 08_routability.rst: the router's markers by unit and cell, padding, the
  barred cells, and the routed ECO's lost patches.
* 09_route_to_end.rst: the first route to its end, its sign-off, the routed
  ECO's stop on a pin without access, and the clock split trials.
* 11_clean_signoff_eco.rst: make signoff from a clean checkout with the clock
  split, the routed ECO in three steps and its router driver, and a partial
  sign-off of the routed database without the ECO.
* 12_leaf_buffers.rst: why the tree builder's last-level buffers missed the
  clock slew limit, the leaf-buffer move, long-wire buffering at global route,
  and the run from the tree on with the small ECO (row 12t is the tree of
  3e4722f, read and not routed).
* 13_release.rst: the release run, one make signoff from a clean checkout to
  SIGNOFF PASS, the hand-off constraints timed against the block's own, and
  the release sign-off.
* 14_eco1.rst: ECO 1 on release 1.0 for clock slew and hold margin, the route
  of only the changed nets among fixed wiring, and the first sign-off of the
  ECO.
* 16_release_1_1.rst: the release 1.1 run, one make signoff from a clean
  checkout through release 1.0 and ECO 1 to SIGNOFF PASS on both, the release
  sign-off, the ECO's changes to the timing models and further DRC samples.
* 17_release_1_2.rst: the causes of release 1.1's clock power, insertion and
  hold buffers, the trial trees and scan stitching rules of release 1.2, and its
  first routed layout and sign-off.
* 18_release_1_2.rst: the causes of run 17's skew, hold and abstract misses,
  their fixes, the hold margin trials at global route (rows 18a and 18g) and
  the release run of release 1.2.
* 20_release_1_3.rst: STATUS at the entry of a core reset, reset edges at the
  ports, the output FIFO's eighth beat and the IR-drop share, with the tests
  that fail on release 1.2's RTL, the IR drop at four alignments, and the first
  layout run of release 1.3, stopped in its routed repair.
* 21_release_1_3.rst: the routed repair of run 20's database in one router
  session, the clock net outside the abstract and the fence stage, the hold
  that its route moved, and the sign-off of release 1.3.
* 22_tune.rst: the tune stage, which mends clock skew and hold of release 1.3
  by threshold flavour on the routed database, and the new sign-off.
* 23_scan_order.rst: the scan stage, which orders each chain again on the
  routed database for release 1.4's scan wire, its router sessions and the new
  sign-off.
