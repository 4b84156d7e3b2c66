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
estimate. The following table lists the runs.

===  =======  =======  ============  =====  ======  =====  ========  ======  ================
Run  Flow     RTL      Stage         WNS    TNS     Hold   Overflow  DRC     Area
===  =======  =======  ============  =====  ======  =====  ========  ======  ================
1    6983950  11af442  synthesis     --     --      --     --        --      88,153 cells
2a   e3b5b3a  11af442  placement     -44.9  -1,649  +18.8  0         --      32,092 um2 core
2b   f4ab821  02f05f4  placement     +45.3  0       +18.9  0         --      28,917 um2 core
3    5fe1afc  02f05f4  clock tree    +10.1  0       +5.7   --        --      16,493 um2 cells
3    5fe1afc  02f05f4  global route  +2.4   0       -5.0   0         --      16,544 um2 cells
3    5fe1afc  02f05f4  detail route  --     --      --     --        24,649  stopped
===  =======  =======  ============  =====  ======  =====  ========  ======  ================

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
