===============================
STEVIA-ZFP integration notes
===============================

.. ---------------------------------------------------------------------------
.. integration.rst: outline, pins, clocks, power and hand-off views
.. ---------------------------------------------------------------------------

1. Block
========

stevia_zfp is one flat hard macro with four SRAMs, signed off at 983.04 MHz.
The hand-off is release 1.1, the final database of run 16: one make signoff
from a clean checkout of commit bffa9df, which rebuilt release 1.0 and ran
ECO 1 on it. The hand-off views of section 8 come from run 16's ECO database.
Figures that ECO 1 does not change are those of run 13, which run 16 repeats
to the digits shown. Every figure below names the run that produced it, and a
figure that rests on the typical-only SRAM model is marked as an estimate.

1.1 Changes from release 1.0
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
from each clock port, at sign-off of run 16, equal to run 13's to the digits
shown. The chip balances its own tree
against these insertion delays. The clk_core figures include the SRAMs' clock
pins, whose load comes from the typical-only SRAM model, so they are estimates.

=========  ==========  ==========  ==========
Clock      SS (ps)     TT (ps)     FF (ps)
=========  ==========  ==========  ==========
clk_core   400.9       296.2       239.3
clk_ctrl   432.9       319.5       252.8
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
outstanding response.

5. Modes and scan
=================

The block has a functional mode and a scan shift mode. In shift mode scan_en is
high, clk_core runs at 122.88 MHz and clk_ctrl at half that. Every clock gate is
an ICG cell whose test enable is tied to scan_en. Full scan uses eight chains
from scan_in[7:0] to scan_out[7:0]. SDFH has only an inverting output, so every
chain inverts at each stage, and a chain of odd length returns its input
inverted. No chain mixes the two clocks, and no chain contains a reset
synchronizer.

The following table gives the chains of the routed design of run 13, as the
scan shift check traced them. A shift takes 1,271 cycles of clk_core.

=======  =========  ===========  =======  ================
Chain    Clock      Ports        Flops    Stitched length
=======  =========  ===========  =======  ================
0        clk_core   scan_*[0]    1,263    7.85 mm
1        clk_core   scan_*[1]    1,266    8.59 mm
2        clk_core   scan_*[2]    1,271    6.81 mm
3        clk_core   scan_*[3]    1,266    7.10 mm
4        clk_core   scan_*[4]    1,270    5.11 mm
5        clk_core   scan_*[5]    1,264    5.46 mm
6        clk_core   scan_*[6]    1,268    5.36 mm
7        clk_ctrl   scan_*[7]    43       0.21 mm
=======  =========  ===========  =======  ================

The four reset synchronizer flip-flops are not scanned, so 8,911 of the 8,915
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
drives 5 fF. The port registers stand within 37.8 ps of the mean clock arrival
at SS in run 16, against a limit of 5% of the core period (50.85 ps).

7. Power
========

7.1 Supply pins and grid
------------------------

The block has one supply, VDD at 0.7 V, and its ground VSS. Each is a pin on
twenty vertical M7 straps, 0.544 um wide, with a VDD and a VSS strap side by
side every 10 um across the block. The block's grid has M1 and M2 rails, M5 and
M6 straps and the M7 straps. The chip must feed the M7 straps from horizontal
M8 straps, with vias wherever they cross, since the block has no other supply
connection. Any horizontal strap crosses all twenty straps of its rail, so the
block can be placed at any height under the chip's grid.

7.2 IR drop
-----------

Static IR drop is analysed with 3 mW for each SRAM macro, as the
specification's floorplan section asks, and with the supply fed where the
chip's M8 straps cross the block's M7 straps. The analysis assumes one VDD and
one VSS strap on M8 every 40 um, 20 um apart (VDD 10 um and VSS 30 um above the
south edge, then every 40 um), which gives 80 feed points on each rail. The
chip's own drop adds to the block's, so the 3% limit on each rail is shared between
the levels. The block takes half of it. Its own drop must stay within 1.5%
(10.5 mV at 0.7 V), and the chip's grid down to the block's M7 pins has the
other 1.5%. Sign-off of run 16 measured 0.91% (6.3 mV) in the block, so the
block keeps about 40% of its share in hand. The figure is an estimate, because
the SRAMs' share rests on the assumed 3 mW a macro and on the typical-only SRAM
model.

7.3 Power figures
-----------------

The following table gives the power figures used and measured. Sign-off's
power analysis adds the specification's 3 mW for each SRAM to the SRAMs' own
power from the typical-only SRAM model (4.33 mW with the bench's activity), so
its SRAM and total figures are estimates that hold 12 mW of assumed SRAM power.

================================  =========  ==========================================  =========
Figure                            Value      Source                                      Run
================================  =========  ==========================================  =========
SRAM power for IR analysis        3 mW each  specification, floorplan section            every run
Total, sustained workload         43.27 mW   sign-off power analysis at TT               run 16
SRAMs, sustained workload         16.33 mW   4.33 mW from the SRAM model, 12 mW assumed  run 16
Standard cells and SRAM model     31.27 mW   sign-off power analysis, all instances      run 16
Leakage                           0.57 mW    sign-off power analysis at TT               run 16
================================  =========  ==========================================  =========

The following table gives the power of the two windows of the bench's sustained
workload on the final database of run 16, with extracted parasitics at the
typical corner (scripts/power_ratio.py). SRAM power is kept apart. The idle
standard-cell power is 4.30% of the load figure, against the specification's
limit of 15%.

=====================  ===================  ==========  ==========
Window                 Standard cells (mW)  Clock (mW)  SRAMs (mW)
=====================  ===================  ==========  ==========
load, 9.4 to 54.9 us   22.401               4.792       4.191
idle, 55.9 to 59.0 us  0.963                0.773       0.516
=====================  ===================  ==========  ==========

8. Hand-off views
=================

make eco1-views builds the hand-off views of release 1.1 from the ECO's
database into build/eco1/views, with release 1.0's view scripts, and reads
them back as make views-check does (make views does the same for release 1.0
into build/views). make views-slack times release 1.0's hand-off constraints
against the block's own (section 8.4). The release notes list the files of
run 16 with their checksums.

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
edge (control, clocks, resets and scan). M1 to M7 are obstructed over the
block's shapes, which end 151.799 um above the south edge, and M8 and M9 are
left free. make views-check places the abstract on track in a test top, joins
M8 straps at a 40 um pitch to its M7 pins (60 via stacks for VDD and 80 for VSS
in run 13) and routes one net to a pin on each edge without a violation. The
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
input arc. The following table gives the arcs of run 16, whose counts are the
same at both corners and as in run 13. The insertion delays are the model's minimum and maximum
clock tree paths.

=========  =====  ====  ===============  ===================  ===================
Clock      Setup  Hold  Clock-to-output  Insertion, SS (ps)   Insertion, FF (ps)
=========  =====  ====  ===============  ===================  ===================
clk_core   154    153   154              274 to 437           171 to 272
clk_ctrl   31     30    30               418 to 442           243 to 262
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
gives the arrivals of run 16.

=======  =========  ====================  =====================
Mode     Clock      Late at SS (ps)       Early at FF (ps)
=======  =========  ====================  =====================
func     clk_core   434.305               220.612
func     clk_ctrl   459.869               237.803
shift    clk_core   451.493               241.802
shift    clk_ctrl   459.869               238.204
=======  =========  ====================  =====================

In func mode, for example, the channel inputs carry -max 844.305 ps and -min
220.612 ps, and ch_tready carries -max -24.305 ps and -min -220.612 ps. The make
rule checks the text of each file, and fails it on a command other than SDC, a
variable or tool path, a reference pin, or a signal port without both bounds.

make views-slack times the database of release 1.0 with the block's
constraints and with the hand-off file of each mode, one file and one corner a
session, and compares the slack of every port. make eco1-views-slack does the
same for release 1.1's files on the ECO's database. Setup slack at SS and hold
slack at FF agree port by port within 0.01 ps in both modes and both releases,
as the following table gives (release 1.0 from runs 13 and 16 alike, release
1.1 from run 16). The comparison fails on a copy of release 1.0's func file
whose first late input delay was changed.

=======  =====================  ==============  ===============  ===============  ===============
Mode     Check                  Ports compared  Untimed in both  Largest, 1.0     Largest, 1.1
=======  =====================  ==============  ===============  ===============  ===============
func     setup at SS            407             13               0.0006 ps        0.0002 ps
func     hold at FF             405             15               0.0003 ps        0.0003 ps
shift    setup at SS            93              327              0.0020 ps        0.0010 ps
shift    hold at FF             91              329              0.0003 ps        0.0004 ps
=======  =====================  ==============  ===============  ===============  ===============

In shift mode scan_en holds every scan flip-flop on its scan input, so the
functional inputs reach no register. OpenSTA also passes no clock edge through
a clock gate whose test enable is held high, so the outputs of gated registers
are untimed in shift mode as well (physical datasheet, section 8.2). Sign-off
times the gated registers.
