===============================
STEVIA-ZFP integration notes
===============================

.. ---------------------------------------------------------------------------
.. integration.rst: outline, pins, clocks, power and hand-off views
.. ---------------------------------------------------------------------------

1. Block
========

stevia_zfp is one flat hard macro with four SRAMs, timed at 983.04 MHz. The
hand-off is release 1.4, the final database of run 23. Run 23 ran make
lp-final, make lp-lef-check and make signoff-lp in a clean clone of commit
fb3d39b that held run 22's build folder. Every stage up to the fence stage
(section 8.2) matched its content stamp, so make kept run 21's routed and
fenced database and ran the scan stage, which orders the scan chains again and
routes 1,665 nets anew, then the tune stage, the final stage, the views and the
sign-off. The shapes, the abstract and the wires of every other net are run
21's. Figures below that name run 21 or run 22 were not measured again on run
23. Outline, pins and abstract are those of releases 1.0 to 1.3. Every figure
below names the run that produced it, and a figure that rests on the
typical-only SRAM model is marked as an estimate.

Release 1.4 is not signed off. Its sign-off ended in SIGNOFF OPEN with 28
checks passed and the goals check open. Two goals of release 1.2 are still
missed, standard-cell power (25.17 mW against 24.2 mW) and the mean clock
arrival of clk_core at SS (337.9 ps against 300 ps, an estimate). Clock skew
(94.2 ps against 100 ps) and hold at FF (+8.1 ps against +6 ps) meet their
goals. The release's layout targets pass on 29.88 mm of scan chains (limit
30 mm) and 1,030 hold cells (limit 1,348). The two goals stand in
signoff/pending. The project's own checks passed on the final database
(four-state reset, SLVT share, scan shift and idle power ratio). The release
notes (section 1) give the verdicts.

1.1 Changes from release 1.3
----------------------------

Release 1.4 is release 1.3's layout with its scan chains ordered again on the
routed database (section 5 and section 8.2): the same RTL, outline, pins,
clock tree and wires but for the scan stage's nets. The following changes reach
the chip team.

* Each chain keeps its ports, clock, length, first and last flop and parity,
  but the order of its flops changed: 1,207 scan inputs moved. Test patterns
  must be generated from release 1.4's netlist.
* 24 RVT delay cells (HB1xp67_ASAP7_75t_R, named scan_hold<N>) sit ahead of
  the scan inputs of 22 new links. With them the layout holds 1,030 hold
  cells by the repair's naming rule (scripts/hold_buffers.py counts
  scan_hold<N> too), against 1,006 in release 1.3.
* The LEF is byte for byte release 1.3's (make lp-lef-check). The netlist,
  GDS, SPEF, timing models and constraints are new.
* Setup at SS is +18.4 ps, hold at FF +8.1 ps, clock skew 94.2 ps and the
  mean arrival of clk_core at SS 337.9 ps (run 23), against +18.9 ps, +7.9 ps,
  94.5 ps and 340.4 ps in release 1.3 (run 22). Port registers lie within
  47.1 ps of the clk_core mean at SS (limit 50.85 ps), against 44.0 ps, so the
  port delays of both constraint files move by a few ps. 30 cells are of
  another threshold flavour than the flow's repair chose (section 8.2), among
  them 6 clock cells, all SLVT.
* The timing models and constraints of releases 1.3 and 1.4 were not compared
  line by line.

1.2 Changes from release 1.2
----------------------------

Release 1.3 carries three repairs of the RTL. Its layout was made with release
1.2's flow and settings in the same outline, with the same pins and pin order,
and a fence stage keeps every wire inside the abstract's obstructions (records
of runs 20 and 21). The following changes reach the chip team.

* CORE_RESET is a clk_core register. It is set on the first clk_core edge
  after rst_core_n falls, on the same edge that clears the levels, so STATUS
  reads exactly 0x8 whenever CORE_RESET is set. A read taken on the first
  clk_ctrl edge after the pin falls may still show the levels from before the
  reset. STATUS shows each level up to five clk_core cycles late (interface
  reference, section 5.1).
* The output FIFO gives eight beats back to back after a stall, where release
  1.2 gave seven (interface reference, section 4). Cycle counts with wt_tready
  high are unchanged.
* wt_tuser and wt_tlast read 0 while wt_tvalid is low, and ctl_rdata has no
  reset and is defined only while ctl_rvalid is high. The asynchronous edge of
  neither reset reaches a port register, and that of rst_core_n reaches no
  clk_ctrl register (make check-resets).
* A channel source that is not reset with the core must repeat the ch_tuser
  fields on every beat (section 4).
* The block's share of static IR drop is 1.5% per rail. It is met only where
  four M8 straps of each rail cross the block, and sign-off analyses the worst
  such height (section 7).
* The LEF is byte for byte release 1.1's and 1.2's. Its SHA-256 checksum in
  run 21 is c223c4291758d36ce7b0974e65a8bfa8a3aee28464eaa12edd417973a668bb09,
  as make lp-lef-check and sha256sum on the hand-off file read it.
* The netlist, GDS, SPEF, timing models and constraints are new. The layout
  holds 1,006 hold cells by the repair's naming rule, against 1,025 in
  release 1.2 (run 18), and its scan chains are stitched in a new order
  (section 5).
* The clock arrives at the registers as the following table gives for run 18
  (release 1.2) and run 21 (release 1.3). The mean arrival is sign-off's, and
  the insertion delays are the rising values of the models' minimum and
  maximum clock tree paths. The clk_core figures are estimates (section 8.3).

  =========  ======================  ==============  ==============  ==============  ==============
  Clock      Figure (ps)             1.2 at SS       1.3 at SS       1.2 at FF       1.3 at FF
  =========  ======================  ==============  ==============  ==============  ==============
  clk_core   mean arrival            359.7           344.9           216.7           208.8
  clk_core   model insertion         306 to 402      281 to 409      180 to 241      176 to 248
  clk_ctrl   mean arrival            365.4           366.6           212.8           212.5
  clk_ctrl   model insertion         348 to 382      341 to 376      205 to 226      199 to 218
  =========  ======================  ==============  ==============  ==============  ==============

  clk_core arrives earlier on the mean, but its insertion range is wider by
  32 ps at SS, and clk_ctrl is nearly unchanged.

* The port delays of both constraint files move with the arrivals of section
  8.4, by 1.4 to 16.9 ps, the most on the -max delays of clk_core in func mode.
  The channel inputs, for example, carry -max 781.017 ps and -min 193.943 ps
  in func mode, against 797.894 ps and 200.896 ps in release 1.2.
* Clock slew at TT is 46.5 ps against 60 ps, setup at SS +18.9 ps and hold
  at FF +7.9 ps (run 22), against 55.6 ps, +15.9 ps and +6.2 ps in release
  1.2 (run 18). Hold at FF keeps the 6 ps that release 1.2 kept for the chip's
  flat timing, which reads hold inside a block a few ps worse than the block
  alone. 29 cells are of another threshold flavour than the flow's repair
  chose (section 8.2), among them 5 clock cells, 4 of them SLVT.
* The timing models of releases 1.2 and 1.3 were not compared pin by pin
  (scripts/lib_diff.py), because that comparison reads both releases' files
  and release 1.2's hand-off files are no longer kept. The moves above are
  taken from the figures of run 18 that these notes give, so no table of arc
  changes by pin is given for release 1.3.

1.3 Changes from release 1.1
----------------------------

Release 1.2 is a new layout of the frozen RTL in release 1.1's outline, with
the same pins and pin order. Its clock trees are built for power (ICGx4 gates,
a BUFx16f at the clk_core port, delay cells in the balancing chains, smaller
clock buffers and no dummy loads), and no register is left on an inner net of
a tree. The scan chains are stitched again leaf by leaf on a shorter path, and
hold is repaired with delay cells (physical datasheet, section 6.5). The
following changes reach the chip team.

* The LEF is byte for byte release 1.1's (section 8.2). The abstracts of
  run 16 and run 18 have the same SHA-256 checksum,
  c223c4291758d36ce7b0974e65a8bfa8a3aee28464eaa12edd417973a668bb09.
* The netlist, GDS and SPEF differ: a new clock tree, a new scan chain order
  (section 5) and new hold cells, 1,025 by the repair's naming rule against
  release 1.1's 2,697.
* The clock reaches the registers earlier, and clk_core's insertion range is
  narrower, as the following table gives for run 16 (release 1.1) and run 18
  (release 1.2). The mean arrival is sign-off's, and the insertion delays are
  the rising values of the models' minimum and maximum clock tree paths.
  The clk_core figures are estimates (section 8.3).

  =========  ======================  ==============  ==============  ==============  ==============
  Clock      Figure (ps)             1.1 at SS       1.2 at SS       1.1 at FF       1.2 at FF
  =========  ======================  ==============  ==============  ==============  ==============
  clk_core   mean arrival            400.9           359.7           239.3           216.7
  clk_core   model insertion         274 to 437      306 to 402      171 to 272      180 to 241
  clk_ctrl   mean arrival            432.9           365.4           252.8           212.8
  clk_ctrl   model insertion         418 to 442      348 to 382      243 to 262      205 to 226
  =========  ======================  ==============  ==============  ==============  ==============

* All 371 pins of the timing models move by more than 0.5 ps at SS, and 343
  of them at FF. The following table gives the moves by interface. Each figure
  is the largest change of any value of the pin's tables between release
  1.1's models of run 16 and release 1.2's of run 18 (scripts/lib_diff.py),
  with the sign of that change. The two columns "Over" count the pins that
  move by more than 0.5 ps.

  ===================  ====  =========  =========  =======================================  =======================================
  Interface            Pins  Over, SS   Over, FF   Largest at SS                            Largest at FF
  ===================  ====  =========  =========  =======================================  =======================================
  ch_*                 146   146        146        +84.6 ps, ch_tdata[37] setup             +51.0 ps, ch_tdata[37] setup
  wt_*                 147   147        119        -68.5 ps, wt_tuser[5] clock-to-output    -39.5 ps, wt_tvalid clock-to-output
  ctl_*                58    58         58         +178.5 ps, ctl_rready setup              +91.8 ps, ctl_rready setup
  scan_*               16    16         16         -193.2 ps, scan_out[0] clock-to-output   -55.2 ps, scan_in[1] hold
  rst_*                2     2          2          +58.4 ps, rst_ctrl_n setup               +36.7 ps, rst_core_n setup
  clk_*                2     2          2          -76.4 ps, clk_ctrl insertion             -39.6 ps, clk_ctrl insertion
  ===================  ====  =========  =========  =======================================  =======================================

* The following table gives the direction of the moves. A pin is counted by
  the sign of its largest change of each arc type, if that change exceeds
  0.5 ps. Some tables move both ways, so a pin can also have values that move
  against its count.

  =================  ===============  ====  =======  =======  =======  =======
  Ports              Arc              Pins  SS rise  SS fall  FF rise  FF fall
  =================  ===============  ====  =======  =======  =======  =======
  ch_* inputs        setup            145   33       112      83       62
  ch_* inputs        hold             145   108      37       46       99
  ch_tready          clock-to-output  1     1        0        0        1
  wt_* outputs       clock-to-output  146   9        137      16       102
  wt_tready          setup            1     0        1        0        1
  wt_tready          hold             1     1        0        0        1
  ctl_* inputs       setup            29    28       1        26       3
  ctl_* inputs       hold             29    0        29       0        29
  ctl_* outputs      clock-to-output  29    0        29       0        29
  scan_in            setup            8     7        1        7        1
  scan_in            hold             8     1        7        1        7
  scan_out           clock-to-output  8     6        2        5        3
  resets             setup            2     2        0        2        0
  =================  ===============  ====  =======  =======  =======  =======

  clk_ctrl arrives 67.5 ps earlier at SS, so the hold and clock-to-output
  arcs of the control interface fall on every pin, and its setup arcs rise on
  every pin but ctl_araddr[2] at SS (ctl_araddr[2] to [4] at FF). The other
  interfaces move both ways.
* The port delays of both constraint files follow the new arrivals of section
  8.4 and move by 19.7 to 71.7 ps, the most on the -max delays of clk_ctrl.
* Clock slew at TT is 55.6 ps against 60 ps, setup at SS +15.9 ps and hold at
  FF +6.2 ps (run 18), against 53.7 ps, +7.8 ps and +9.0 ps in release 1.1
  (run 16).

1.4 Changes from release 1.0
----------------------------

ECO 1 moved the clock pins of u_stream_in/beat_index[2] and [5] to a nearer
leaf buffer of their gated tree, and added 50 hold buffers (BUFx2, RVT). No
other cell was added, moved, resized or removed, and outline, pins and
abstract are unchanged. The following changes reach the chip team.

* The LEF is byte for byte release 1.0's.
* The netlist has the 50 buffers and the two clock connections. GDS and SPEF
  carry the new cells and the wiring of 107 nets.
* Five inputs gained a hold buffer on their way to a register: ch_tdata[21],
  ch_tdata[23], ch_tdata[32], scan_in[1] and scan_in[4]. In the Liberty models
  their setup arcs rise and their hold arcs fall by up to 27 ps at SS (12.5 ps
  at FF).
* Two outputs, wt_tuser[4] and wt_tuser[5], gained a hold buffer at their
  register's output, which repairs the hold of u_stream_out/done_tag[4] and
  [5] and lies on the path to the port too. Their clock-to-output arcs rise by
  up to 26.4 and 29.7 ps at SS (12.0 and 13.5 ps at FF), and the chip's budget
  for paths from these two outputs shrinks by as much. The first notes of
  release 1.1 missed these two outputs.
* Eight inputs whose registers hang on the leaf that the two clock pins left
  (ch_tdata[22], [28], [60], [68], [81] and [122], ch_tuser[12] and [13]) move
  by 1 to 6 ps, and ch_tdata[29], on the leaf that took them, by 2 ps the
  other way. Every other arc moves by less than 0.5 ps.
* Each figure of these arc changes is the largest change of any value of the
  pin's tables between release 1.0's and release 1.1's models of run 16
  (scripts/lib_diff.py).
* The port delays of the func constraints move by up to 1.44 ps, and those of
  the shift constraints by up to 0.003 ps, because they are counted from the
  register nearest the mean clock arrival, which the ECO moves.
* Clock slew at TT is 53.7 ps against 60 ps, and hold at FF +9.0 ps (run 16).

2. Outline and pins
===================

The block is a rectangle of 198.342 x 153.36 um (30,418 um2), with the core
inset by 2.16 um on every side. The four SRAMs stand against the north edge.
Signal pins sit on three edges, as the following table gives, and the north
edge has none. The physical datasheet (section 4.2) gives the order of the pins
along each edge.

======  =====  =====  ==========  ==================================================
Edge    Layer  Pins   Pitch (um)  Ports
======  =====  =====  ==========  ==================================================
west    M4     147    0.414       channel stream in (ch_*)
east    M4     147    0.414       weight stream out (wt_*)
south   M5     128    1.485       AXI4-Lite, clocks, resets, scan_en, scan in and out
======  =====  =====  ==========  ==================================================

The block's signals are routed on M2 to M7 and its grid uses M1, M2 and M5 to
M7. M8 and M9 are free for the chip's grid and routing, and the abstract
obstructs M1 to M7 over the whole block. The block
must be placed with its pins on the chip's M4 and M5 tracks, as place_macro
does. Its supply pins are given in section 7.

3. Clocks
=========

The block has two clocks, both entering on the south edge. clk_ctrl is divided
from clk_core outside the block, and the rising edge of clk_ctrl coincides with
every other rising edge of clk_core. The two are timed as related clocks, so paths
between them are ordinary single-cycle paths at the core period and need no
synchronizer or exception.

The following table gives the clocks in each mode.

=========  ======  ===========  ===========  ===================================================
Clock      Port    func (ns)    shift (ns)   Drives
=========  ======  ===========  ===========  ===================================================
clk_core   south   1.017        8.136        lanes, register file, ERU, sequencer, SRAMs, streams
clk_ctrl   south   2.034        16.272       AXI4-Lite slave, control registers, ctl_irq
=========  ======  ===========  ===========  ===================================================

The chip must deliver the two clocks with aligned rising edges, and the skew
between them at the block's ports must stay within 20 ps, early or late. The
paths between the two clocks are internal register-to-register paths, so the
block's Liberty views do not show them to chip timing, and the chip's clock
tree must be checked against this limit by the chip team. The block's
constraints add the 20 ps to the uncertainty of these paths in both directions
(50 ps for setup and 28 ps for hold).

The following table gives the mean clock arrival at the block's registers,
from each clock port, at sign-off of run 21. Each figure is the sign-off
report's clock_arrival figure of the clock and corner in func mode, and shift
mode reads the same. The chip balances its own tree against these insertion
delays. The clk_core figures include the SRAMs' clock pins, whose load comes
from the typical-only SRAM model, so they are estimates. The arrivals of
releases 1.1 and 1.2 are given in sections 1.2 and 1.3.

=========  ==========  ==========  ==========
Clock      SS (ps)     TT (ps)     FF (ps)
=========  ==========  ==========  ==========
clk_core   344.9       257.4       208.8
clk_ctrl   366.6       269.8       212.5
=========  ==========  ==========  ==========

4. Resets
=========

rst_core_n and rst_ctrl_n are asynchronous active-low inputs, one for each
domain. Each is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The logic behind the synchronizers uses
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset. A
domain's reset forces every coarse clock gate of that domain open, so that gated
flip-flops see reset edges. No port accepts a transfer while the logic behind it
is in reset.

The following table summarizes a reset of one domain alone. Section 6 of the
interface reference gives the full behaviour, and both resets may be released
in either order.

===========  ===============================  ===============================  ==============================
Reset        Held low during reset            Lost                             First cycle after release
===========  ===============================  ===============================  ==============================
rst_core_n   ch_tready, wt_tvalid             subband in computation, channel  ch_tready high; a weight frame
                                              buffers, output FIFO, counters,  that was cut carries no
                                              IRQ_STATUS                       wt_tlast
rst_ctrl_n   AXI4-Lite ready and valid        CTRL, IRQ_ENABLE, an             ctl_awready, ctl_wready,
             outputs, ctl_irq                 outstanding AXI4-Lite response   ctl_arready high
===========  ===============================  ===============================  ==============================

The AXI4-Lite master must share rst_ctrl_n, because a control reset loses any
outstanding response. A channel source that is not reset with the core must
repeat the ch_tuser fields on every beat, so that the tail of a packet cut by a
core reset is dropped as too short.

5. Modes and scan
=================

The block has a functional mode and a scan shift mode. In shift mode scan_en is
high, clk_core runs at 122.88 MHz and clk_ctrl at half that. Every clock gate is
an ICG cell whose test enable is tied to scan_en. Full scan uses eight chains
from scan_in[7:0] to scan_out[7:0]. SDFH has only an inverting output, so every
chain inverts at each stage, and a chain of odd length returns its input
inverted. No chain mixes the two clocks, and no chain contains a reset
synchronizer.

The following table gives the chains of the final database of run 23, as the
layout targets' check traced them (scripts/scan_chains.py). The stitched length
is the distance from flop to flop along the chain, 29.88 mm in all against
30.24 mm in release 1.3 (run 22), 29.73 mm in release 1.2 (run 18) and the
30 mm target of release 1.2. Release 1.4 keeps release 1.3's chain ports,
lengths, clocks, ends and parity, and orders the flops within each chain
anew. The scan shift check shifted patterns through every chain and read each
one back unchanged. A shift takes 1,271 cycles of clk_core, as in releases
1.1 to 1.3.

=======  =========  ===========  =======  ================  =========
Chain    Clock      Ports        Flops    Stitched length   Output
=======  =========  ===========  =======  ================  =========
0        clk_core   scan_*[0]    1,270    5.32 mm           true
1        clk_core   scan_*[1]    1,259    5.59 mm           inverted
2        clk_core   scan_*[2]    1,271    4.65 mm           inverted
3        clk_core   scan_*[3]    1,268    3.63 mm           true
4        clk_core   scan_*[4]    1,261    3.22 mm           inverted
5        clk_core   scan_*[5]    1,270    3.75 mm           true
6        clk_core   scan_*[6]    1,267    3.51 mm           inverted
7        clk_ctrl   scan_*[7]    43       0.20 mm           inverted
=======  =========  ===========  =======  ================  =========

The four reset synchronizer flip-flops are not scanned, so 8,909 of the 8,913
flip-flops are in the chains.

6. Port timing
==============

Input and output delays count from the mean clock arrival at the block's
registers. The following table gives the budgets that the chip must meet outside
the block.

================  =========  =================  ==================  ==============================
Interface         Clock      Input delay (ns)   Output delay (ns)   Reason
================  =========  =================  ==================  ==============================
ch_*              clk_core   0.410              0.410               adjacent channel estimator
wt_*              clk_core   0.510              0.510               fabric across the die
ctl_*             clk_ctrl   0.915              0.915               AXI4-Lite fabric
scan_* (func)     clk_core   0.510              0.510               tester path
every port        shift      3.0                3.0                 tester path
================  =========  =================  ==================  ==============================

Every input is characterized as driven by BUFx4_ASAP7_75t_R, and every output
drives 5 fF. The port registers stand within 46.6 ps of the mean clock arrival
at SS in run 21 (329 registers of clk_core, and 15.0 ps for the 37 of
clk_ctrl), against a limit of 5% of the clock's period (50.85 ps for clk_core
and 101.7 ps for clk_ctrl). SS gives the largest spread of the three corners,
and clk_core reads 30.6 ps at TT and 21.6 ps at FF (sign-off's port skew
items). Release 1.2 (run 18) read 25.4 ps at SS and 29.4 ps at FF. The
clk_core figures are estimates.

7. Power
========

7.1 Supply pins and grid
------------------------

The block has one supply, VDD at 0.7 V, and its ground VSS. Each is a pin on
twenty vertical M7 straps, 0.544 um wide, with a VDD and a VSS strap side by
side every 10 um across the block. The block's grid has M1 and M2 rails, M5 and
M6 straps and the M7 straps. The chip must feed the M7 straps from horizontal
M8 straps, with vias wherever they cross, since the block has no other supply
connection. Any horizontal strap crosses all twenty straps of its rail.

The M7 straps run from y = 2.151 to 151.209 um above the block's south edge, so
an M8 strap 1.6 um wide lies wholly on them where its centre is between 2.951
and 150.409 um. Under straps of one rail 40 um apart, four straps of a rail
cross the block when the lowest centre lies at most 30.409 um above the south
edge, and three otherwise. Both rails have four only where the lowest
strap of either rail has its centre between 2.951 and 10.409 um. **The block
must be placed at such a height**, because with three straps of a rail the drop
exceeds the block's share (section 7.2).

7.2 IR drop
-----------

Static IR drop is analysed with 3 mW for each SRAM macro, as the
specification's floorplan section asks, and with the supply fed where the
chip's M8 straps cross the block's M7 straps, 20 feed points on each strap.
The chip's own drop adds to the block's, so the 3% limit on each rail is
shared between the levels. The block takes half of it. Its own drop must stay
within 1.5% (10.5 mV at 0.7 V), and the chip's grid down to the block's M7
pins has the other 1.5%.

Sign-off feeds each rail from four straps, with its lowest strap at 2.951 um,
the worst end of the heights that section 7.1 allows, because the drop peaks
under the SRAMs at the north end of the straps. On run 21's final database the
sign-off read 1.002% (7.01 mV) on VDD and 1.025% (7.17 mV) on VSS at this
feed, within the block's share. The peaks lie under clock buffers beside the
SRAMs, clkbuf_leaf_1_clk_core at (99.36, 149.85) um for VDD and
clkbuf_leaf_3_g_lane[3].u_lane/_08483_ at (97.092, 149.58) um for VSS. Every
IR figure of this section is an estimate, because the SRAMs' share rests on
the assumed 3 mW a macro and on the typical-only SRAM model.

The following table gives the drop at the alignments that were analysed on
run 20's routed database ahead of its routed repair, with the sign-off's power
of the workload (41.49 mW).

=======================================  =================================  ==========  ==========
Alignment                                Lowest strap of each rail (um)     VDD         VSS
=======================================  =================================  ==========  ==========
four straps, sign-off's                  VDD 2.951, VSS 2.951               1.011%      1.011%
four straps, releases 1.0 to 1.2         VDD 10, VSS 30                     0.856%      0.826%
three straps, gap under the north end    VDD 30.5, VSS 30.5                 1.698%      1.672%
three straps, gap over the south end     VDD 42.9, VSS 42.9                 1.012%      1.012%
=======================================  =================================  ==========  ==========

With three straps and the gap at the north end, both rails miss the block's
share, at 11.9 and 11.7 mV, under the clock buffers beside the SRAMs
(clkbuf_leaf_1_clk_core at y = 149.85 um). The M7 straps are the only path
over the last 40.7 um, so the placement of section 7.1 is a condition of
integration. Release 1.2's layout (run 18) read 0.85% with its own feed.

7.3 Power figures
-----------------

The following table gives the power figures used and measured. Sign-off's
power analysis adds the specification's 3 mW for each SRAM to the SRAMs' own
power from the typical-only SRAM model (4.33 mW with the bench's activity), so
its SRAM and total figures are estimates that hold 12 mW of assumed SRAM power.
Standard-cell power is the total less the SRAMs' figure.

================================  =========  ==========================================  =========
Figure                            Value      Source                                      Run
================================  =========  ==========================================  =========
SRAM power for IR analysis        3 mW each  specification, floorplan section            every run
Total, sustained workload         41.50 mW   sign-off power analysis at TT               run 21
SRAMs, sustained workload         16.33 mW   4.33 mW from the SRAM model, 12 mW assumed  run 21
Standard cells and SRAM model     29.50 mW   sign-off power analysis, all instances      run 21
Standard cells                    25.17 mW   total less the SRAMs                        run 21
Clock network                     4.21 mW    sign-off power analysis at TT               run 21
Leakage                           0.58 mW    sign-off power analysis at TT               run 21
================================  =========  ==========================================  =========

Release 1.2 (run 18) read 41.50 mW in total, 25.18 mW of standard cells and
4.27 mW of clock network, and release 1.1 (run 16) 43.27, 26.94 and 5.81 mW.
The standard-cell figure still misses release 1.2's target of 24.2 mW
(section 1).

The following table gives the power of the two windows of the bench's sustained
workload on the final database of run 21, with extracted parasitics at the
typical corner (scripts/power_ratio.py). SRAM power is kept apart, and it is an
estimate. The idle standard-cell power is 2.50% of the load figure, against
the specification's limit of 15% (2.49% in release 1.2, run 18).

=====================  ===================  ==========  ==========
Window                 Standard cells (mW)  Clock (mW)  SRAMs (mW)
=====================  ===================  ==========  ==========
load, 9.4 to 54.9 us   20.808               3.268       4.191
idle, 55.9 to 59.0 us  0.520                0.332       0.516
=====================  ===================  ==========  ==========

8. Hand-off views
=================

make signoff builds the hand-off views of release 1.3 from the final database
into build/lp/handoff (make lp-views), reads them back as make views-check
does, and compares the abstract's checksum with release 1.1's (make
lp-lef-check). In run 21 every check of the views passed, and the abstract's
checksum equals release 1.1's. make lp-views-slack times release 1.3's
hand-off constraints against the block's own (section 8.4). make eco1-views
and make views build the views of release 1.1 into build/eco1/views and of
release 1.0 into build/views. The release notes list the hand-off files with
their checksums.

The following table gives each file with the corner and parasitics it rests on.

=====================  ===============================  ==========================================
File                   Content                          Corner and parasitics
=====================  ===============================  ==========================================
stevia_zfp.gds         layout, SRAMs as empty cells     none
stevia_zfp.lef         abstract                         none
stevia_zfp.v           netlist without fill and taps    none
stevia_zfp.spef        parasitics of every signal net   the one extraction, for both corners
stevia_zfp_slow.lib    timing model, func mode          SS, 0.63 V, 100 C, with stevia_zfp.spef
stevia_zfp_fast.lib    timing model, func mode          FF, 0.77 V, 0 C, with stevia_zfp.spef
stevia_zfp_func.sdc    constraints, func mode           -max delays at SS, -min delays at FF
stevia_zfp_shift.sdc   constraints, shift mode          -max delays at SS, -min delays at FF
=====================  ===============================  ==========================================

8.1 Parasitics
--------------

The kit has one set of OpenRCX extraction rules, which holds a single process
corner, so maximum and minimum RC cannot be extracted apart. Sign-off times the
slow and the fast corner with this one extraction, and the hand-off carries it
once, as stevia_zfp.spef, named for what it is rather than for a corner. Both
timing models were written with it.

8.2 Abstract
------------

The abstract has the block's outline of 198.342 x 153.36 um. VDD and VSS are
pins on twenty M7 straps each. The 422 signal pins lie on M4 along the west
edge (channel stream) and the east edge (weights), and on M5 along the south
edge (control, clocks, resets and scan). M1 to M7 are obstructed from the
south edge up to 151.799 um, and M8 and M9 are left free. This is the extent
of release 1.1's shapes. The final stage draws one rectangle on every
obstructed layer to it (ABSTRACT_OBSTRUCTION) and stops if any shape of the
layout lies outside, so that the abstract stays release 1.1's byte for byte.

The router can still take a wire into the die's margin above the SRAMs, so a
fence stage runs ahead of the final stage. It obstructs every routing layer
above the extent, routes again inside it each net that had a wire outside, and
removes the obstructions. In run 21 it found one net, the clock net
clknet_2_2_0_g_lane[3].u_lane/_08482_ with an M4 wire at y = 152.22 um, and
routed it again in one router session of six passes. The layout's shapes
then end at 151.754 um, as write_abstract_lef reads them from run 21's final
database without the setting, against 151.403 um in release 1.2 (run 18).

A scan stage follows the fence stage. It orders each scan chain again on the
routed database, gives new links short of hold a delay cell, and routes the
moved nets under the same obstructions as the fence stage, which it then
removes. In run 23 it moved 1,207 scan inputs, added 24 delay cells and routed
1,665 nets again in two router sessions (record of run 23).

A tune stage follows the scan stage and changes only threshold flavours, which
share one layout apart from the implant layers. In run 23 it gave SLVT to 6
clock cells over the latest branches, and RVT to 24 registers that launch the
shortest hold paths (records of runs 22 and 23).

make views-check places the abstract on track in a test top, joins M8 straps at
a 40 um pitch to its M7 pins (60 via stacks for VDD and 80 for VSS in runs 13,
18 and 21) and routes one net to a pin on each edge without a violation. The
make views-check-bad, run on the views of run 13, shows the same check failing
on a copy of the abstract whose supply pins were moved to M8, the text check of
section 8.4 failing on the block's own SDC and on one corner's raw
constraints, and the check of the models failing with the two corners'
files exchanged.

8.3 Timing models
-----------------

Each model is written in an OpenROAD session of its own corner, because with
both corners loaded the fast model takes the slow clock-to-output. The models
are in func mode and come from the block's constraints without
set_driving_cell, which write_timing_model would otherwise count into every
input arc. The following table gives the arcs of run 21, whose counts are the
same at both corners and as in runs 13, 16 and 18. The insertion delays are the
rising values of the model's minimum and maximum clock tree paths.

=========  =====  ====  ===============  ===================  ===================
Clock      Setup  Hold  Clock-to-output  Insertion, SS (ps)   Insertion, FF (ps)
=========  =====  ====  ===============  ===================  ===================
clk_core   154    153   154              281 to 409           176 to 248
clk_ctrl   31     30    30               341 to 376           199 to 218
=========  =====  ====  ===============  ===================  ===================

The resets carry a setup arc only, since their hold paths are false. No arc is
written for scan_en, which func mode holds low, for the inputs that reach no
logic (ch_tuser[15], ctl_araddr[1:0], ctl_awaddr[1:0], ctl_wdata[31:3] and
ctl_wstrb[3:1]), or for the outputs held low by tie cells (ctl_bresp, ctl_rresp
and nine bits of ctl_rdata). write_timing_model leaves set_timing_derate out,
so the arcs carry no derate, and the chip applies its own. The models carry no
arc between clk_core and clk_ctrl, so the 20 ps limit of section 3 is given
here and not in the models.

Every path from an input port ends at a flip-flop, and every path to an output
port starts at one, so no port arc runs through an SRAM. The SRAMs' clock pins
are sinks of the clk_core tree, and their load comes from the typical-only SRAM
model, so the clk_core insertion delays in the table are estimates.

8.4 Constraints
---------------

Each mode has one SDC file, in ps and fF, that stands alone. It holds plain SDC
commands only, and it names only the block's ports, its clocks and the SRAM's
library cell. The block's own constraints count each port delay from the mean
clock arrival at its registers, through a register's clock pin that the chip
does not see. The hand-off files count it from the clock port instead, with that
register's clock arrival added to an input delay and taken from an output delay.
A -max delay takes the late arrival at SS, and a -min delay the early arrival at
FF, since setup binds at the one and hold at the other. The following table
gives the arrivals of run 21, which are estimates for clk_core.

=======  =========  ====================  =====================
Mode     Clock      Late at SS (ps)       Early at FF (ps)
=======  =========  ====================  =====================
func     clk_core   371.017               193.943
func     clk_ctrl   393.589               198.619
shift    clk_core   397.331               193.348
shift    clk_ctrl   376.895               194.492
=======  =========  ====================  =====================

In func mode, for example, the channel inputs carry -max 781.017 ps and -min
193.943 ps, and ch_tready carries -max 38.983 ps and -min -193.943 ps. In
release 1.2 (run 18) the same ports carried -max 797.894 ps and -min
200.896 ps, and -max 22.106 ps and -min -200.896 ps. The make rule checks the
text of each file, and fails it on a command other than SDC, a variable or
tool path, a reference pin, or a signal port without both bounds.

make lp-views-slack times the final database of release 1.3 with the block's
constraints and with the hand-off file of each mode, one file and one corner a
session, and compares the slack of every port. make views-slack and make
eco1-views-slack do the same for release 1.0's files and for release 1.1's
files on the ECO's database. Setup slack at SS and hold slack at FF agree port
by port within 0.01 ps in both modes and all four releases, as the following
table gives (release 1.0 from runs 13 and 16 alike, release 1.1 from run 16,
release 1.2 from run 18, release 1.3 from run 21's final database and hand-off
files). Releases 1.0 to 1.2 compare the same ports. Release 1.3 compares as
many in func mode and 17 fewer in shift mode, which its two files leave
untimed alike. In shift mode every bit of ctl_rdata is untimed in release 1.3,
because its registers lost their reset and now load through a clock gate of
u_csr (see below). The comparison
fails on a copy of release 1.0's func file whose first late input delay was
changed.

=======  =============  ==============  ===============  ============  ============  ============  ============
Mode     Check          Ports compared  Untimed in both  Largest, 1.0  Largest, 1.1  Largest, 1.2  Largest, 1.3
=======  =============  ==============  ===============  ============  ============  ============  ============
func     setup at SS    407             13               0.0006 ps     0.0002 ps     0.0004 ps     0.0002 ps
func     hold at FF     405             15               0.0003 ps     0.0003 ps     0.0004 ps     0.0003 ps
shift    setup at SS    93 (1.3: 76)    327 (1.3: 344)   0.0020 ps     0.0010 ps     0.0010 ps     0.0010 ps
shift    hold at FF     91 (1.3: 74)    329 (1.3: 346)   0.0003 ps     0.0004 ps     0.0002 ps     0.0004 ps
=======  =============  ==============  ===============  ============  ============  ============  ============

In shift mode scan_en holds every scan flip-flop on its scan input, so the
functional inputs reach no register. OpenSTA also passes no clock edge through
a clock gate whose test enable is held high, so the outputs of gated registers
are untimed in shift mode as well (physical datasheet, section 8.2). Sign-off
times the gated registers.
