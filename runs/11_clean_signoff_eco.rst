==============================================================
Run 11: make signoff from a clean checkout with the routed ECO
==============================================================

.. ---------------------------------------------------------------------------
.. 11_clean_signoff_eco.rst: clean run with clock split, routed ECO stage
.. ---------------------------------------------------------------------------

1. The run
==========

Run 11 is make signoff ECO=1 from a clean clone of commit 9d06c46, which
carries the clock split of flow commit bc42b55 (record of run 9, section 5),
with the route stage at 14 threads and every other stage at eight. That make
ran every stage up to detailed route. The ECO stage was reworked meanwhile
(section 2, flow commits fe006c2 to a1aaca1). A watcher was to stop the make
once the route stage had written its database, but it looked for the router's
process, which had ended a few seconds before the database was moved into
place, and gave up. The make therefore began the old ECO stage, and was stopped
four minutes into its repair, before it wrote a database; the new stage
wrote its stamp, log and SPEF again. The clone was then moved to commit a1aaca1, and make views of that commit
took over from the ECO stage on; make signoff-checks was to follow it. Content stamps decide which stages
run again, and the log of make views names only the ECO stage's stamp as
changed ("stamp: eco.sha changed"), so no stage up to detailed route ran again.

The stages up to global route took 57 minutes: synthesis 6, floorplan and
placement 24, clock tree and its repair 17, global route 10.

=============  =========  =========  =========  =====================
Stage          Setup SS   Hold FF    Overflow   Other
=============  =========  =========  =========  =====================
Placement      +21.1      --         --         ideal clocks
Clock tree     +8.6       +4.9       --         2,518 hold buffers
Global route   -1.1       +6.0       0          721,579 um
=============  =========  =========  =========  =====================

The port-register stage split three leaf nets, as in run 10: one register of
the clk_ctrl leaf clknet_2_3 and three of the clk_core leaf clknet_3_3_0 went
to new buffers. Its report after the split gives the worst port registers at
25.4 ps (SS) and 29.8 ps (FF) from the clk_core mean, and global route after
repair 22.0 and 25.1 ps, against 50.85 ps.

2. Routed ECO stage
===================

The ECO stage of flow commit dddce96 repaired run 9's routed database and then
stopped in the router's pass on DRT-1231 at a pin of a net that the repair had
not touched (record of run 9, section 4). The router reports such a pin while
its pass goes on, and fails only at the end of the pass, after it has crossed
the whole die. From flow commit fe006c2 the stage runs in three steps:

* extraction with the platform's via resistance on every cut layer, as
  sign-off's extraction reads it (before, the cuts had no resistance);
* repair up to an incremental global route, written as 5_eco_grt.odb;
* detailed route under flow/eco_route.py, which reads the router's output as
  it comes, stops the router at the first DRT-1231, lists the pin, and starts
  again from 5_eco_grt.odb with the net of every listed pin unrouted as well,
  at most four times.

The router writes its log file in 4 kB blocks: in the experiment below, the
log had not grown for 20 minutes while the router worked. The driver
therefore reads the router's output from a terminal, line by line, and writes
the log itself. make check-eco-driver runs the driver against three stand-in
scripts in tests/cases/eco_route: two lost pins and then a clean route pass
with both pins listed, and a crash and a pin lost again after it was listed
fail.

The new stage was tried on run 9's routed database at seven threads, with the
pin of run 9 (u_regfile/entry[0][31]/SE on net6643) listed from the start. The
extraction with via resistance gave the same worst slacks before repair as
without it at 0.1 ps (setup +18.1 ps at SS, hold -2.3 ps at FF, 3 slew
violations). The repair again inserted 5 slew and 102 hold buffers, and 213
nets lost their wires. The router then ran for 48 minutes at 25 to 26 GB. It
was stopped, without a result, when run 11's detailed route started, since
both together need more than the machine's 47 GB. The stage's first result is
therefore that of run 11 (section 4).

3. Detailed route
=================

The route stage ran on run 11's global-route database at 14 threads, with CI
beside it for its first 30 minutes. It ended after seven passes with no
violation, in 126 minutes and with a peak of 29.7 GB. The router's own lines:

::

    [INFO DRT-0199]   Number of violations = 20454.
    [INFO DRT-0199]   Number of violations = 2455.
    [INFO DRT-0199]   Number of violations = 1591.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:09:12, elapsed time = 02:06:00, memory = 24485.18 (MB), peak = 29574.71 (MB)

=====  ==========  ==========
Pass   Violations  Run time
=====  ==========  ==========
0      20,454      34.0 min
1      2,455       42.7 min
2      1,591       28.7 min
3      50          16.1 min
4      4           1.6 min
5      4           0.3 min
6      0           2.5 min
=====  ==========  ==========

4. Without the ECO: final stage and a partial sign-off
======================================================

Since the ECO's router was still working, the final stage ran on the routed
database itself in a scratch folder (flow commit a1aaca1, three threads), and
sign-off ran its clocks, slack and electrical checks on it (--only, so no
verdict). The final stage read:

::

    6_final    slow  setup_wns     -9.9  hold_wns     20.2
    6_final    fast  setup_wns    237.2  hold_wns      3.8
    6_final    max_slew 4  max_capacitance 0
    port registers clk_core,slow    worst offset from mean     32.0 ps
    port registers clk_core,fast    worst offset from mean     31.6 ps

Sign-off's own lines:

::

    OPEN  electrical   11 of 13 items passed, 530 s
            fail slew/func/SS: 4 pins over; worst output6450/A 0.359 ns (at most 0.32), output6469/A 0.3554 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 532 s
            fail setup/func/SS: -0.009916 ns (at least 0), u_writeback/readout_rows$_DFF_P_/QN to u_regfile/r2_data[25]$_DFF_P_/D; 3 of 18514 endpoints miss, by 0.01558 ns in all

The clocks check ran alone afterwards with -v (26 minutes at three threads,
beside the ECO's router):

::

    OPEN  clocks       14 of 16 items passed, 1580 s
            pass port_skew/func/SS/clk_core: 0.032029 ns (at most 0.05085), u_status/drop_count[14]$_SDFFE_PN0P_/CLK at 0.4464, mean 0.4144; 0 of 332 port registers over
            fail slew/func/TT: 66.217 ps (at most 60), g_lane[3].u_lane/store9[2]$_DFF_P_/CLK; 11 of 8915 pins over

The split of wide leaf nets mended what run 9 missed: port skew passes at every
corner (32.0 ps at SS against 50.85 ps, run 9: 60.1 ps) and
u_stream_out/pivot_event is no longer among the slow pins (run 9: 131.0 ps).
Eleven clock pins still exceed 60 ps at TT, now in the lanes, worst
g_lane[3].u_lane/store9[2] at 66.2 ps. Their leaf nets have not yet been read.

Hold passes at sign-off without the ECO: the five worst hold paths at FF have
+3.8 to +5.9 ps. Setup misses by 9.9 ps on three endpoints of one path from the
write-back to the register file, the path that run 6 missed by 21.9 ps, and
the four slew misses are again inputs of output port buffers at the end of
long nets (run 9: three).

5. Routed ECO
=============

The ECO stage of a1aaca1 ran on run 11's routed database. Its extraction (with
via resistance) and the constraints read again gave:

::

    5_eco_before slow  setup_wns     -9.9  hold_wns     20.2
    5_eco_before fast  setup_wns    237.2  hold_wns      3.8
    5_eco_before max_slew 4  max_capacitance 0

The repair inserted 7 slew buffers on 7 nets, resized 2 cells for setup (worst
setup then +10.4 ps in the repair's own estimate), and inserted 146 hold buffers
at 143 endpoints, since its hold margin is 10 ps. 310 nets lost their wires.
The router's attempts, from the driver's lines:

::

    eco_route: attempt 1 stopped on DRT-1231 at u_regfile/entry\[42\]\[17\]$_DFF_P_/SE
    eco_route: attempt 2 stopped on DRT-1231 at g_lane\[0\].u_lane/out_res\[5\]$_SDFF_PN1_/SE
    eco_route: attempt 3: openroad -no_init -no_splash -exit -threads 14 flow/eco_route.tcl > build/flow/logs/5_eco_route.3.log

==========  ===================================================  ===========
Attempt     Passes                                               Ended
==========  ===================================================  ===========
1           pass 0 to 55% (517 violations), 22 min               DRT-1231
2           pass 0: 1,233 (29.5 min); pass 1: 759 (29.9 min);    DRT-1231
            pass 2 to 40%
3           pass 0: 1,252; pass 1 running when this was written  not ended
==========  ===================================================  ===========

The driver did its work: each lost pin stopped the router within seconds, and
the next attempt routed past the point where the pin had been lost. Two things
did not go as the stage assumed. A pin can lose its access point in any pass,
not only in the first, so an attempt can end after an hour; and a hundred and
fifty new cells in the register file and the lanes leave over a thousand
violations after the first pass, which the router removes slowly (1,233, then
759). Both lost pins are scan enables (SE) of registers that the repair did not
touch, as in run 9 (u_regfile/entry[0][31]/SE).

Hold passes at sign-off without the ECO (section 4), so the 146 hold buffers
that cause most of the new wiring only add margin above the specification's
8 ps uncertainty. The next attempt repairs setup and slew with the hold margin
that sign-off needs, which leaves about ten new or resized cells, and takes up
the nets of the neighbours of every new cell before the first attempt.

6. Own checks and views
=======================

The project's own checks (scan shift, four-state reset, idle power ratio, SLVT
share) and the hand-off views were not run on run 11, since its final database
waits for the ECO. Their last figures are those of run 9.

7. Next
=======

* The ECO's hold repair with the margin that sign-off needs, so that it adds
  about ten cells instead of 150, and the nets of every cell beside a new one
  unrouted before the first attempt, since the lost pins are scan enables of
  untouched registers.
* Then make signoff from a clean checkout to its verdict, with the own checks
  on the same database, and --record.
