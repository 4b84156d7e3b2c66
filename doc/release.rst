==============================
STEVIA-ZFP release notes, 1.0
==============================

.. ---------------------------------------------------------------------------
.. release.rst: release 1.0 of stevia_zfp
.. ---------------------------------------------------------------------------

1. Release
==========

Release 1.0 of stevia_zfp is signed off. It rests on run 13, one make signoff
from a clean checkout of commit 9fc2c8f, which rebuilt the block from the RTL to
GDS and the hand-off views in 3 hours 36 minutes, ran the sign-off command on
the final database and ended in SIGNOFF PASS, with the project's own checks
passing beside it. The release commit is the one that adds these notes. It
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

2. Exit criteria
================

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

3. Figures
==========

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
Routing, DRC, LVS                     0 router violations, clean, clean
Cells                                 75,035 synthesized, 77,620 placed at sign-off
====================================  ============================================================

4. Hand-off files
=================

make views writes the hand-off files into build/views. The integration notes
give each file's corner and parasitics and how each is checked. The following
table is written by scripts/release_manifest.py from the views of run 13.

.. include:: release_files.rst

Runs 12 and 13, built by the same flow, gave the same LEF, netlist and SDC
files byte for byte. Their GDS, SPEF and Liberty models differ in their bytes
while the sign-off figures agree to the digits recorded, so these checksums
hold for run 13 only, and a rebuild may give others for those four files.

5. Open items
=============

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
