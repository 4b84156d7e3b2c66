=========================================
Run 3: clock tree and first routing pass
=========================================

.. ---------------------------------------------------------------------------
.. 03_backend_first_pass.rst: clock tree, global and detailed route
.. ---------------------------------------------------------------------------

1. Run
======

The back-end stages of commit 5fe1afc ran on the placement of run 2b (RTL of
commit 02f05f4, core 194.022 x 149.04 um) at eight threads, with the slow and
fast corners loaded together. A first attempt on the older placement of run 2a
reached the clock tree at -70.0 ps and global route at -101.5 ps before repair,
and was dropped once the lane fix was placed.

2. Clock tree and global route
==============================

The clock tree stage took 12 min 20 s and global route 10 min 6 s. A chain of
12 BUFx4 cells beside the clk_ctrl port brings the control registers to the core
registers' mean arrival (429.6 ps against 429.6 ps at the slow corner, 249.5 ps
against 245.7 ps at the fast corner). The following table gives the stages.

=======================================  ========  ========  ========  ========  ==========
Point                                    Setup SS  TNS SS    Hold SS   Hold FF   Cell area
=======================================  ========  ========  ========  ========  ==========
Clock tree built, before repair          -155.9    -396      -95.4     -72.5
Clock tree stage, repaired               +10.1     0         +6.8      +5.7      16,493 um2
Global route, before repair              -17.3     -273      -26.4     -13.8
Global route stage, repaired             +2.4      0         +3.5      -5.0      16,544 um2
=======================================  ========  ========  ========  ========  ==========

Global route had no overflow, with M2 at 44.3% and M3 at 36.8% of capacity, and
no antenna violation. Utilization rose to 57%, and 80,611 cells were placed (72%
RVT, 28% LVT, no SLVT). Hold repair added 6,814 buffers at the clock tree, almost
all on scan inputs, because the chains are stitched across gated and ungated
branches. signoff --early on the global-route database passed lock, taps, sdc,
constrained and exceptions.

3. Detailed route
=================

The first pass of detailed route took 56 minutes, with another eight-thread run
on the machine for most of it, and ended with these lines:

::

    [INFO DRT-0199]   Number of violations = 24649.
    Viol/Layer          M1     M2     V2     M3     V3     M4
    Short                0   1518     33    361     23    399
    eolKeepOut           0   8817      0    693      0    583
    Recheck             10   3986      0   2329      0    644

The second pass stood at 18,455 violations after 22 minutes. The run was stopped
at 88 minutes, because its placement had been superseded by the scan stitch fix
of commit 6621637 and it could not end within the time available.

4. Diagnosis and next step
==========================

Two thirds of the violations lie on M2, mostly end-of-line keep-outs, short
segments and shorts near cell pins, where global route put 44% of the capacity.
The next run will reduce the M2 capacity that global route may use, so that
more wire moves to M3 and M4, and will stitch each scan chain within one clock
branch to remove most of the hold buffers from the pin-dense rows. Detailed route
is then judged by its violation count after the second pass.

5. Not run
==========

Fill, extraction, GDS, the hand-off views, the routed ECO and the whole sign-off
run did not run on a routed database. The project's checks ran on the placed and
clock-tree databases only.
