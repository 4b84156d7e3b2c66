===================================
Run 2: trial placement at 1,017 ps
===================================

.. ---------------------------------------------------------------------------
.. 02_trial_placement.rst: placed timing, floorplan and the lane fix
.. ---------------------------------------------------------------------------

1. First placement
==================

The flow of commit e3b5b3a placed the netlist of run 1 (RTL of commit 11af442)
on the floorplan of the physical datasheet: core 203.53 x 157.68 um at 54.08%
utilization, the SRAM pairs face to face against the north edge. Timing-driven
global placement took 24 minutes at eight threads. At the slow corner, with ideal
clocks, 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty, the
repaired placement gave these lines:

::

    worst slack max -44.90
    tns max -1648.59
    func   -44.9     24     1003.7   g_lane[2].u_lane/part_ri[90]  ->  g_lane[2].u_lane/p_ri[30]
    func   -35.3     24     994.0    g_lane[1].u_lane/store10[4]   ->  g_lane[1].u_lane/scaled_im[20]

Every failing path lay inside zfp_lane: the sum of the partial products, the
rounding add ahead of the shift, the Booth stage and the complex sum. Global
routing of the placement showed no overflow, with 15% of the M2 to M7 capacity
used and M2 at 31%.

2. Diagnosis and fix
====================

The netlist of run 1 was older than the lane of commit 81f3565, which reduces the
Booth rows in carry-save form one stage earlier, so part of the miss was already
gone in the RTL. Commit cac014e then moved the rounding of the store stage from a
40-bit add before the shift to a shift followed by a 29-bit increment, which keeps
the rule round-half-away-from-zero on every tie (checked in Python for shifts 12,
14, 15 and 21) and leaves the lane latency unchanged. The flow of commit f4ab821
also lets setup repair use SLVT cells, with the share held to the 32% limit by
the placed-design check.

3. Second placement
===================

The flow of commit f4ab821 placed the RTL of commit 02f05f4 (73,886 cells) on a
core of 194.02 x 149.04 um, resized for 54% by the floorplan step.

===============================  =================  =================
Figure                           First placement    Second placement
===============================  =================  =================
RTL commit                       11af442            02f05f4
Synthesized cells                88,153             73,886
Core (um)                        203.53 x 157.68    194.02 x 149.04
Utilization at start / placed    54.08% / 54.77%    54.07% / 53.68%
func setup WNS                   -44.9 ps           +45.3 ps
func setup TNS                   -1,649 ps          0
func hold WNS (ideal clocks)     +18.8 ps           +18.9 ps
shift setup WNS                  +4,702 ps          +4,629 ps
SLVT cells                       0                  0
Global route overflow            0                  0
===============================  =================  =================

The worst path of the second placement runs from the writeback unit's tile
read-out select into register-file read port R1 (11 stages, 904 ps), followed by
the lane store paths at about 61 ps of slack. The setup figure for shift covers
the ports and the ungated registers only, because OpenSTA passes no edge through
a clock gate whose test enable is held high. Sign-off times the gated registers.

4. Not checked here
===================

These figures use ideal clocks and estimated wires. Clock tree, hold repair and
routing follow in later runs.
