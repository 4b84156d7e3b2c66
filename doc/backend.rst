==================================================
STEVIA-ZFP clock tree, routing and hand-off views
==================================================

.. ---------------------------------------------------------------------------
.. backend.rst: clock tree, routing, final results and hand-off views
.. ---------------------------------------------------------------------------

1. Flow
=======

The back end continues the placed database of the physical implementation
datasheet with five OpenROAD stages under make: clock tree and repair, global
route and repair, detailed route, fill with extraction, and the hand-off views.
The clock tree stage runs four steps, each in a session of its own: the trees,
the second scan stitch, the port-register step and timing repair.
An optional ECO stage repairs the routed database ahead of fill. Each stage
saves a database under build/flow and runs again only when the content of its
inputs changes. Every stage from the clock tree on loads the slow corner (SS,
0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C) together and repairs both.
The SRAM has a typical view only, which serves both corners, so every figure
that includes an SRAM arc is an estimate.

The following table gives the stages, their make targets and their run times
in run 13, the release run, at eight threads with detailed route at 14 (file
times of the stage databases).

=================  ============  ==============================  =========================
Stage              Target        Output                          Run time
=================  ============  ==============================  =========================
Clock tree         make cts      4_cts.odb                       12.5 min
Global route       make grt      5_1_grt.odb                     9 min
Detailed route     make route    5_route.odb                     121 min, 7 passes
Routed ECO         make eco      5_eco_grt.odb, 5_eco.odb        5 min
Fill, extraction   make final    6_final.odb, 6_final.spef       1.5 min
GDS                make gds      6_final.gds                     2 min
Hand-off views     make views    build/views                     7 min
=================  ============  ==============================  =========================

Run 13's ECO repair changed nothing, so from flow commit 8998fa7 the router
session only checks that every net keeps its wire and writes the database.

make signoff empties the flow's build folder, builds the views from the RTL
and runs the sign-off command and the project's own checks on the result.

2. Clock trees
==============

2.1 Structure
-------------

Both clocks enter at the middle of the south edge, and each tree is rooted at
its port. The clk_core tree has three levels of sinks. The root tree reaches 83
ungated registers, 6 fine gates of ungated units and the 15 coarse clock gates
of the four lanes, the register file (store and read), the ERU, the sequencer,
the SRAM interface, the writeback, the output FIFO and each SRAM. The other
fine gates that synthesis put on register enables hang below the coarse gates,
and the registers below those.
The tree builder balances each gate's subtree against the ungated registers
through the gate's insertion delay.

Each SRAM clock pin is the only load of its own coarse gate, so the macro is
clocked from the register tree and never from a separate macro tree. The tree
builder leaves those four one-pin nets unbuffered.

The following table gives the clock tree settings.

==============================  ====================================
Setting                         Value
==============================  ====================================
Root buffer                     BUFx12f (LVT)
Tree buffers                    BUFx8, BUFx12f (LVT)
Sink clusters                   16 sinks, 30 um across
Clock wire estimate             M5, 19.3 ohm/um
Clock routing layers            M4 to M7
Control delay chain             BUFx4 (LVT) beside the clk_ctrl port
==============================  ====================================

Leaf clusters are 16 sinks within 30 um from run 8 on, against 20 within 40 um
before. The tree builder does not hold every net that drives registers to the
cluster's size, and the far pins of a wide net miss the clock slew limit of
60 ps at TT. The following table gives the widest such nets after the tree,
measured from the driver to the farthest register.

=====  =============================================  =========  ==========
Run    Net                                            Registers  Span
=====  =============================================  =========  ==========
6      clknet_3_6__leaf of a lane 3 clock gate        11         113.2 um
6      clknet_3_7_0_clk_core_regs (ungated branch)    9          82.2 um
9      clknet_3_3_0_clk_core_regs (ungated branch)    12         128.6 um
9      clknet_3_6_0 of a lane 3 clock gate            11         78.7 um
=====  =============================================  =========  ==========

In run 6 two lane 3 pins reached 60.7 ps. The smaller clusters shorten the lane
nets, but in run 9, routed to its end, u_stream_out/pivot_event, 120 um from
the driver of the ungated branch's net, reached 131.0 ps at TT and arrived
60.1 ps after the mean at SS. The port-register stage therefore splits such
nets (section 2.4).

Run 11, routed to its end with the split, still had 11 lane pins over 60 ps at
TT (worst g_lane[3].u_lane/store9[2], 66.2 ps). Its tree, which run 12 first rebuilt with the same
figures (2,518 hold buffers, setup +8.6 ps and hold +4.9 ps after the repair),
shows why: the tree builder leaves the buffers of a branch's last level side by side
near the branch's own buffer, while the registers of each lie in a cluster up
to 60 um away. The eight last-level buffers of one lane 3 gate stood in a
patch of 8 by 25 um at x = 136 to 144 um, y = 113 to 138 um; the registers of clkbuf_3_7_0 were
centred at (171.2, 145.8), 59 um from it. From flow commit 96b3bfb the
port-register stage first moves every leaf buffer whose sinks' centre lies more
than 20 um from it to that centre, with the tree builder's dummy loads on its
net (leaf_buffers.tcl). The wire it leaves behind joins its input net, which
the buffer a level up drives with far less load. The following table gives the
clock pins over the limit at TT, read with placement parasitics and the M5
clock wire estimate on run 12's tree after the port-register stage, and the
worst port register's distance from its clock's mean at either corner (flow
commit in the first column).

==========================  ============  ============  ==========  ===========
Tree                        Leaf buffers  Pins > 60 ps  Worst (ps)  Port regs.
                            moved                                   (ps, worst)
==========================  ============  ============  ==========  ===========
Without the move (8e80438)  0             46            80.3        29.8
With the move (96b3bfb)     46 of 1,015   1             61.4        20.3
==========================  ============  ============  ==========  ===========

These placement estimates read higher than the routed extraction: without the
move, store9[2] read 73.5 ps here, where run 11 read 66.2 ps at sign-off. The worst pin left,
g_lane[3].u_lane/last7, hangs on a net of 9 registers spread over 58 by 63 um.
Splitting from 40 um instead of 80 (section 2.4) took 13 buffers and left port
registers up to 45.1 ps from the mean, so the split stays at 80 um.

The platform estimates clock wires at 51.4 ohm/um, which is no layer of the
stack. The tree is routed on M4 to M7, so the estimate is taken from M5, the
first vertical layer of that range.

2.2 Domain matching
-------------------

The control and core registers exchange commands and status every cycle, and
the two clocks are timed as related. The clk_ctrl tree has only 31 registers
and 2 gates, so it is far shorter than the clk_core tree. A chain of BUFx4
cells between the clk_ctrl port and its root buffer delays it to the mean
arrival of the clk_core registers at the slow corner. The first buffer also
relieves the port's driver of the wire to the root buffer, so the chain's step
is measured on the second buffer and the length is derived from it.

The following table derives the chain of the run of section 6.

==================================  ========================  ============
Quantity                            Derivation                Value
==================================  ========================  ============
clk_core register mean, slow        after the tree            429.6 ps
clk_ctrl register mean, slow        after the tree            142.7 ps
Step of one BUFx4                   second buffer, measured   24.2 ps
Chain length                        2 + round(gap / step)     12 buffers
clk_ctrl register mean, slow        with the chain            429.6 ps
clk_ctrl register mean, fast        with the chain            249.5 ps
clk_core register mean, fast        after the tree            245.7 ps
==================================  ========================  ============

2.3 Arrivals
------------

The following table gives the clock arrival at the registers and the SRAMs
after the tree, with placement parasitics.

====================  ==============  ==============
Sinks                 Slow (ps)       Fast (ps)
====================  ==============  ==============
clk_core, mean        429.6           245.7
clk_core, range       329.5 to 514.7  191.9 to 309.4
clk_ctrl, mean        429.6           249.5
clk_ctrl, range       398.4 to 465.4  231.1 to 271.5
u_chan0 clock pin     432.2           218.1
u_chan1 clock pin     446.8           225.8
u_mat0 clock pin      446.8           227.6
u_mat1 clock pin      445.6           226.9
====================  ==============  ==============

The SRAMs are clocked within 17 ps of the register mean at the slow corner. The
latest registers of clk_core are the ungated stream and status registers on the
root tree, which the tree builder delays to meet the gated subtrees.

Each coarse gate's clock pin is a sink of the root tree, so it is clocked about
300 ps before the registers behind it at the slow corner. The gate's enable
therefore has about 300 ps less than a register path. The worst such path, from
the channel write enable of the stream input to the gate of u_chan0, had 404 ps
of clock skew against it after the tree, and setup repair closed it.

The tree builder balances the ungated branch of clk_core against the gated
subtrees with chains of delay buffers. In run 4 a chain of 20 BUFx12f cells ahead
of clkbuf_regs_0_clk_core brought the ungated registers to the latest gated
subtrees rather than to the mean, and the stream registers on the ``ch_*`` ports
arrived up to 77.4 ps after the mean at the slow corner (set_wire_rc on M5).

2.4 Port registers
------------------

Sign-off holds every register on a port path to 5% of the period or 30 ps of
its clock's mean arrival, at each corner. A stage between the tree and its
repair (port_clock.tcl) therefore takes delay buffers out of the tree. It finds
the latest port register, walks its clock path up to the port, and removes the
lowest delay buffer with a single load on that path whose removal moves no port
register below it earlier than 20 ps before the mean. It repeats until every
port register lies within 20 ps or no buffer is left to take. Each load of a
removed buffer is joined to the buffer's input net. The stage runs in an
OpenROAD session of its own, because edits of the database under the resizer
leave its parasitics inconsistent (EST-0104) for the repair that follows. On the
clock-tree database of run 4 it removed six buffers, four of the chain above and
two in the stream input's gated branch, and brought the worst clk_core port
register from 77.4 to 18.3 ps after the mean at the slow corner (17.2 ps at the
fast corner).

After the removal the stage splits the wide leaf nets (clock_split.tcl). Every
register more than 80 um from the buffer that drives its clock net moves, with
the others of its 40 um bin, to a new BUFx12f at their centre. The new buffer
is first driven from the net one tree level above the old driver, and climbs
one level at a time, through buffers only, while its registers arrive more
than 5 ps later than the registers left on the old net at the slow corner. A
group that holds a port register aims at the clock's mean arrival instead. If
a climb makes the group more than 5 ps early and the level below was closer,
the buffer goes back one level. Placement parasitics are estimated once for
each round of climbs. On run 9's tree the step added three buffers and moved
four registers, among them pivot_event, whose clock slew at global route fell
from 149.1 to 11.5 ps at the slow corner. The worst clk_core port register then
lay 21.9 ps after the mean at global route, against 53.0 ps in run 9. Splitting
from 40 um on took 38 buffers, whose load on the upper levels of the ungated
branch made other port registers up to 81.5 ps late (record of run 9,
section 5).

2.5 SRAM clock gates
--------------------

Each SRAM's clock pin lies at the top of the macro's channel edge, 0.6 um below
the core's north edge, and has 25 fF of input capacitance. The global placer
puts the SRAM's gate near its enable logic instead, which in run 4 was 60 um
south of the pin, and the ICGx1 then drove the pin with 561 ps of slew against
the limit of 320 ps. Before the tree is built, each gate is therefore moved into
the channel beside its pin and replaced by an ICGx4, since the repair never
sizes clock gates. With placement parasitics this gives 78 ps at the pin, where
the ICGx1 beside the pin still gave 387 ps. The enable now takes the long wire.

3. Timing repair
================

After the tree is built, the constraints are read again with the tree flag
set, so that every port delay counts from the register nearest the mean
arrival. Setup is repaired with a margin of 5 ps, and SLVT cells are released
for that repair alone. Hold is repaired at both corners with a margin of 10 ps
on top of the constraints' 8 ps uncertainty, since flat timing at the chip's
top reads hold inside a block a few ps worse than the block alone. Setup and
hold are repaired again on global-route parasitics, inside an incremental
global route, where setup takes a margin of 15 ps, since run 6 lost 6 ps from
global route to sign-off. The electrical repair there keeps 20% of slew and 10% of
capacitance in hand, because routed wires outgrow the global-route estimate.
Run 6 had 12 pins over the slew limit after the tree (the SRAM gates and one
constant net) and 51 at sign-off. Run 11's four slew misses at sign-off (worst
output6450/A, 359 ps against 320 ps) were each the far end of a two-pin net of
122 to 135 um from a BUFx2 near the register to an output port buffer, which
passed on global-route estimates. From flow commit 57d9d0e the repair there
buffers every wire over 100 um whatever its estimate. Tried on run 12's first
tree (flow commit 8e80438), it found 308 long wires and inserted 333 buffers in
315 nets; global route ended with setup +1.3 ps at SS and hold +7.4 ps at FF,
against -1.1 ps and +6.0 ps in run 11, and no overflow.

The write-back unit holds r2_addr[5] at 1 with a tie cell, and the register file
is a module of its own, so synthesis cannot remove the read decode that this
holds constant. The electrical repair skips nets that a constant holds, yet
their slew still counts at sign-off (390 ps on one NOR2x1 with 8 loads). After
each electrical repair, the driver of every such net over the limit is replaced
by the next stronger cell of its family (constant_nets.tcl).

The chains stitched after placement follow location alone, so consecutive
flip-flops often hang on different gated branches, and the shift path from one
to the next sees up to the whole spread of clk_core. In the run of section 6.1
(run 3 of the run table) hold repair then put 6,814 buffers, nearly all on scan
inputs (SI). The chains are therefore stitched again between the tree and its
repair. Each chain keeps the same strip of the die, but takes the flip-flops of
one clock leaf net together, leaves in the order of their centres and flip-flops
of a leaf in the order of their locations. Flip-flops on one leaf see almost no
skew, and SDFH has about 30 ps from clock to QN at the fast corner with an SI
hold time below zero, so only the step between two leaves can need a buffer.
The following table gives the chains of run 13 after the second stitch.

=======  =========  =======  ==================
Chain    Clock      Flops    Stitched length
=======  =========  =======  ==================
0        clk_core   1,263    7.85 mm
1        clk_core   1,266    8.59 mm
2        clk_core   1,271    6.81 mm
3        clk_core   1,266    7.10 mm
4        clk_core   1,270    5.11 mm
5        clk_core   1,264    5.46 mm
6        clk_core   1,268    5.36 mm
7        clk_ctrl   43       0.21 mm
=======  =========  =======  ==================

The chains are 46.5 mm long together, against 17.9 mm after placement, which
is 8% of the routed signal wire of run 13 (586 mm). Hold repair after the tree
then added 2,556 buffers at 1,265 endpoints in run 13. In run 4, the first run
with the second stitch, it added 2,010 buffers at 881 endpoints, against 6,814
in run 3 with the chains of placement.

4. Routing
==========

Signals are routed on M2 to M7 and clocks on M4 to M7. The placed congestion
map showed M2 as the busiest layer at a third of its tracks, with M3 next and
the layers above lightly used. Run 3 reserved 45% of M2 and 30% of M3 for pin
access, and its detailed route left two thirds of its violations on M2, mostly
end-of-line keep-outs beside cell pins, while M5 and M7 carried under a tenth
of their capacity. From run 4 on, global route reserves 60% of M2, 40% of M3
and 15% of M4 to M7, which moved a fifth of the M2 demand to the layers above.
ASAP7 has no antenna rules, and check_antennas reports no violation.

The detailed router runs to its own end at 14 threads. Run 9 needed seven
passes and 137 minutes, with 20,230, 2,615 and 1,482 violations after the first
three passes and none after the seventh, and held 30.1 GB at its peak. Run 11,
from a clean checkout with the clock split, needed seven passes and 126
minutes (20,454, 2,455 and 1,591 violations after the first three, none after
the seventh, 29.7 GB at its peak). Run 12, with the leaf-buffer move and the
long-wire buffers, needed seven passes and 137.8 minutes (20,707, 2,473 and
1,460 violations after the first three, none after the seventh, 30.5 GB).
On its routed extraction setup read +7.9 ps at SS and hold +3.0 ps at FF with
no slew or capacitance miss, so the ECO's repair found nothing to do (record of
run 12, section 5). Run 13, the release run, routed the same way in 119
minutes (section 6.3), and its ECO stage read the same slack and changed
nothing.

The routed ECO stage repairs slew, setup and hold on the routed database, and
from flow commit fe006c2 make signoff runs it (ECO=0 leaves it out). It runs in
three steps, each in sessions of its own:

* Extraction of the routed database. Every cut layer gets the platform's via
  resistance first, as sign-off's extraction does; the technology LEF gives
  the cuts none, so the flow's extractions counted vias as shorts before that
  commit. The final stage's extraction does the same.
* Repair on that SPEF, read at both corners (ASAP7 has one rule set, and
  sign-off times every corner with it), with the constraints read again over
  it: slew with a margin of 10%, setup with 5 ps and SLVT cells released,
  hold with 2 ps (from flow commit 8e80438; 10 ps before). The tree and
  global-route stages keep 10 ps of hold margin; here the margin only meets
  sign-off, so that the router has few new cells to fit among routed wires.
  Release 1.2 keeps 7 ps here, because its routed layout lost 3.3 ps of hold
  from global route (record of run 17), and its routed repair routes the nets
  of the pins in flow/eco_access_pins.txt again from the start, because they
  lost their access point in earlier routed repairs (records of runs 18 and
  21).
  Cells that were there before are locked during legalization, so only new
  and resized cells move. The nets on new, resized or moved cells lose their
  wires, and from 8e80438 so do the nets of every cell within 1 um across and
  one row up or down of such a cell; an incremental global route gives them
  guides and writes 5_eco_grt.odb.
* Detailed route under flow/eco_route.py. The router can lose the access point
  of a pin on a net that the repair never touched (DRT-1231, record of run 9,
  section 4), and then goes on to the end of its pass before it fails. The
  driver reads the router's output as it comes, stops the router at the first
  such line, and starts it again from 5_eco_grt.odb with that pin's net
  unrouted as well, at most four times. From flow commit 8998fa7 the router is not
  started when every net keeps its wire, as on run 12, whose repair changed
  nothing; on run 12's 5_eco_grt.odb that session took 3 minutes.

The router's incremental pass works through every tile of the die, so each of
its passes takes about 30 minutes at 14 threads even for a hundred new cells.
On run 11 the repair inserted 146 hold buffers with its 10 ps margin, where
sign-off found hold met by 3.8 ps without them, and the router lost a pin's
access point in its first pass and, started again, in its third (record of run
11, section 5); that stage was not run to its end. In run 13 the repair
changed no cell, so the driver's one session found every net routed and
started no router, and the stage took 5 minutes. Run 18 routed a repair of 9
cells in three sessions, and run 21 one of 48 cells in one session of 69
minutes, with the pins of earlier sessions listed from the start.

With ABSTRACT_OBSTRUCTION set, a fence stage follows the routed repair
(flow/fence.tcl and flow/unfence.tcl). Every net with a wire outside that
extent loses its wire, every routing layer is obstructed from the extent to
the die's edge, an incremental global route gives those nets new guides, the
router runs under flow/eco_route.py with the routed repair's list of pins, and
the obstructions are removed. The abstract is drawn to the extent, so a wire
outside it would lie where the chip may route. Run 20's detailed route had put
an M4 wire of a lane 3 clock net at y = 152.22 um, above release 1.1's extent
of 151.799 um, and the fence stage routed it inside in one session of 61
minutes (record of run 21). The route changed that net's delay after the
repair, and hold at FF at one of its sinks fell from +7 to +0.7 ps.

With SCAN_REORDER=1, a scan stage follows the fence stage (flow/scan_order.py
and flow/scan_route.tcl). The chains are stitched by clock leaf on the
placement, before the tree's repair and the legalization that follow move
their flops. The stage orders each chain again on the routed database: it keeps
the chain's first and last flop, every link through a hold buffer and every
hop between clock leaves, finds the shortest path through each leaf's flops,
and then reverses and moves whole blocks of a chain while its length falls.
The scan inputs whose predecessor changed are moved to their new nets, and a
new link whose hold at FF, on placement parasitics with the scan enable free,
is under SCAN_HOLD_MARGIN_PS gets a SCAN_HOLD_CELL ahead of its scan input.
Every net that gained or lost a pin, and the nets of each new cell and of the
cells beside it, lose their wires, the fence obstructions of the fence stage
are put back, and the router runs under flow/eco_route.py with the routed
repair's list of pins before the obstructions are removed. The chains keep
their ports, lengths and parity, so the shift check and the chain table of the
integration notes follow the database. In run 23 the stage moved 1,207 scan inputs, added 24
delay cells on 22 links (the worst at -17.7 ps on the estimate) and routed
1,665 nets again in two router sessions of 65 and 77 minutes, the first
stopped by a pin that lost its access point; the chains fell from 30.24 to
29.88 mm, and hold at FF read +0.8 ps on the extraction, against +0.7 ps
before (record of run 23).

With TUNE_SKEW_PS or TUNE_HOLD_PS set, a tune stage follows (flow/tune.tcl).
The three threshold flavours of an ASAP7 cell differ only in their implant
layers, so a cell can change flavour on the routed database with no wire
changed and no router run. The stage reads its own extraction and first
narrows the spread of register clock arrivals at SS. It takes the latest
register's clock path from the port down and gives SLVT to the first cell
whose registers all lie well above the earliest arrival, or RVT to the first
such cell over the earliest register, and keeps a change only if the spread
falls and setup and hold stay above TUNE_SETUP_FLOOR_PS and TUNE_HOLD_FLOOR_PS.
It then takes each endpoint under TUNE_HOLD_PS at FF and gives slower flavours
to the cells of its path back to the launching register, keeping a change only
if that endpoint gains and setup stays above its floor. Many of the shortest
hold paths are scan links, where the launching register's output drives the
next scan input directly, so the launching register is among the cells tried.

The following table gives the global route of run 13, ahead of its repair.

=====  ============  ============  ==========  ========
Layer  Capacity      Demand        Usage       Overflow
=====  ============  ============  ==========  ========
M2     310,417       187,476       60.4%       0
M3     656,680       313,603       47.8%       0
M4     731,547       264,639       36.2%       0
M5     781,759       105,430       13.5%       0
M6     564,230       136,273       24.2%       0
M7     565,934       4,682         0.8%        0
=====  ============  ============  ==========  ========

The capacities are those left after the reservations above, so M2 and M3 read
fuller than their tracks.

Fill uses plain filler cells only, because decap cells placed after routing
can break spacing to the wires. The database, the DEF and the netlist are
written before extraction, which drops the router's patches. ASAP7 has one set
of extraction rules, so both corners read the same parasitics.

5. Hand-off views
=================

The views are built into build/views, and make views-check reads them back. The
integration notes give each file with its corner and parasitics, and how each
check works. The timing models are written in one session for each corner,
because with both corners loaded the fast model takes the slow clock-to-output.
They are written from a copy of the constraints without set_driving_cell, which
write_timing_model would otherwise count into every input arc. The constraints
of each mode are written at both corners, and their port delays are then counted
from the clock ports, so that the files stand alone.

The following table lists the views.

===========================  ===============================================
File                         Content
===========================  ===============================================
stevia_zfp.gds               layout, streamed by KLayout with the platform's
                             layer map, cells as instances, SRAMs empty
stevia_zfp.lef               abstract (write_abstract_lef)
stevia_zfp.v                 final netlist without fill and tap cells
stevia_zfp.spef              extracted parasitics, both corners
stevia_zfp_slow.lib          timing model, SS, func mode
stevia_zfp_fast.lib          timing model, FF, func mode
stevia_zfp_func.sdc          constraints, func mode
stevia_zfp_shift.sdc         constraints, shift mode
===========================  ===============================================

The GDS is streamed with a run-time copy of the platform's layer setup that
names every LEF by its absolute path. KLayout reads the LEF paths of the
original relative to the DEF's folder and drops the vias with only a warning
otherwise. Pins are on datatype 251, as the platform's layer map gives them.

6. Results
==========

6.1 Stages
----------

The figures below are those of run 13, the release run: one make signoff from a
clean checkout of commit 9fc2c8f. Slack includes the 5% derates (10% on the
SRAMs) and the uncertainties of 30 ps for setup and 8 ps for hold, with 20 ps
more on paths between the two clocks. Up to the clock tree it uses placement
parasitics, at global route global-route parasitics, from the routed database
on the flow's own extraction, and in the last row sign-off's extraction. The
following table gives the worst slack after each stage at both corners, in ps.

==============================  ==========  ==========  ==========  ==========  ==========
Stage                           Setup SS    Setup FF    Hold SS     Hold FF     Setup TNS
==============================  ==========  ==========  ==========  ==========  ==========
Placement, ideal clocks         +21.1       --          --          --          0
Tree built, before repair       -141.3      +219.8      -71.7       -57.7       --
Clock tree, repaired            -7.2        +228.8      +10.3       +7.3        -7.2
Global route, before repair     -29.1       +223.6      +9.6        +3.8        --
Global route, repaired          +12.4       +223.0      +14.6       +6.7        0
Routed, before the ECO          +7.9        +234.3      +11.8       +3.0        --
Final, flow extraction          +7.9        +234.3      +11.8       +3.0        0
Sign-off                        +7.9        +233.4      +11.8       +3.0        --
==============================  ==========  ==========  ==========  ==========  ==========

Hold repair added 2,556 buffers after the tree and 91 at global route, where
the electrical repair also buffered 303 long wires. On the routed extraction
the ECO stage found no slew, capacitance, setup or hold miss, so it changed
nothing and started no router.

The following table gives the run time of each stage of run 13, at eight
threads and 14 for detailed routing.

==============================================  ============
Stage                                           Run time
==============================================  ============
Synthesis                                       5 min
Floorplan                                       45 s
Placement                                       18 min 30 s
Clock tree, restitch, port registers, repair    12 min 30 s
Global route and repair                         9 min 10 s
Detailed route                                  2 h 1 min
Routed ECO (extraction and repair)              5 min
Final (fill, extraction, GDS)                   3 min 50 s
Views and their checks                          7 min
Sign-off and own checks                         33 min
Total, make signoff                             3 h 36 min
==============================================  ============

6.2 Layout
----------

The following table gives the layout figures of the final database of run 13.

==================================  ======================
Figure                              Value
==================================  ======================
Die                                 198.342 x 153.360 um
Standard cell area                  16,381 um2 (57%)
Cell area without fill and taps     10,655 um2 (sign-off)
Placed cells (sign-off)             77,620
Signal wire                         585.5 mm
Vias                                826,706
Global route overflow               0
Router violations                   0
Cell mix                            0.74% SLVT
==================================  ======================

6.3 Detailed route
------------------

The router runs to its own end, and its stage alone runs at 14 threads
(ROUTE_THREADS), since its result depends on the thread count. It holds up to
31 GB, so only one detailed route runs on the machine at a time. The following
table gives the passes of run 13, at 14 threads.

=====  ==============  ===========  ===========
Pass   Violations      Run time     Peak memory
=====  ==============  ===========  ===========
0      20,706          37 min       26.7 GB
1      2,473           45 min       30.3 GB
2      1,460           23 min       30.3 GB
3      59              11 min       30.3 GB
4      1               2 min        30.3 GB
5      1               8 s          30.3 GB
6      0               56 s         30.3 GB
=====  ==============  ===========  ===========

The whole stage took 119 minutes. Run 12's router, on a global-route database
with the same figures, gave 20,707 violations after the first pass and the
same counts after every later one, in 138 minutes.

Run 6 capped the router at two passes and left 3,505 violations, of which
1,422 were end-of-line keep-outs on M2 and 401 metal spacing on M3. The record
of run 8 maps such markers to units and cells: a quarter of run 6's M2 markers
lay on AO221x1 cells, which are 1% of the cells, and synthesis and repair do
without it and four cells like it from flow commit c945f95.

7. Sign-off
===========

7.1 Configuration
-----------------

Sign-off reads the synthesized netlist, the final database and the GDS named in
the configuration's files table (build/flow/1_synth.v, build/flow/6_final.odb and
build/flow/6_final.gds), which are the outputs of this flow. Static IR drop is
fed at the crossings of the block's M7 straps with the chip's M8 straps. The
M8 straps are taken as one VDD and one VSS strap in every 40 um, at the worst
height that the integration notes (section 7.1) allow for each rail, so each
net is fed at y = 2.951, 42.951, 82.951 and 122.951 um. The die has 20 M7
straps of each net, VDD at x = 5.024 + 10k um and VSS at x = 4.160 + 10k um
(k = 0 to 19), which gives 80 feed points on each net. Releases 1.0 to 1.2
fed VDD at y = 10, 50, 90 and 130 um and VSS at 30, 70, 110 and 150 um.

7.2 Results
-----------

make signoff of run 13 ran the whole sign-off on its final database and ended
in SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and
faults do not apply. The following table gives the main figures.

=============  =================================================================
Check          Figure
=============  =================================================================
slack          setup +7.854 ps at SS (u_sequencer/capture_left[1] to
               u_regfile/entry[12][2]), hold +3.028 ps at FF
clocks         clock slew 59.865 ps at TT (u_stream_in/beat_index[2]), 0 of
               8,915 clock pins over 60 ps; port registers within 37.9 ps of
               the clock mean at SS
electrical     0 pins over; worst slew 306.7 ps at SS against 320 ps
routing        0 router violations, no short or open
drc            no marker outside the stock classes on the 64 of the die's
               320 windows that the deck read
lvs            clean
ir             0.91% (6.3 mV), an estimate
power          43.26 mW on the workload at TT, an estimate
record         21 of 21 figures equal to the recorded ones of run 12
=============  =================================================================

The sign-off run took 29 minutes beside a CI run. signoff run --release on the
same database, in a run of its own, ended in SIGNOFF PASS with the same 29
checks passed, in 27 minutes.

The earlier runs show how the block got there. The whole sign-off of make
signoff on the final database of run 6 took 32 minutes and ended in SIGNOFF
OPEN. The following table gives each check that failed, with its figure.

=============  =================================================================
Check          Figure
=============  =================================================================
routing        2,938 router violations, 219 shorts
drc            116 markers on 64 of the die's 320 windows (M4, M5, V4, V5)
lvs            116 shorts
slack          setup -21.9 ps at SS (1 endpoint), hold -6.8 ps at FF (1)
clocks         clock slew 60.7 ps at TT on 2 of 8,918 clock pins
electrical     51 pins over the slew limit at SS, worst 560 ps at SRAM clocks
rtl            the [[retimed]] register's loads never change in the random runs
=============  =================================================================

The whole sign-off on run 9's database, routed to its end, left three checks
open: hold -0.9 ps at FF on scan_in[2], clock slew 131.0 ps at TT on
pivot_event, and three output buffer inputs over the slew limit at SS (worst
366.5 ps). On run 12's database, built by make in two steps with the final
stage in a copy of the build folder, every item passed, and with the pending
rows that had nothing left to fail removed (commit d8e0621) the verdict was
SIGNOFF PASS (record of run 12, sections 7 and 8).

8. ECO 1
========

ECO 1 repairs the two margins of release 1.0 that the chip can take away, clock
slew at TT and hold at FF, on release 1.0's final database. The flow of release
1.0 stays as it is, so that make rebuilds that database, and the ECO is a set of
scripts in eco/ with rules of their own in eco/eco1.mk, its own folder
build/eco1 and its own sign-off configuration (signoff/stevia_zfp_eco1.toml,
with a [frozen] table whose start is release 1.0's final database). make eco1
runs it on a built release 1.0, and make signoff runs it after release 1.0's
sign-off.

8.1 Repair
----------

The repair session reads release 1.0's database with its extracted parasitics
at both corners and takes the fill out. A register clock pin whose slew at TT
is over 55 ps in make clock-slew-tt's report moves to the leaf buffer of the
same gated tree, at the same depth, that stands nearest to it. The tree builder
balances the leaves of one depth, so the pin keeps its insertion delay to a few
ps, and no cell is added. Hold is then repaired to 9 ps at FF wherever setup
keeps 6 ps at SS, so that no buffer spends the setup margin of its endpoint.
Cells that were there before are locked while the new ones are legalized.

Only the nets whose pins changed, or whose cells were added, resized or moved,
lose their wires. Neighbours keep theirs.

8.2 Routing the changed nets
----------------------------

The router's incremental mode takes up the wires around each marker, those of
untouched neighbours and clock trunks too, and each of its passes crosses the
whole die. On run 13's database a repair with a 10 ps margin (82 buffers, 1,742
nets taken up with their neighbours) spent 39 minutes on each of its first two
passes and left 4,955 and then 916 violations (record of run 13, section 5).

ECO 1 therefore routes in a session of its own, from a DEF in which every other
net is a special net with its wires as fixed special wiring
(eco/route_def.py). Global and detailed routing then see only the changed nets.
A marker against a fixed wire does not go away in later passes, so a first
attempt ends after pass 3, and when markers remain the fixed nets that they
name are routed again with the others in a second attempt (eco/reroute.py).

The router does not hold corner and end-of-line spacing between its new wires
and special wiring, so a held route can leave a new wire too close to a fixed
one. On run 14a, sign-off found five such corner-spacing violations among 102
rerouted nets. After each attempt the new wiring is therefore put into the
repaired database and the router's own checker (eco/eco1_check.tcl) reads
30 um windows around it, with every net regular again. A marker within 0.5 um
of a window's edge is left out, since the window cuts wires into false line
ends there. For each pair of nets too close, both nets are routed again in the
next attempt, with every other wire held, those of earlier attempts included.
The stage fails after six attempts.

The new wiring is encoded into the repaired database net by net
(eco/wire_in.py), since read_def -incremental reads no wiring. The script writes
the database back to DEF and fails unless every rerouted net carries the
router's wiring and every other net its wiring from before the route. make
eco1-bad shows it failing on a reference DEF in which one fixed net's wire is
moved by 36 nm.

Held nets keep their spacing only as the default rule gives it, so a clock net
with the double-spacing rule is held at single spacing to the new wires.

8.3 Final stage and views
-------------------------

The ECO's final database, GDS, netlist, abstract and parasitics are written by
release 1.0's final and stream scripts, and its views by release 1.0's view
scripts, into build/eco1. The abstract must equal release 1.0's byte for byte,
since pins and outline are frozen, and make eco1-views fails otherwise.

8.4 Results
-----------

On run 13's database (run 14), the repair moved two clock pins and added 50
BUFx2 buffers, and 102 nets lost their wires. The first route attempt ended
clean in 4 min 33 s at 14 threads, and its check found five pairs of nets too
close. The second attempt routed those ten nets again in 2 minutes, and its
check found none, so 107 nets were rerouted in all. The ECO took 23 min 36 s
from release 1.0's database to its own final database. Sign-off read clock
slew 53.714 ps at TT, hold +9.037 ps at FF and setup +7.848 ps at SS, with no
frozen item changed (record of run 14). Run 16, one make signoff from a clean
checkout of commit bffa9df, made the same repair and route on its own release
1.0 database, with the same figures, in 12 min 28 s on another machine
(record of run 16).

9. Open items
=============

The following items are open. None of them is a target of the specification.

* Release 1.0's own flow keeps its clock slew margin of 0.1 ps at TT
  (u_stream_in/beat_index[2], 59.865 ps). ECO 1 takes it to 53.7 ps on
  release 1.1 (runs 14 and 16), and its hold at FF from +3.0 to +9.0 ps.
* ECO 1's held route keeps fixed clock nets at single spacing to its new
  wires, where the tree gave them double spacing (section 8.2).
* The flow's slow and fast Liberty files of the same cells differ in a few arcs
  (HAxp5, XOR2xp5, XNOR2), which OpenSTA reports and ignores at the fast corner.
