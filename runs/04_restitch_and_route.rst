===========================================
Run 4: chains by clock leaf and first route
===========================================

.. ---------------------------------------------------------------------------
.. 04_restitch_and_route.rst: scan restitch, global and detailed route
.. ---------------------------------------------------------------------------

1. Run
======

Run 4 took the frozen RTL through the back end with two changes from run 3
(flow commit 51a11df). The scan chains are stitched again after the clock tree,
with the flip-flops of each clock leaf net kept together, and global route
leaves 60% of M2 and 40% of M3 to pin access (45% and 30% in run 3). The netlist
was synthesized again and is identical to that of run 3. Every stage ran at
eight threads.

2. Clock tree and hold buffers
==============================

In run 3 consecutive chain flip-flops often hung on different gated branches,
and hold repair put 6,814 buffers on scan inputs. With chains by leaf, only the
step from one leaf to the next can see skew, and SDFH gives about 30 ps from
clock to QN at the fast corner against an SI hold time below zero.

::

    [INFO RSZ-0046] Found 881 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2010 hold buffers.

The following table compares the two runs after the clock tree stage.

==============================  ==========  ==========
Figure                          Run 3       Run 4
==============================  ==========  ==========
Hold buffers after the tree     6,814       2,010
Setup, slow corner              +10.1 ps    +13.0 ps
Hold, fast corner               +5.7 ps     +5.8 ps
Scan chain length, all chains   17.2 mm     45.2 mm
==============================  ==========  ==========

3. Global route
===============

Global route had no overflow. M2 demand fell by a fifth, and the layers above
took it.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              310908        158065           50.84%             0 /  0 /  0
    M3              656680        275169           41.90%             0 /  0 /  0
    M4              731547        230803           31.55%             0 /  0 /  0

After repair on global-route parasitics, setup was +2.7 ps at the slow corner
and hold -8.0 ps at the fast corner (TNS -70.8 ps), with 183 more hold buffers.

4. Detailed route
=================

The first detailed route of this database had no pass limit. Its first pass
took 55 minutes and left nearly as many violations as run 3 (24,649), again
two thirds of them on M2:

::

    [INFO DRT-0199]   Number of violations = 23324.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1084      0    126      0    165      0     13
    Metal Spacing      124    444      0   1137      0    771      0    201
    Recheck             11   3865      0   2310      0    776      0    133
    Short                0   1032     20    296     18    527     34    197
    eolKeepOut           0   7860      0    500      0    843      0     99

Fewer M2 tracks in global route therefore did not reduce the M2 violations,
which lie at pin access beside the cells rather than in the wiring. Cell density
is 50 to 65% of each 10 um bin across the lane band, with about 15 pins per um2,
so no region is crowded beyond the rest. At about an hour a pass, the passes
that the router needs to converge do not fit in one working day at eight
threads. The run was stopped in its second pass, and detailed route was capped
by the index of its last pass (ROUTE_END_ITER), so that the router writes its
database with what is left and a later round can continue from it.

The same global-route database was then routed again with ROUTE_END_ITER = 1,
which the router reads as the index of its last pass, so it ran two passes in
150 minutes. The second pass removed seven violations in eight:

::

    [INFO DRT-0199]   Number of violations = 3330.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    253      0     15      0     38      0      2
    Metal Spacing       50     80      0    420      0     99      0      9
    Recheck              2    223      0    134      0     10      0      0
    Short                0    119      1     49      1     41      1      3
    eolKeepOut           0   1395      0     80      0    163      0      9
    [INFO DRT-0267] cpu time = 10:47:27, elapsed time = 01:24:06, memory = 24825.83 (MB)

This database, with its 3,330 violations, went through fill, extraction and the
GDS stream as the first routed database of the project.

5. Port registers
=================

The report of port-register arrivals that global route now writes showed the
ungated stream registers up to 69 ps after the clk_core mean at the slow corner,
beyond sign-off's bound of 5% of the period or 30 ps. The tree builder reaches
them through a chain of 20 delay buffers (delaybuf_147 to delaybuf_166 ahead of
clkbuf_regs_0_clk_core), which balances the ungated branch against the latest
gated subtrees rather than the mean. The new stage port_clock.tcl takes single
fanout delay buffers out above the latest port registers while no port register
below them moves earlier than 20 ps. Put into global route, it stopped twice at
the repair that followed:

::

    [ERROR EST-0104] inconsistent parasitics state

It runs now in a session of its own between the tree and its repair. On the
clock-tree database of this run it took out six buffers and brought the worst
clk_core port register from 77.4 to 18.3 ps after the mean. The routed database
of this run has no such step.

6. Sign-off probe
=================

A sign-off run of the logic checks on the filled global-route database of run 3
found two faults of the flow that do not need a routed database:

* rtl: 19 registers differed from the RTL. Yosys's FSM pass had recoded the
  ERU's shift count n, and r_prev, which it feeds, lost its partner registers.
  Synthesis now runs without FSM extraction. A new netlist then differed only in
  the two registers fed by u_writeback.readout_mac[1], whose next state is
  always 1, and which synthesis ties to 1. That register is listed for sign-off.
* structure: 13 constant outputs and 37 unread inputs, each a fact of the
  register map, are now listed with their reasons.

equiv, gatesim, crossings, placement, macros and grid passed in that probe.

7. Final database and sign-off
==============================

Fill, extraction and the GDS stream took 6 minutes. The project's own checks
then ran on the filled database, and the sign-off command ran all its checks
(signoff run signoff/stevia_zfp.toml --record, six cores, 45 minutes). The
following table gives what failed and the cause of each.

=============  ===============================================  ===============================
Check          Figure                                           Cause
=============  ===============================================  ===============================
routing        3,330 router violations                          two passes of detailed route
drc            84 markers on 64 of 320 windows (M4, M5 vias)    the same violations
lvs            115 shorts                                       the same violations
slack          setup -13.1 ps (2 endpoints), hold -10.1 ps      no routed ECO ran
               at FF (41 endpoints)
clocks         115 of 331 clk_core port registers over          no port-register stage yet
               50.85 ps at SS, worst 74.5 ps
electrical     29 pins over the slew limit at SS, worst the     SRAM clock gate 60 um from its
               SRAM clock gates at 561 ps                       SRAM clock pin
rtl            19 registers differ                              FSM recoding in synthesis
=============  ===============================================  ===============================

Every other check passed, among them equiv, gatesim, crossings, structure,
placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
constrained and exceptions. The own checks passed on the same database: scan
shift through all 8 chains (8,915 flip-flops), no unknown control output after
reset, SLVT share 0.31%, and an idle power ratio of 0.0420 (21.689 mW load,
0.912 mW idle, extracted parasitics, SRAM power excluded, an estimate because the
SRAM model is typical-only).

The SRAM clock gates stand below the macros, about 60 um from the clock pins
on the macros' north edge, and an ICGx1 drives that wire alone. Placing each
gate beside its SRAM's clock pin is the fix that this points to, and it has not
been made yet.

8. Not run
==========

The routed ECO stage, the hand-off timing models and constraints of make views,
and detailed route of run 5 did not run. Run 5 stands at global route with setup
-19.1 ps on one endpoint and hold +7.3 ps at the fast corner.
