==========================
STEVIA-ZFP release notes
==========================

.. ---------------------------------------------------------------------------
.. release.rst: releases of stevia_zfp
.. ---------------------------------------------------------------------------

1. Release 1.4
==============

Release 1.4 is release 1.3 with its scan chains ordered again on the routed
database. The RTL, outline, pins, abstract, clock tree and the wires of every
net but 1,665 are release 1.3's. The scan stage (flow/scan_order.py and
flow/scan_route.tcl, back-end datasheet) keeps each chain's ports, clock,
length, ends and parity, moves 1,207 scan inputs, gives 22 new links 24 RVT
delay cells for hold, and routes the moved nets inside the abstract's extent.
The scan wire falls from 30.24 to 29.88 mm, under release 1.2's target of
30 mm.

Release 1.4 rests on run 23, make lp-final, make lp-lef-check and make
signoff-lp of commit fb3d39b in a clean clone with a copy of run 22's build
folder. make found every stage up to run 21's fence stage unchanged by its
content stamp and built the scan stage, the tune stage, the final stage, the
views and the sign-off. The release commit differs from fb3d39b in documents,
runs/, signoff/pending, a comment of signoff/stevia_zfp_lp.toml, the name of
the make target (signoff-1.4), the reading aid make power-estimate and the
naming rule of scripts/hold_buffers.py, which now also counts the scan stage's
scan_hold<N> cells; none of these is an input of a stage, so make signoff from
the release commit runs the same flow. **Release 1.4 is not signed off.** Its
sign-off passed every check of the specification's limits, and its goals
check is open on two of release 1.2's targets, which stand in
signoff/pending. The following table gives the verdicts of run 23.

==============================================  ==============================  ===========
Run                                             Verdict                         Run time
==============================================  ==============================  ===========
make lp-final, scan stage to the final stage    ends clean                      158 min
make lp-lef-check, views                        abstract equal to 1.1's         10 min
make signoff-lp, sign-off of stevia_zfp_lp      SIGNOFF OPEN, 28 passed         28 min
make signoff-lp, own checks                     4 of 4 pass                     47 min
make signoff-lp, layout targets                 pass (29.88 mm, 1,006 hold      --
                                                cells by fb3d39b's rule)
scripts/layout_targets.py of the release        pass (29.88 mm, 1,030 hold      --
commit, run again on run 23's database          cells)
==============================================  ==============================  ===========

Record passed (22 of 22 figures within 2% of release 1.2's rows in
runs/signoff.csv), so no --record run was made.

1.1 Targets
-----------

Release 1.4 keeps release 1.2's targets beside every limit of the
specification, as the following table gives with the figures of run 23. Power
figures are at TT on the workload and rest on the typical-only SRAM model, so
they are estimates.

=================================  =====================  ====================  ==============
Target                             Release 1.2 to 1.4     Run 23                Run 22
=================================  =====================  ====================  ==============
Standard-cell power                at most 24.2 mW        25.168 mW (missed)    25.171 mW
Clock network power                at most 4.4 mW         4.212 mW              4.211 mW
clk_core mean arrival at SS        at most 0.300 ns       0.3379 ns (missed)    0.3404 ns
Clock skew                         at most 0.100 ns       0.0942 ns             0.0945 ns
Hold buffers, by name              at most 1,348          1,030                 1,006
Scan chain wire                    at most 30 mm          29.88 mm              30.24 mm
Setup at SS, every mode            at least +5 ps         +18.4 ps              +18.9 ps
Hold at FF, every mode             at least +6 ps         +8.07 ps              +7.86 ps
Clock slew at TT                   at most 57 ps          46.49 ps              46.48 ps
Static IR drop, each rail          at most 1.5%           1.025%                1.025%
Abstract                           release 1.1's bytes    equal                 equal
=================================  =====================  ====================  ==============

1.2 Changes for the chip team
-----------------------------

The integration notes (section 1.1) give what differs from release 1.3 for the
chip team: the order of the flops in each chain, 24 delay cells, and new
netlist, GDS, SPEF, timing models and constraints with the same abstract.

1.3 Hand-off files
------------------

make signoff writes the hand-off files of release 1.4 into build/lp/handoff.
The following table is written by scripts/release_manifest.py from the views
of run 23.

.. include:: release_files_1_4.rst

1.4 Open items
--------------

The items open at release 1.2 (section 3.5) stand. Also open:

* Standard-cell power and mean arrival miss release 1.2's targets after three
  attempts on release 1.2. Threshold flavours alone cannot close the power
  target: with every LVT and SLVT cell in RVT, run 22's database reads 0.70 mW
  less on make power-estimate, 24.31 mW.
* make signoff of release 1.4 has not run from an empty build folder.
* DRC was read on 159 of the 320 windows of run 23's GDS, in sign-off's own
  sample and two more (seeds 149 and 250), with no marker outside the stock
  classes; the other 161 windows were not checked (README, open items).

2. Release 1.3
==============

Release 1.3 repairs two faults at the ports of release 1.2. CORE_RESET is a
clk_core register, so STATUS reads exactly 0x8 whenever it is set, and the
asynchronous edge of neither reset reaches a port register or a register of
the other clock. The output FIFO gives eight beats back to back after a stall.
The block's share of static IR drop, 1.5% per rail, is analysed at the worst
height that the integration notes allow (section 7.1 there). The layout is new,
made with release 1.2's flow and settings in the same outline, with the same
pins and an abstract equal to release 1.1's byte for byte.

Release 1.3 rests on run 22, make signoff of commit b875831 in a clean clone
with a copy of run 21's build folder. make found every stage up to run 21's
fence stage unchanged by its content stamp and built the tune stage, the final
stage, the views and the sign-off. Run 21 had built the routed repair and the
fence stage on run 20's routed database. The release commit differs from
b875831 in documents, runs/, signoff/pending, a reading aid and the banner and
one unused line of flow/tune.tcl. The tune stage, run again with that file on
run 21's database, wrote a database identical byte for byte to run 22's, so
make signoff from the release commit runs the same flow. **Release 1.3 is not signed off.** Its sign-off
passed every check of the specification's limits and failed goals on two of
release 1.2's targets, which stand in signoff/pending with the scan wire of the
layout targets. The following table gives the verdicts of run 22.

==============================================  ==============================  ===========
Run                                             Verdict                         Run time
==============================================  ==============================  ===========
make signoff, tune stage to the views           ends clean                      23 min
make signoff, lp-lef-check                      abstract equal to 1.1's         0 s
make signoff, sign-off of stevia_zfp_lp         SIGNOFF FAIL, 28 passed         29 min
make signoff, own checks                        4 of 4 pass                     47 min
make signoff, layout targets                    hold cells pass, scan wire      --
                                                fails (30.24 mm)
==============================================  ==============================  ===========

The sign-off failed goals on standard-cell power and mean arrival. Record
passed (22 of 22 figures within 2% of release 1.2's rows in runs/signoff.csv),
so no --record run was made.

2.1 Targets
-----------

Release 1.3 keeps release 1.2's targets beside every limit of the
specification, as the following table gives with the figures of run 22. Power
figures are at TT on the workload and rest on the typical-only SRAM model, so
they are estimates.

=================================  =====================  ====================  ==============
Target                             Release 1.2 and 1.3    Run 22                Run 18
=================================  =====================  ====================  ==============
Standard-cell power                at most 24.2 mW        25.171 mW (missed)    25.175 mW
Clock network power                at most 4.4 mW         4.211 mW              4.267 mW
clk_core mean arrival at SS        at most 0.300 ns       0.3404 ns (missed)    0.3597 ns
Clock skew                         at most 0.100 ns       0.0945 ns             0.0790 ns
Hold buffers, by name              at most 1,348          1,006                 1,025
Scan chain wire                    at most 30 mm          30.24 mm (missed)     29.73 mm
Setup at SS, every mode            at least +5 ps         +18.9 ps              +15.9 ps
Hold at FF, every mode             at least +6 ps         +7.86 ps              +6.17 ps
Clock slew at TT                   at most 57 ps          46.48 ps              55.62 ps
Static IR drop, each rail          at most 1.5%           1.025%                0.85% (3% bar)
Abstract                           release 1.1's bytes    equal                 equal
=================================  =====================  ====================  ==============

Run 21 read clock skew 0.1135 ns and hold at FF +0.72 ps on the same wires. The
tune stage changed the threshold flavour of 5 clock cells and 24 registers and
data path cells, with no wire changed (record of run 22).

2.2 Changes for the chip team
-----------------------------

The integration notes (section 1.2) give what differs from release 1.2 for the
chip team. The abstract is release 1.1's byte for byte. The netlist, GDS, SPEF,
timing models and constraints are new.

2.3 Hand-off files
------------------

make signoff writes the hand-off files of release 1.3 into build/lp/handoff.
The following table is written by scripts/release_manifest.py from the views
of run 22.

.. include:: release_files_1_3.rst

2.4 Open items
--------------

The items open at release 1.2 (section 3.5) stand. Also open:

* Standard-cell power and mean arrival miss release 1.2's targets after three
  attempts on release 1.2. The scan wire misses its target on the new
  layout. make scan-order finds an order of 29.88 mm on the same placement,
  which release 1.4 applies (section 1).
* make signoff of release 1.3 has not run from an empty build folder.
* DRC was read on three samples, 160 of the 320 windows (README, open items).

3. Release 1.2
==============

Release 1.2 is a new layout of the frozen RTL of release 1.1 in the same
outline, with the same pins, pin order and abstract. Its clock trees are built
for power with ICGx4 gates, a BUFx16f at the clk_core port, delay cells in the
balancing chains, smaller clock buffers and no dummy loads, its scan chains
keep each clock leaf together on a shorter path, and hold is repaired with
delay cells (physical implementation, sections 6.5 and 7).

Release 1.2 rests on run 18, one make signoff from a clean checkout of commit
d539615 with no build folder, which built the layout, its views and abstract
and signed it off in 177 min 16 s. The release commit differs from d539615 in
documents, runs/ and signoff/, so make signoff from a clean checkout of it runs
the same flow. **Release 1.2 is not signed off**: its sign-off misses two of
the release's own targets, standard-cell power and mean clock arrival, each
after three attempts (records of runs 17 and 18), and they stand in
signoff/pending. Every limit of the specification is met. The following table
gives the verdicts of run 18.

==============================================  ==============================  ===========
Run                                             Verdict                         Run time
==============================================  ==============================  ===========
make signoff, build to the views                ends clean                      163 min
make signoff, lp-lef-check                      abstract equal to 1.1's         0 s
make signoff, sign-off of stevia_zfp_lp         SIGNOFF FAIL, 27 passed         14 min
make signoff, own checks and layout targets     6 of 6 pass                     14 min
==============================================  ==============================  ===========

The sign-off failed goals on cell power and mean arrival, and on the pending
rows of clock skew and hold, under which nothing failed any more and which were
then removed. Record was open, since no run had written rows for
stevia_zfp_lp. Section 2.3 gives the runs on the same database after make had
ended.

3.1 Targets
-----------

Release 1.2 has targets of its own beside every limit of the specification, as
the following table gives with the figures of run 18. Power figures are at TT
on the workload and rest on the typical-only SRAM model, so they are estimates.

=================================  =====================  ====================  ==============
Target                             Release 1.2            Run 18                Release 1.1
=================================  =====================  ====================  ==============
Standard-cell power                at most 24.2 mW        25.175 mW (missed)    26.93 mW
Clock network power                at most 4.4 mW         4.267 mW              5.814 mW
clk_core mean arrival at SS        at most 0.300 ns       0.3597 ns (missed)    0.401 ns
Clock skew                         at most 0.100 ns       0.0790 ns             0.142 ns
Hold buffers, by name              at most 1,348          1,025                 2,697
Scan chain wire                    at most 30 mm          29.73 mm              46.48 mm
Setup at SS, every mode            at least +5 ps         +15.9 ps              +7.8 ps
Hold at FF, every mode             at least +6 ps         +6.17 ps              +9.04 ps
Clock slew at TT                   at most 57 ps          55.62 ps              53.71 ps
Abstract                           release 1.1's bytes    equal                 --
=================================  =====================  ====================  ==============

3.2 Changes for the chip team
-----------------------------

The integration notes (section 1.3) give what differs from release 1.1 for the
chip team. The abstract is release 1.1's byte for byte, because the final
stage draws its obstructions to release 1.1's extent, which covers every shape
of the new layout. The netlist, GDS, SPEF, timing models and constraints are
new. The clock insertion is shorter and narrower (clk_core mean at SS 359.7
against 400.9 ps), and every port's arcs move with it.

3.3 Runs after make signoff
---------------------------

The following runs were made on run 18's database after make had ended, each
with its own output folder. The record run wrote release 1.2's rows into
runs/signoff.csv, which the release run then compared.

==================================================  ==========================================  ===========
Run                                                 Verdict                                     Run time
==================================================  ==========================================  ===========
signoff run signoff/stevia_zfp_lp.toml --record     SIGNOFF OPEN, 27 passed, 20 figures         18 min
                                                    written, goals open on the two targets
signoff run signoff/stevia_zfp_lp.toml --release    SIGNOFF FAIL, 28 passed, record 22 of 22,   15 min
                                                    goals failed on the two targets
make lp-views-slack                                 hand-off constraints agree with the         --
                                                    block's own within 0.001 ps at every port
==================================================  ==========================================  ===========

The release run admits nothing open, so it fails on the two targets that
signoff/pending lists. Every other check of it passed.

3.4 Hand-off files
------------------

make signoff writes the hand-off files of release 1.2 into build/lp/handoff.
The following table is written by scripts/release_manifest.py from the views
of run 18.

.. include:: release_files_1_2.rst

3.5 Open items
--------------

The items open at release 1.1 (section 4.5) stand, except that release 1.2
keeps its clock nets' routing rule end to end (415 nets with the tree's rule,
all routed under it). Also open:

* Standard-cell power (25.175 against 24.2 mW) and the mean clock arrival of
  clk_core at SS (0.3597 against 0.300 ns) miss the release's targets after
  three attempts each (records of runs 17 and 18), so --release fails.
* Release 1.1 rebuilt from this release's flow files: see the README's open
  items for the run and its verdicts.
* DRC samples of run 18's GDS: see the README's open items for their coverage.

4. Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1, a routed timing ECO on release 1.0's
final database. ECO 1 moves the clock pins of two registers to a nearer leaf
of their gated tree, which takes clock slew at TT from 59.9 ps to 53.7 ps, and
adds 50 hold buffers, which take hold at FF from +3.0 ps to +9.0 ps, so that
the block keeps the 4 to 6 ps of hold that the chip's flat timing can take
away. Pins, outline and abstract are release 1.0's.

Release 1.1 rests on run 16, one make signoff from a clean checkout of commit
bffa9df with no build folder. It rebuilt release 1.0 from the RTL, signed it
off, ran ECO 1 on its final database and signed the ECO off, in 128 min 22 s.
The release commit differs from bffa9df in documents, runs/, and two
additions that make signoff does not use: scripts/lib_diff.py, a reading aid,
and the make eco1-views-slack rule in eco/eco1.mk. make signoff from a clean
checkout of the release commit therefore runs the same flow and checks as run
16. ECO 1 was first run and signed off as run 14, on the
database of run 13 from which release 1.0 was handed off; run 16 repeats its
figures to the digits given (record of run 16, sections 3 to 5).

**stevia_zfp and stevia_zfp_eco1 are signed off.** The following table gives
the verdicts of run 16.

==============================================  ========================  ===========
Run                                             Verdict                   Run time
==============================================  ========================  ===========
make signoff, release 1.0 to its views          ends clean                80 min
make signoff, sign-off of release 1.0           SIGNOFF PASS, 29 passed   11 min
make signoff, own checks on release 1.0         4 of 4 pass               15 min
make signoff, ECO 1, 1.0's database to final    ends clean                12 min 28 s
make signoff, ECO 1 GDS and views               abstract equal to 1.0's   4 min 41 s
make signoff, sign-off of stevia_zfp_eco1       SIGNOFF PASS, 30 passed   13 min
make signoff, own checks on ECO 1               4 of 4 pass               26 min
signoff run ... stevia_zfp_eco1.toml --release  SIGNOFF PASS, 30 passed   23 min
==============================================  ========================  ===========

Both sign-offs passed record (21 of 21 figures within 2% of runs/signoff.csv).
The release run passed on the ECO's database after make had ended, with
nothing left out.
The own checks are the scan shift through every chain, the four-state reset
simulation, the SLVT share and the idle power ratio.

4.1 ECO targets
---------------

ECO 1 has targets of its own beside every limit of the specification, as the
following table gives, with the figures of run 16 (equal to run 14's).

==========================================  ===================  ===============================
ECO target                                  Target               Run 16
==========================================  ===================  ===============================
Clock slew at TT                            at most 57 ps        53.714 ps
Hold at FF, every mode                      at least +6 ps       +9.037 ps
Setup at SS, every mode                     at least +5 ps       +7.848 ps
Nets rerouted                               at most 400          107
Frozen ports, pins, pin order, outline,     unchanged            0 changes, no exception
logic and placement
ECO run time, release 1.0's database to     at most 30 min       12 min 28 s (run 14: 23 min
the ECO's final database                                         36 s, on another machine)
Sign-off of stevia_zfp_eco1                 SIGNOFF PASS         SIGNOFF PASS
Own checks on the ECO's database            pass                 4 of 4 pass
==========================================  ===================  ===============================

4.2 Figures
-----------

The following table gives the main figures of the sign-off of ECO 1 beside
those of release 1.0, both from run 16. Figures that include an SRAM arc or
SRAM power rest on the typical-only SRAM model and are estimates.

====================================  =============================  =============================
Figure                                Release 1.0, run 16            Release 1.1, run 16
====================================  =============================  =============================
Setup at SS, func                     +7.854 ps                      +7.848 ps
Hold at FF                            +3.028 ps                      +9.037 ps
Clock slew at TT                      59.865 ps                      53.714 ps
Port registers from the clock mean    37.9 ps at SS                  37.8 ps at SS
Worst slew at SS                      306.7 ps against 320 ps        306.7 ps against 320 ps
Static IR drop                        0.91% (6.3 mV), estimate       0.91% (6.3 mV), estimate
Power on the workload                 43.26 mW at TT, estimate       43.27 mW at TT, estimate
Routing, DRC, LVS                     0 router violations; DRC       0 router violations; DRC
                                      clean on 64 of 320 windows;    clean on 249 of 320 windows;
                                      LVS clean                      LVS clean
Cells                                 75,035 synthesized, 77,620     75,035 synthesized, 77,670
                                      placed                         placed
====================================  =============================  =============================

4.3 Changes for the chip team
-----------------------------

The integration notes (section 1.4) give what differs from release 1.0 for
the chip team: the same abstract, a netlist with 50 more buffers, five input
ports whose setup arcs rise by about 27 ps at SS, two outputs (wt_tuser[4]
and [5]) whose clock-to-output arcs rise by 26 and 30 ps at SS, and port
delays in the func constraints moved by up to 1.44 ps. The two outputs were
missed in the first notes of release 1.1 (record of run 16, section 6).

4.4 Hand-off files
------------------

make eco1-views writes the hand-off files of the ECO into build/eco1/views. The
following table is written by scripts/release_manifest.py from the views of
run 16. The LEF has release 1.0's checksum, and the LEF, the netlist and the
shift constraints equal run 14's byte for byte.

.. include:: release_files_1_1.rst

4.5 Open items
--------------

The items open at release 1.0 (section 5.5) stand, except that clock slew now
has 6.3 ps in hand and the ECO router works on a real repair. Also open:

* The DRC deck of sign-off reads a sample of the die's windows, and eleven
  samples of run 16's ECO GDS read 249 of the 320 windows (78%).
* ECO 1's held route keeps fixed clock nets at single spacing to its new
  wires, where the tree gave them double spacing (back-end datasheet, section
  8.2).

5. Release 1.0
==============

5.1 Run and verdicts
--------------------

Release 1.0 of stevia_zfp is signed off. It rests on run 13, one make signoff
from a clean checkout of commit 9fc2c8f, which rebuilt the block from the RTL to
GDS and the hand-off views in 3 hours 36 minutes, ran the sign-off command on
the final database and ended in SIGNOFF PASS, with the project's own checks
passing beside it. The release 1.0 commit is f22e3e8. It
differs from 9fc2c8f in the documents, in runs/, and in two additions that make
signoff does not use: the make views-slack target (flow/views_slack.tcl,
flow/views_slack.py and their rules in flow/backend.mk) and the --wrong-scope
bad input of scripts/power_ratio.py. make signoff from a clean checkout of the
release commit therefore runs the same flow and checks as run 13.

The following table gives the verdicts on the database of run 13.

=============================================  ================  =============
Run                                            Verdict           Run time
=============================================  ================  =============
make signoff, sign-off command                 SIGNOFF PASS      29 min
make signoff, own checks                       4 of 4 pass       33 min
signoff run signoff/stevia_zfp.toml --release  SIGNOFF PASS      27 min
make views-slack                               pass              9 min
=============================================  ================  =============

The own checks are the scan shift through every chain, the four-state reset
simulation, the SLVT share and the idle power ratio, and they ran beside the
sign-off command. make views-slack times the hand-off constraints against the
block's own, port by port (integration notes, section 8.4).

5.2 Exit criteria
-----------------

The three exit criteria of the specification hold on the same routed database,
that of run 13, as the following table gives.

====================================  ==========================  ==========================================
Criterion                             Limit                       Run 13
====================================  ==========================  ==========================================
Sustained 16-user, two-term           bit-exact, at most 9,250    bit-exact on RTL, synthesized and final
subbands                              cycles a subband            netlists; 8,946 cycles a subband
Idle-to-load standard-cell power      at most 15%                 4.30% (0.963 mW against 22.396 mW,
                                                                  extracted, SRAM power left out)
SLVT cells in the final netlist       at most 32%                 0.74%
Every target at sign-off              SIGNOFF PASS                SIGNOFF PASS, no pending item
====================================  ==========================  ==========================================

5.3 Figures
-----------

The following table gives the main figures of the sign-off of run 13. Figures
that include an SRAM arc or SRAM power rest on the typical-only SRAM model and
are estimates.

====================================  ============================================================
Figure                                Run 13
====================================  ============================================================
Setup at SS, func                     +7.854 ps (u_sequencer/capture_left[1] to
                                      u_regfile/entry[12][2])
Hold at FF                            +3.028 ps
Clock slew at TT                      59.865 ps against 60 ps, 0 of 8,915 clock pins over
Port registers from the clock mean    37.9 ps at SS against 50.85 ps
Worst slew at SS                      306.7 ps against 320 ps
Static IR drop                        0.91% (6.3 mV) with 3 mW for each SRAM, estimate
Power on the workload                 43.26 mW at TT, estimate
Routing, DRC, LVS                     0 router violations; no DRC marker outside the stock
                                      classes on 64 of the die's 320 windows; LVS clean
Cells                                 75,035 synthesized, 77,620 placed at sign-off
====================================  ============================================================

5.4 Hand-off files
------------------

make views writes the hand-off files into build/views. The integration notes
give each file's corner and parasitics and how each is checked. The following
table is written by scripts/release_manifest.py from the views of run 13.

.. include:: release_files.rst

Runs 12 and 13, built by the same flow, gave the same LEF, netlist and SDC
files byte for byte. Their GDS, SPEF and Liberty models differ in their bytes
while the sign-off figures agree to the digits recorded, so these checksums
hold for run 13 only, and a rebuild may give others for those four files.

5.5 Open items
--------------

The following items are open at release 1.0. None of them is a target of the
specification.

* Clock slew passes by 0.135 ps at TT (u_stream_in/beat_index[2], 59.865 ps),
  so a change to the clock tree or its routing can break it.
* The routed ECO stage ran its extraction and repair in run 13 and found
  nothing to repair. A trial with a 10 ps hold margin on the same database
  showed its router as slow as a new detailed route (record of run 13,
  section 5), so a later ECO must allow for hours, not minutes.
* CI takes about 28 minutes against the aim of 20 (28 min 22 s on fa378b7),
  most of it in synthesis and global placement.
* Three mutants survive the sign-off bench (29 of 30 and 18 of 20 caught).
  make check-gates and make check-units catch all three.
* The SRAMs have a typical view only, so every SRAM arc and SRAM power figure
  is an estimate (integration notes, sections 7.3 and 8.3).
