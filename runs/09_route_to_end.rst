==========================================================
Run 9: detailed route to its end, sign-off, and run 10
==========================================================

.. ---------------------------------------------------------------------------
.. 09_route_to_end.rst: uncapped route, sign-off, routed ECO, clock split trial
.. ---------------------------------------------------------------------------

1. Detailed route
=================

Run 9's global-route database (record of run 8, section 3) was routed by the
route stage of flow commit 1049582, whose route script is that of e458afb: no
pass cap, 14 threads. Two clock-tree trials of section 5 ran beside it at two to
four threads. The router ran to its own end and left no violation. The
following lines are the router's own.

::

    [INFO DRT-0199]   Number of violations = 20230.
    [INFO DRT-0199]   Number of violations = 2615.
    [INFO DRT-0199]   Number of violations = 1482.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 28:09:46, elapsed time = 02:17:07, memory = 24636.10 (MB), peak = 30117.82 (MB)

The following table gives each pass. Passes 0 to 2 took 120 of the 137
minutes. The fourth pass, with larger workers, removed all but 31 of the 1,482
violations that run 8 had still carried when it was stopped.

=====  ==========  ==========
Pass   Violations  Run time
=====  ==========  ==========
0      20,230      35.5 min
1      2,615       53.5 min
2      1,482       31.4 min
3      31          14.1 min
4      2           1.3 min
5      2           0.0 min
6      0           1.2 min
=====  ==========  ==========

The routed design has 585,222 um of wire and 823,222 vias. With synthesis at
7.5 minutes and the stages up to global route at 80 minutes (six threads),
the final stage at 6 minutes and sign-off at 41 minutes, a whole make signoff
now takes about 4.5 hours without the ECO.

2. Sign-off
===========

The final stage (fill, extraction, constraints read again) read setup +18.1 ps
at SS and hold -2.3 ps at FF, with three slew violations, and the worst
clk_core port register 60.1 ps after the mean at SS. Sign-off ran on the final
database with the pending rows of the time and ended in SIGNOFF FAIL, since
four rows named checks that now pass. The following table gives its checks.

============  ======  ================================================================
Check         Result  Figure
============  ======  ================================================================
routing       pass    0 violations, 0 shorts, 0 of 77,452 signal nets open
drc           pass    258 rules on 64 of the die's 320 windows, no marker outside
                      the 15 rules that stock blocks break too (26,168 markers there)
lvs           pass    0 shorts, 0 of 77,454 nets open, 424 ports labelled
rtl           pass    the write-back matrix select of commit 8f97cd4
slack         open    setup +18.1 ps at SS; hold -0.9 ps at FF on 1 of 18,514
                      endpoints (scan_in[2] to u_regfile/entry[52][25] SI)
clocks        open    u_stream_out/pivot_event: 131.0 ps of clock slew at TT (11 pins
                      over 60 ps), 60.1 ps after the mean at SS and 53.5 ps at TT
electrical    open    3 pins over 320 ps at SS, all output buffer inputs (worst
                      output6451/A, 366.5 ps)
ir            pass    0.95% on VDD, 0.89% on VSS (6.6 mV), an estimate
power         pass    43.15 mW on the workload at TT, an estimate
mutants       pass    29 of 30 caught, control 18 of 20 (survivors 10, 100, 105)
record        fail    figures differ from runs/signoff.csv (power, setup, wire)
============  ======  ================================================================

The other fourteen checks pass. The pending rows of routing, DRC, LVS and rtl
were then removed (commit d9c732c), and the run was repeated with --record to
write its figures into runs/signoff.csv. It gave the same figures and the
following verdict.

::

    SIGNOFF OPEN stevia_zfp (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The four checks of the project, run on the same database, gave the following
results.

=================  ======================================================
Check              Result
=================  ======================================================
xcheck             PASS, 15 outputs known from reset
vt_share           PASS, SLVT 0.81% of cells
scan_shift         PASS, 8 chains, 8,911 flops, every pattern returned
power_ratio        PASS, 0.0432 (22.347 mW load, 0.966 mW idle), an estimate
=================  ======================================================

3. Open timing and electrical items
===================================

The hold miss is again a scan input of the register file, 0.9 ps short at FF.
The slew misses are the inputs of three output port buffers at the end of long
nets. Both are the work of the routed ECO stage. The clock misses all come from
u_stream_out/pivot_event, whose ungated leaf net is driven from 120 um away
(section 5).

4. Routed ECO
=============

The ECO stage (flow commit dddce96, router uncapped) ran on the routed database
at six threads. Extraction took 1.3 minutes. The repair inserted 5 slew buffers
and 102 hold buffers (hold margin 10 ps), and 213 nets lost their wires. The
router's incremental pass then stopped after 33 minutes:

::

    [ERROR DRT-1231] Pin u_regfile/entry\[0\]\[31\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 108 DRT-1231

The pin belongs to an untouched register at (14.7, 30.5) um, mirrored, whose
scan enable comes from net6643, a 50-pin net driven by the repeater wire6655
(BUFx24). The routed database stores one preferred access point for it. A
second run gave every new and resized cell two free sites on either side, in
case the new cells had blocked the pin, and stopped on the same pin at the
same point of the pass, so the new cells' sites are not the cause. A probe
that repeated the stage's repairs and listed the nets to be routed again showed
that net6643 is not among the 213 and keeps its wire, and that none of its
cells is new, moved or resized. The router thus loses the access point of a pin
on a net that the ECO never touched. The router's pin access step, run alone
after the same repairs, found an access point on every pin, that one included,
so the loss happens inside the routing pass. The stage wrote no database in either
run.

The incremental pass is also no quicker than a full pass. It works through
every tile of the die and had reached 40% after 32.5 minutes at six threads
(523 violations at that point), so the ECO would take over an hour. The next
attempt removes the wires of the nets on such pins as well before routing
again.

5. Clock tree trial (run 10)
============================

Run 10 took run 9's clock tree (flow c945f95) and tried splits of the wide leaf
nets inside the port-register stage. A far register moved, with the others of
its 40 um bin, to a new BUFx12f beside them. The first three attempts split
every register more than 40 um from its net's driver, and were judged by the
port-register report of the stage, with placement parasitics.

==================================================  ========  ===================
Attempt                                             Buffers   Worst clk_core port
                                                              register, SS
==================================================  ========  ===================
Run 9, no split                                     0         61.9 ps
Over 40 um, climb one level for each 40 um          39        74.3 ps
Over 40 um, climb while later than the net's        38        81.5 ps
other registers
Same, port registers aimed at the clock mean,       38        69.9 ps
late port registers then moved one level up
Over 80 um, climb while later than the net's        3         25.4 ps
registers or, for port registers, the mean
==================================================  ========  ===================

Measured climbing brought pivot_event to 21.6 ps before the mean in the third
attempt, and every split register within 10 ps of its aim where the tree had a
level to offer. But 38 new buffers on the upper levels of the ungated branch,
and in the third attempt 35 port registers moved onto two of its trunk nets,
loaded those nets enough to make the registers still on them later. Splitting
only registers more than 80 um from their driver takes three buffers (one
register of clk_ctrl and three of the ungated clk_core branch, pivot_event
among them) and leaves the rest of the tree alone. Flow commit bc42b55
makes that last form a step of the port-register stage. Run 10 then went on
through the tree's repair and global route. The following table compares it
with run 9 at global route.

==================================  ===========  ===========
Figure at global route              Run 9        Run 10
==================================  ===========  ===========
Setup, SS                           +7.8 ps      -1.7 ps
Hold, FF                            +6.6 ps      +8.2 ps
Hold buffers of the tree's repair   2,530        2,518
Worst clk_core port register, SS    53.0 ps      21.9 ps
Worst clk_core port register, FF    not read     26.4 ps
Clock slew at pivot_event, SS       149.1 ps     11.5 ps
==================================  ===========  ===========

The worst register clock pin at global route is then an SRAM clock pin
(u_mem/u_mat0, 80.6 ps at SS). Run 10 has not been routed.

6. Not done
===========

The idle power check first failed to build its simulator, because the session
that ran it had inherited make's flags from the shell that started it. It
passed when run again alone. The first sign-off run with --record was stopped
to give the machine to the ECO's second run, and was then run again. The routed
ECO has not run to its end, run 10 is not routed, and no make signoff from a
clean checkout has yet run the route to its end.
