=====================================================
Run 6: make signoff from a clean checkout, and run 7
=====================================================

.. ---------------------------------------------------------------------------
.. 06_clean_signoff.rst: clean rebuild to GDS, sign-off, SRAM gates, routed ECO
.. ---------------------------------------------------------------------------

1. Run
======

Run 6 is the first whole make signoff, started in a fresh clone of flow commit
33897fc with an empty build folder. The RTL is the frozen RTL. The flow differs
from run 4 by synthesis without FSM extraction, the port-register stage and the
20 ps clock port skew that the constraints now add to every path between
clk_core and clk_ctrl. Every stage ran at eight threads. The make target rebuilt
synthesis, floorplan, placement, clock tree, global and detailed route, fill,
extraction, GDS and the hand-off views, then ran the whole sign-off and the
project's own checks.

The following table gives the stages and their run times.

=====================  ===========  ==========================================
Stage                  Run time     Result
=====================  ===========  ==========================================
Synthesis              5 min        73,938 cells
Floorplan              1 min        core 194.022 x 149.04 um
Placement and repair   22 min       setup +44.6 ps
Clock tree and repair  13 min       setup +9.2 ps, hold +7.4 ps, 2,013 buffers
Global route           16 min       setup -15.6 ps, hold +4.5 ps, no overflow
Detailed route         156 min      3,505 violations after two passes
Fill and extraction    6 min        setup -21.9 ps, hold +3.7 ps
GDS and views          6 min
Sign-off               32 min       SIGNOFF OPEN, seven checks open
Own checks             29 min       all four pass, idle power ratio 0.0380
Whole make signoff     289 min      exit 0
=====================  ===========  ==========================================

2. Detailed route
=================

The router's first pass took 58 minutes and its second 97, so the pass count
and the M2 pin-access violations are unchanged from run 4:

::

    [INFO DRT-0199]   Number of violations = 3505.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    258      0     27      0     36      0      3
    Metal Spacing       48     86      0    401      0    109      0     22
    Short                0    111      1     60      0     54      0      4
    eolKeepOut           0   1422      0    115      0    157      0     12
    [INFO DRT-0267] cpu time = 19:31:51, elapsed time = 02:35:47, memory = 25088.62 (MB), peak = 28621.70 (MB)

The second pass ran 20 minutes longer than in run 4 because a CI run shared the
machine during it.

3. Sign-off
===========

The sign-off run gave SIGNOFF OPEN: 22 checks passed, and every check that
failed was listed in signoff/pending. Against run 4, port skew now passes at
27.7 ps (115 registers were over 50.85 ps), hold misses fell from 41 endpoints
to 1, and the RTL comparison no longer finds recoded registers. The following
table gives the open checks.

============  ===============================================================================
Check         Run 6
============  ===============================================================================
slack         setup -21.9 ps at SS on 1 of 18,520 endpoints, hold -6.8 ps at FF on 1 endpoint
clocks        clock slew 60.7 ps at TT against 60 ps on 2 of 8,918 clock pins
electrical    51 pins over the slew limit at SS, worst the SRAM clock gates at 560 ps
routing       2,938 violations in the database, 219 shorts
drc           116 markers on 64 of 320 windows
lvs           116 shorts
rtl           the [[retimed]] register's loads never change in the random runs
============  ===============================================================================

The setup miss runs from u_writeback/readout_word[1] to u_regfile/r3_data[30],
and the hold miss from scan_in[4] to a register-file scan input. The rtl check
now stops on the write-back MAC code. Synthesis keeps only bit 0 of
readout_mac, queue_mac and wr_mac, because every write goes to u_mat0 or u_mat1
(codes 2 and 3). The [[retimed]] entry for readout_mac[1] asks the random runs
to move what it feeds, and nothing it feeds ever changes. A one-bit matrix
select in the write-back RTL removes the register and the entry.

The project's own checks on the final database passed. The results are in the
checks document.

4. SRAM clock gates and constant nets (run 7)
=============================================

The worst slew of run 4 and run 6 is on the SRAM clock gates. A probe on the
clock-tree database showed that moving the ICGx1 beside the SRAM clock pin is not
enough, because the pin alone is 25 fF:

=========================================  ==================  ==============
Gate                                       Place               GCLK slew, SS
=========================================  ==================  ==============
ICGx1 (run 6)                              60 um from the pin  459 ps
ICGx1                                      beside the pin      387 ps
ICGx4                                      beside the pin      78 ps (at pin)
=========================================  ==================  ==============

The other slew misses after the tree were the eight loads of one NOR2x1 in the
register file. Its output is held at 0 by the write-back's r2_addr[5], which a
tie cell holds at 1, so repair_design skips the net, and its slew of 390 ps
still counts at sign-off. Flow commit 7108ddf places each SRAM gate beside its
pin as an ICGx4 before the tree, sizes up the drivers of constant nets over the
slew limit after each electrical repair, and keeps 20% of slew and 10% of
capacitance in hand at global route.

Run 7 took the placed database of run 6 through the clock tree and global route
with these changes, at four threads. The following table compares the two.

=============================  ===========  ==========
Figure                         Run 6        Run 7
=============================  ===========  ==========
Setup after the tree, SS       +9.2 ps      +2.3 ps
Hold after the tree, FF        +7.4 ps      +8.5 ps
Hold buffers after the tree    2,013        2,557
Setup at global route, SS      -15.6 ps     -8.2 ps
TNS at global route            -15.6 ps     -71.3 ps
Hold at global route, FF       +4.5 ps      +6.2 ps
Slew violations, global route  not counted  0
=============================  ===========  ==========

Run 7 was not routed, since one detailed route at a time fits in the machine's
memory.

5. Routed ECO
=============

The ECO stage was run for the first time, on the routed database of run 6, at
four threads. The first attempt read setup +124.0 ps and hold -76.9 ps at the
slow corner before repair, against -21.9 ps and +6.1 ps at the final stage,
because the extracted parasitics reached only one corner. Its repair then
rerouted 1,043 nets, and the incremental global route stopped:

::

    [ERROR GRT-0116] Global routing finished with congestion.

Flow commit f74a3ee writes the extraction to a SPEF and reads it for each corner,
sizes the SRAM gates of older databases to ICGx4 and lets the incremental
global route overflow, so that detailed route settles the rerouted nets. The
second attempt then read -21.9 ps and +6.1 ps, as the final stage does, found 51
slew violations, inserted 13 buffers on 9 nets and 82 hold buffers, and
rerouted 204 nets:

::

    5_eco_before slow  setup_wns    -21.9  hold_wns      6.1
    5_eco_before max_slew 51  max_capacitance 0
    [INFO RSZ-0032] Inserted 82 hold buffers.
    eco: 204 nets to route again

Its detailed route did not converge. After 32 minutes the first pass had
covered 30% of the die and counted 912,059 violations, against 3,505 in the
database it started from, and the run was stopped:

::

    Completing 30% with 912059 violations.
    elapsed time = 00:32:03, memory = 28981.80 (MB).

Its log shows track assignment of 357,139 vertical and 255,118 horizontal wire
pieces, as many as a full route, so the router took up every net again and not
only the 204 rerouted ones. Why it did so was not found in this run, so the
routed ECO stage has no result, and make eco must not be used until it is.

6. Not done
===========

* The whole sign-off was not run on run 7, and the ECO gave no database.
* The RTL fix of the write-back MAC code was not made.
* The router still needs more passes than one working day allows. No setting of
  the router was changed in these runs.
