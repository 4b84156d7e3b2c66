==================================
STEVIA-ZFP physical implementation
==================================

.. ---------------------------------------------------------------------------
.. physical.rst: floorplan, power grid, clocking and their derivation
.. ---------------------------------------------------------------------------

1. Block
========

STEVIA-ZFP is hardened as one flat ASAP7 block with four fakeram_256x128 macros.
The flow is the team's own sequence of Yosys and OpenROAD stages under make
(synthesis, floorplan, global placement, scan stitching and repair), with
Python on OpenDB for the scan swap, macro and pin placement and the checks.
Every stage saves a database under build/flow, and a stage runs again only when
the content of its inputs changes. All figures in this document were taken at
the slow corner (SS, 0.63 V, 100 C). The SRAMs have a typical Liberty view only,
so every figure that includes an SRAM arc is an estimate.

2. Synthesis
============

2.1 Settings
------------

Synthesis reads the RTL with read_slang and maps to the slow Liberty of LVT and
RVT cells. LVT comes first, so flip-flops, clock gates and tie cells are LVT.
SLVT is left out at synthesis and offered to setup repair after placement
alone, since the final netlist may hold at most 32% SLVT cells. The placed-design
check holds the share to that limit. Multipliers are Booth encoded and their
partial products summed in a carry-save tree with a Kogge-Stone final adder. The
platform's full-adder map is not used. Logic is mapped by ABC with a delay target
of one core period.

Flip-flops are mapped to DFFHQN cells, which have the scan twin SDFH. DFFHQx4,
which has none, is excluded. Register enables that feed four or more flip-flops
become ICGx1 clock gates, whose test enable is joined to scan_en by the scan
step. The units listed in section 2.2 keep their hierarchy through mapping and
are flattened only for the netlist, so each is optimized and counted alone.

2.2 Cells by unit
-----------------

The following table compares the cell counts with the plan's estimates, for the
first full synthesis in which every unit kept its boundary (run 1), for the RTL
at freeze, from which the core of section 3 is sized, and for the synthesis of
run 13, the release run. Counts include the clock gates and the four SRAMs
(under the SRAM interface) and exclude the scan swap.

===================  =====================  ========  ======  ========  ========
Unit                 Module                 Estimate  Run 1   Freeze    Run 13
===================  =====================  ========  ======  ========  ========
MAC lanes (4)        zfp_lane               26,000    47,221  33,777    34,212
Register file        zfp_regfile            11,000    22,780  21,965    22,569
Writeback            zfp_writeback                    4,121   4,099     4,202
ERU                  zfp_eru                3,500     3,618   3,590     3,634
Sequencer            zfp_sequencer          2,000     2,636   2,680     2,666
SRAM interface       zfp_mem                3,000     2,843   2,843     2,810
Streams              zfp_stream_in, _out    3,300     4,344   4,342     4,359
CSR and status       zfp_csr, zfp_status    1,200     572     572       569
Top level            stevia_zfp                       18      18        18
Total                                       50,000    88,153  73,886    75,039
===================  =====================  ========  ======  ========  ========

The design of run 13 is 1.50 times the estimate. The register file is twice its
estimate and the lanes 1.3 times, and together they hold three quarters of the
cells. The writeback path has no line of its own in the plan. The total stays
under the specification's ceiling of 100,000 cells. The change from the freeze
column to run 13 comes from the one RTL change after freeze (the write-back's
one-bit matrix select, 74,526 cells) and from five cells that synthesis does
without from flow commit c945f95 (back-end datasheet, section 6.3). The
outline was kept.

3. Core size
============

The core is sized for 54% utilization, counting standard cells, tap cells and
macros over the core area, at a width-to-height ratio of 1.3. The scan swap is
applied before sizing, so its area is counted. Tap cells, one every 25 um of
each row with end caps beside every macro, take about 0.3% of the core and are
allowed for in the divisor.

The core height is rounded to a multiple of 2.16 um (8 rows, 45 M4 tracks). The
macros' lower edges then lie on a row boundary and on the M4 pitch, so that the
SRAM pins sit on routing tracks, and the macros' upper edges lie 0.24 um below
the core's. The width is rounded to the 0.054 um site.

The following table derives the core from the synthesized area.

==================================  =========================================  ============
Quantity                            Derivation                                 Value
==================================  =========================================  ============
Standard cells, after scan swap     from the netlist                           9,909.7 um2
Macros                              4 x 16.72 x 84.0 um                        5,617.9 um2
Core area                           (9,909.7 + 5,617.9) / (0.54 - 0.003)       28,916 um2
Core height                         sqrt(28,916 / 1.3), to 2.16 um             149.04 um
Core width                          28,916 / 149.04, to 0.054 um               194.02 um
Core area, rounded                  194.02 x 149.04                            28,917 um2
Aspect ratio                        194.02 / 149.04                            1.302
Core margin                         on each side, 8 rows                       2.16 um
Die                                 198.34 x 153.36                            30,418 um2
==================================  =========================================  ============

The 3,685 tap cells take 107 um2, so the design starts at 54.07% utilization.

4. Floorplan
============

4.1 Macros
----------

The four SRAMs stand against the north edge in two face-to-face pairs. Their
pins are all on one 84 um edge, so each pair faces a 16 um channel that holds
the read capture and write data registers and, later, the hold buffers of both
macros. The macros are found by master name and told apart by their instance
names. Each carries a 2 um halo, and rows are cut back by the same amount around
it, which keeps standard cells out.

The following table gives the macro placement for the core of section 3.

========  ===========  =============  ==================  ========================
Macro     Orientation  Pins face      Lower left (um)     Position
========  ===========  =============  ==================  ========================
u_chan0   MY           east           (2.160, 66.960)     flush with the west edge
u_chan1   R0           west           (34.830, 66.960)    16.0 um east of u_chan0
u_mat0    MY           east           (146.718, 66.960)   16.0 um west of u_mat1
u_mat1    R0           west           (179.442, 66.960)   flush with the east edge
========  ===========  =============  ==================  ========================

South of the macros lies a band 64.8 um tall across the whole core, and between
the pairs an area 95.2 um wide and 84 um tall. Together they hold the lanes and
the register file.

4.2 Pins
--------

Pins are placed by prefix, in bus order, on the routing tracks of their layer.
The following table gives the sides.

======================================================  =====  =====  =====  ==========
Ports                                                   Side   Layer  Pins   Pitch (um)
======================================================  =====  =====  =====  ==========
ch_tvalid, ch_tready, ch_tlast, ch_tuser, ch_tdata      west   M4     147    0.414
wt_tvalid, wt_tready, wt_tlast, wt_tuser, wt_tdata      east   M4     147    0.414
scan, AXI4-Lite, clocks and resets                      south  M5     128    1.485
======================================================  =====  =====  =====  ==========

The stream pins span the band below the macros. On the south edge the order from
west to east is scan inputs, the AXI4-Lite write channels, rst_core_n, clk_core,
clk_ctrl, rst_ctrl_n, the read channels and ctl_irq, and the scan outputs, so
both clocks enter at the middle of the edge.

4.3 Routing layers
------------------

Signals use M2 to M7 and clocks M4 to M7. M8 and M9 belong to the chip grid and
carry nothing of the block.

5. Power grid
=============

The grid has M1 and M2 rails on every row, M5 and M6 straps, and M7 straps that
are the block's supply pins. The core's M5 straps run over the SRAMs and drop
onto their M4 supply rails through the SRAM grid. The M6 to M7 vias are placed at
a cut pitch of 0.078 um, because the default arrays leave 34 nm between cuts and
the rules want 45 nm. The M7 pitch of 10 um puts one VDD and one VSS strap of the
block under every 40 um of the chip's M8 straps in any alignment.

The following table gives the straps.

=====  ==========  ===========  ============  ============  ===================
Layer  Direction   Width (um)   Spacing (um)  Pitch (um)    Use
=====  ==========  ===========  ============  ============  ===================
M1     horizontal  0.018        rows          0.54          cell rails
M2     horizontal  0.018        rows          0.54          cell rails
M5     vertical    0.120        0.072         5.4           rails to M6, SRAMs
M6     horizontal  0.288        0.096         5.4           distribution
M7     vertical    0.544        0.320         10.0          block supply pins
=====  ==========  ===========  ============  ============  ===================

Static IR drop is analysed with 3 mW for each SRAM and the supply fed where the
chip's M8 straps cross the M7 straps.

The M5 pitch sets the drop, because M5 is the only layer that feeds the rails.
The following table gives the drop of three grids on the placed database of
run 6, from the flow's own analysis (analyze_power_grid fed over the M7 straps,
default switching activity, 60.8 mW in all). Its absolute figures lie above the
sign-off's, which uses the bench's activity (41.8 mW) and feeds the grid at the
M8 crossings only, so only the ratios count.

==========  ==========  ==============  ===================
M5 pitch    M6 pitch    Worst drop      Share of 0.7 V
==========  ==========  ==============  ===================
5.4 um      5.4 um      9.3 mV          1.32%
10.8 um     5.4 um      16.8 mV         2.41%
10.8 um     10.8 um     24.8 mV         3.55%
==========  ==========  ==============  ===================

Doubling the M5 pitch nearly doubles the drop and would leave the chip less than
a fifth of the 3% budget, since the drops of the block and the chip add. The grid
keeps 5.4 um, which gave 1.02% at sign-off in run 6 and 0.91% in run 13. Its price is a via stack
from M2 to M5 on every rail under each strap. In run 6, 622 router markers lay
in the 0.27 um band at the straps' offset, against about 150 in any other band
of the 5.4 um pitch, so the stacks account for roughly 470 of its 3,505 markers.

6. Clocks and constraints
=========================

6.1 Clocks
----------

Both clocks are created on their ports, and clk_ctrl has the waveform of a divide
by two that rises with clk_core. The two are timed as related clocks, with no
clock groups and no false paths between them. The following table gives the
clock constraints of each mode.

=========  ============  =============  ==================  =================
Clock      func (ps)     shift (ps)     Uncertainty (ps)    Waveform
=========  ============  =============  ==================  =================
clk_core   1017          8136           setup 30, hold 8    0, period / 2
clk_ctrl   2034          16272          setup 30, hold 8    0, clk_core period
=========  ============  =============  ==================  =================

The chip may deliver the two clocks up to 20 ps apart at the ports. Paths from
one clock to the other therefore carry 20 ps more uncertainty in both directions,
50 ps for setup and 28 ps for hold, and the limit is given to the chip in
section 2 of the integration notes.

6.2 Ports
---------

Port delays count from the mean clock arrival at the registers, so the same
constraints hold before and after the clock tree is built. scan_in[6:0] and
scan_out[6:0] belong to clk_core, and scan_in[7] and scan_out[7] to clk_ctrl,
since chain 7 holds the control domain. scan_en carries a delay on both clocks.
The budgets are given in section 5 of the integration notes.

6.3 Variation and exceptions
----------------------------

Cell and net delays are derated by 5% early and late. The SRAMs, which have only
a typical view, carry 10%. The exceptions are the following.

* scan_en is held at 0 in func and at 1 in shift by case analysis.
* Each asynchronous reset is bounded by set_max_delay -ignore_clock_latency of
  one period of its domain, and its hold check is removed, because the release is
  taken up by the two-stage synchronizer.

The flow releases the case analysis on scan_en for electrical repair only, so
that its tree is buffered, and holds it low for setup repair.

6.4 Timing budget
-----------------

A register-to-register path at the core clock has the following budget at the
slow corner before the clock tree is built, with the late derate applied to the
flip-flop.

================================  ============
Item                              Value (ps)
================================  ============
Period                            1017
Setup uncertainty                 -30
SDFHx1 (LVT) clock to QN          -59
SDFHx1 (LVT) setup                -29
Logic and wires                   899
================================  ============

About 25 stages of ASAP7 logic fit in this budget at the slow corner.

6.5 Clock trees of release 1.2
------------------------------

Release 1.2 keeps the netlist, floorplan and placement of release 1.1 and
builds its clock trees for power. Its 162 gates become ICGx4 cells, and the
tree builder moves each gate to the root of the tree that it drives. Release
1.1's tree stays as it was built and is described in section 2 of the back-end
datasheet.

Both trees are rooted at their south-edge ports. A BUFx16f beside the clk_core
port drives the wire to the root buffer, so that the chip's driver (BUFx4 in the
constraints) sees only a short wire. The root tree reaches the 15 coarse gates,
the ungated registers and the 6 fine gates of ungated units. Each coarse gate
drives a tree to its fine gates and to its own registers, and each fine gate a
tree to its registers. A gate therefore sits at its registers, and its enable
takes the long wire. Leaf clusters stay at 16 sinks within 30 um, which holds the
clock slew limit, and the leaves carry no dummy loads.

The following table gives the levels of a register behind a coarse and a fine
gate, the deepest kind, with the delay of each level at the slow corner on
placement estimates (trial tree G of the record of run 17).

=============================  ===============================  ==============
Level                          Cell                             Delay (ps)
=============================  ===============================  ==============
Port and its wire              chip's BUFx4, BUFx16f at port    50
Root tree, two levels and      BUFx12f                          100
a leaf
Coarse gate                    ICGx4                            25
Gate tree, one or two levels   BUFx12f, BUFx6f                  50
Fine gate                      ICGx4                            25
Fine gate tree, two to four    BUFx12f, BUFx6f                  60 to 125
levels
Latest registers                                                about 375
=============================  ===============================  ==============

The tree builder balances every branch to the latest one, which is a lane's
fine gate of 256 registers with four levels below it. Its registers set the
mean of about 375 ps. The RTL's gates are ICGx1 (RVT) and synthesis gives ICGx1
(LVT), which drive their tree's first buffer with 50 to 70 ps of slew and take
50 ps at the slow corner. The SRAM gates stay ICGx4 beside the macro's clock
pin.

Branches that must wait for the latest (the ungated registers, the SRAM gates
and the fine gates on the root tree) do so through chains. Inside each chain the
buffers give way to HB1xp67 delay cells, about 31 ps each at the slow corner
against 15 ps for a BUFx12f, and the chain is shortened to its former delay.
The last buffer of a chain stays, since it drives the next level, and a chain
still more than 7 ps slow returns delay cells to the buffer one at a time. Then
every clock buffer takes the smallest of BUFx4, BUFx6f, BUFx8 and BUFx10 that
keeps its own delay within 1 ps and its output slew within 5 ps of the
builder's choice, and under 60 ps, at the slow corner. clk_ctrl is matched to
the mean arrival of clk_core by the BUFx4 chain at its port, as before, which is
9 to 10 buffers at the shallower mean.

The tree builder leaves a few registers on a net that also drives the next
level of buffers, so that they are clocked a level early. Each such register is
moved to the nearest leaf net below its net before the chains are measured. In
run 17 three registers of lanes 1 and 3 sat on such nets and arrived 10 to 25 ps
before the earliest leaf, and the first of them set the spread of the arrivals
(clock skew). Moving them took the spread on placement estimates from 86.6 to
64.6 ps.

The expected arrival follows from the table. The clk_core mean on placement
estimates is about 375 ps at SS, and sign-off's extraction read release 1.1's
mean 9% below its placement estimate (400.9 against 440.6 ps), which gives
about 340 ps at sign-off. That is above the release's target of 300 ps by
40 ps. The remaining ways to reach it cost power: SLVT tree buffers took the
mean to 325 ps on placement estimates and raised the clock network's power by
12% (record of run 17, section 3).

The clock network's power is set by the buffers that toggle at every edge. In
release 1.1 the 181 chain buffers drew 1.19 mW, the 330 root and branch
buffers 1.48 mW and the 643 dummy loads 0.27 mW of its 5.81 mW at sign-off.
With delay cells, smaller buffers and no dummy loads, a trial tree drew
4.39 mW on placement estimates, where release 1.1's tree read 5.92 mW on the
same estimates, and run 17's routed tree drew 4.27 mW at sign-off. Its mean
arrival at sign-off was 357 ps and its spread 100.4 ps (record of run 17,
section 5). The release run of release 1.2, run 18, drew 4.27 mW with a mean
of 359.7 ps and a spread of 79.0 ps at sign-off (record of run 18, section 2).
Release 1.3's new placement gave a tree that drew 4.21 mW with a mean of
344.9 ps and a spread of 113.5 ps at sign-off (record of run 21).

7. Scan
=======

Every DFFHQN flip-flop is swapped for its SDFH twin before placement, and every
clock gate's test enable is joined to scan_en. The two DFFASRHQN stages of each
reset synchronizer are not scanned. After global placement the flip-flops are
stitched into eight chains by location. The control domain forms chain 7. The
core domain is cut into seven strips of equal flip-flop count from west to east,
and each chain climbs the west half of its strip and returns down the east half
in 4 um serpentine bands, so that it starts and ends at the south edge. SDFH has
only an inverting output, so every chain inverts at each stage.

The following table gives the chains of the placed design of run 13.

=======  =========  =======  ==================
Chain    Clock      Flops    Stitched length
=======  =========  =======  ==================
0        clk_core   1,267    2.64 mm
1        clk_core   1,267    2.84 mm
2        clk_core   1,267    2.61 mm
3        clk_core   1,267    2.52 mm
4        clk_core   1,267    2.37 mm
5        clk_core   1,267    2.46 mm
6        clk_core   1,266    2.32 mm
7        clk_ctrl   43       0.15 mm
=======  =========  =======  ==================

The control domain holds only the AXI4-Lite slave and its registers, so chain 7
is short. A shift of the placed chains takes 1,267 cycles, set by the core
chains.

Once the clock tree is built, the same script stitches the chains again, with
the flip-flops of each clock leaf net kept together (section 3 of the back-end
datasheet). The chains of the routed design are therefore those of the clock
tree stage, and the placed chains above serve only the placement's estimates.
Flops of one leaf share their whole clock path, so a shift path between them
answers no skew and no derate. In release 1.1 each leaf was crossed in
serpentine bands, which gave 46.5 mm of chains. Release 1.2 visits the leaves
of each strip nearest first from where the chain stands and each leaf's flops
nearest first, then shortens the path by reversing stretches and moving whole
leaves, and last by reversals anywhere that add no hop between leaves. That
gave 29.8 mm with the same 968 hops between leaves on a trial tree (record of
run 17, section 4).

Of the 162 clock gates, 15 are the coarse gates of the RTL and 147 were inserted
by synthesis on register enables.

8. Placement results
====================

8.1 Stages
----------

Global placement is timing and routability driven at a target density of 0.60,
with scan_en held low. Every cell is padded by one site on each side, in global
and in every detailed placement, so that pins at a cell's edge keep room for
access on M2. The padded cells fill 60.6% of the room beside the macros and
their halos, against 49.8% unpadded, and the placer raises the target to 0.61.
At the former 0.62 without padding, the logic was packed to the target and left
the west quarter of the core and the channels between the SRAMs almost empty
(record of run 8). Scan stitching, port buffers, electrical repair, setup repair and
legalization follow. scan_en is released for electrical repair only, so that its
tree of about 9,100 loads is buffered, and held low again for setup repair,
which may also swap in SLVT cells. The following table gives the run times of
run 13 at eight threads.

==========================================  ===========  ==========================
Stage                                       Run time     Output
==========================================  ===========  ==========================
Synthesis                                   5 min        1_synth.v
Floorplan, scan swap, macros, pins, grid    45 s         2_floorplan.odb
Timing-driven global placement              15 min 15 s  3_1_global.odb
Scan stitch, repair, legalization           3 min 10 s   3_place.odb
==========================================  ===========  ==========================

Most of the global placement time is spent in the two timing-driven passes, each
of which repairs the whole design on one thread.

8.2 Figures
-----------

The following table gives the placed design of run 13, from make timing, make
check-floorplan and make pictures on its 3_place.odb. Slack is at the slow
corner with ideal clocks, 5% derates (10% on the SRAMs) and the setup
uncertainty.

===================================  ===================
Figure                               Value
===================================  ===================
Standard cells (taps excluded)       72,497
Tap cells                            3,685
Flip-flops                           8,915, 8,911 scanned
Clock gates                          162
Utilization at start                 54.40%
Utilization after placement          54.12%
Cell mix                             74% RVT, 26% LVT, no SLVT
func setup WNS / TNS                 +21.1 ps / 0
func hold WNS (ideal clocks)         +17.9 ps
shift setup WNS                      +4,691 ps
Global route usage (M2 to M7)        17.1%, M2 36.2%
Global route overflow                0
===================================  ===================

Setup is met after global placement (+25.7 ps), so setup repair makes no change
and no SLVT cell is used. The worst paths run from the writeback path's readout
register into register file read port 2 (14 stages, 929 ps), and through the
lanes' carry-save sums into their result registers (16 stages). The netlist is
larger than the one at freeze (section 2.2), so utilization starts at 54.40%
in the fixed outline, within the placed-design check's band of 54% +/- 2.

In shift mode OpenSTA passes no clock edge through a clock gate whose test enable
is held high, so the registers behind gates are not timed by the flow in shift
mode (about 20,000 endpoints). The shift figure covers the ungated registers and
the ports only. Sign-off times the gated registers.

8.3 Floorplan assessment
------------------------

Global routing of the placed design of run 13 shows no overflow, and no layer
is above 37% of its capacity, so the register file's mux trees and the macro
channels leave ample routing. make pictures draws the units of the placed
design (build/flow/reports/images/units.png), and the placement keeps each unit
together. The four lanes fill the area between the macro pairs, and lanes 0
and 1 also fill the channel between u_chan0 and u_chan1. The register file
lies below the west pair against the south edge, so it is not at the centre of
the lane array, as the plan places it. The sequencer and the writeback path sit
at the centre, south of the lanes, with the ERU in the south-east corner and the
output stream along the east edge. The SRAM interface lies in the channel
between u_mat0 and u_mat1 and beside it.

The SRAM nets show where the arrangement costs wire. The following table gives
the half-perimeter length of the nets on each macro's signal pins in the placed
design of run 13 (266 nets a macro).

========  ===========  ==============  =============
Macro     Pins face    Mean HPWL (um)  Max HPWL (um)
========  ===========  ==============  =============
u_chan0   east         49.5            135.3
u_chan1   west         69.8            142.8
u_mat0    east         11.4            88.0
u_mat1    west         11.7            43.7
========  ===========  ==============  =============

The SRAM interface selects between all four macros' read data ahead of a single
capture register for each read port, so the placer puts it beside the matrix
pair, and the channel SRAMs' nets cross the lanes. These paths meet timing at
sign-off of run 13, so no read capture register was added in the west channel
(design review, finding A5).
