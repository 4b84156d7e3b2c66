===============================
STEVIA-ZFP integration notes
===============================

.. ---------------------------------------------------------------------------
.. integration.rst: clocks, resets, modes and hand-off views
.. ---------------------------------------------------------------------------

1. Outline and pins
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

VDD and VSS are pins on twenty vertical M7 straps each, at a pitch of 10 um.

2. Clocks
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
block's Liberty views do not show them to chip timing. The block's constraints
add the 20 ps to the uncertainty of these paths in both directions (50 ps for
setup and 28 ps for hold), and the chip's clock tree must be checked against
this limit.

3. Resets
=========

rst_core_n and rst_ctrl_n are asynchronous active-low inputs, one for each domain.
Each is asserted asynchronously and released through a two-stage synchronizer on
its own clock. The logic behind the synchronizers uses synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous reset. A domain's reset forces every
coarse clock gate of that domain open, so that gated flip-flops see reset edges.
What a reset of each domain alone does is given in section 6 of the interface
reference.

4. Modes
========

The block has a functional mode and a scan shift mode. In shift mode scan_en is
high, clk_core runs at 122.88 MHz and clk_ctrl at half that. Full scan uses eight
chains from scan_in[7:0] to scan_out[7:0]. Chains 0 to 6 hold the core domain and
shift on clk_core. Chain 7 holds the control domain and shifts on clk_ctrl, so
scan_in[7] and scan_out[7] are timed on clk_ctrl. No chain mixes the two clocks,
and no chain contains a reset synchronizer. Every clock gate is an ICG cell whose test
enable is tied to scan_en.

5. Port timing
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
drives 5 fF.

6. Power and IR drop
====================

The block's grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
the block's power pins. M8 and M9 belong to the chip. Static IR drop is analysed
with 3 mW for each SRAM macro, with the chip feeding the M7 straps where its M8
straps cross them. The chip's own drop adds to the block's, so the 3% limit on
each rail is shared between the levels. The block takes half of it: its own drop
must stay within 1.5% (10.5 mV at 0.7 V), and the chip's grid down to the
block's M7 pins has the other 1.5%. Run 9 measured 0.95% (6.6 mV) in the block,
with 43.2 mW of total power on the sustained workload, so the block keeps over
a third of its share in hand (run 6: 1.02%, 41.8 mW). The SRAM power is the 3 mW a macro above, not the
typical-only SRAM model's own figure, so the drop is an estimate.

The following table gives the power of the two windows of the bench's sustained
workload on the final database of run 9, with extracted parasitics at the
typical corner (scripts/power_ratio.py). SRAM power there comes from the
typical-only SRAM model, so it is an estimate and is kept apart. The idle
standard-cell power is 4.32% of the load figure (3.80% in run 6).

=====================  ===================  ==========  ==========
Window                 Standard cells (mW)  Clock (mW)  SRAMs (mW)
=====================  ===================  ==========  ==========
load, 9.4 to 54.9 us   22.347               4.795       4.191
idle, 55.9 to 59.0 us  0.966                0.775       0.516
=====================  ===================  ==========  ==========

7. Hand-off views
=================

make views builds the hand-off views from the routed database into build/views,
and its last step, make views-check, reads them back. The views of run 6 come
from a database that two passes of detailed route left with 3,505 router
violations, so they serve floorplanning and early timing at the chip level, not
tape-out.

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

IR analysis of the block used 3 mW for each of its four SRAMs.

7.1 Parasitics
--------------

The kit has one set of OpenRCX extraction rules, which holds a single process
corner, so maximum and minimum RC cannot be extracted apart. Sign-off times the
slow and the fast corner with this one extraction, and the hand-off carries it
once, as stevia_zfp.spef. Both timing models were written with it. In run 6 the
file matches sign-off's own extraction net for net.

7.2 Abstract
------------

The abstract has the block's outline of 198.342 x 153.36 um. VDD and VSS are
pins on twenty M7 straps each. The signal pins lie on M4 along the west edge
(channel stream) and the east edge (weights), and on M5 along the south edge
(control, clocks, resets and scan). M1 to M7 are obstructed over the block's
shapes, which end 151.331 um above the south edge, and M8 and M9 are left free
for the chip's grid. The block must be placed with its pins on the chip's M4
and M5 tracks, as place_macro does. make views-check places the abstract so in
a test top, joins M8 and M9 straps at a 40 um pitch to its M7 pins (140 via
stacks in run 6) and routes one pin on each edge without a violation.

7.3 Timing models
-----------------

Each model is written in an OpenROAD session of its own corner, because with
both corners loaded the fast model takes the slow clock-to-output. The models
are in func mode and come from the block's constraints without
set_driving_cell, which write_timing_model would otherwise count into every
input arc. The following table gives the arcs of run 6, which are the same at
both corners.

=========  =====  ====  ===============  ===================  ===================
Clock      Setup  Hold  Clock-to-output  Insertion, SS (ps)   Insertion, FF (ps)
=========  =====  ====  ===============  ===================  ===================
clk_core   154    153   154              279 to 416           172 to 256
clk_ctrl   31     30    30               404 to 423           236 to 248
=========  =====  ====  ===============  ===================  ===================

The resets carry a setup arc only, since their hold paths are false. No arc is
written for scan_en, which func mode holds low, for the inputs that reach no
logic (ch_tuser[15], ctl_araddr[1:0], ctl_awaddr[1:0], ctl_wdata[31:3] and
ctl_wstrb[3:1]), or for the outputs held low by tie cells (ctl_bresp, ctl_rresp
and nine bits of ctl_rdata). write_timing_model leaves set_timing_derate out,
so the arcs carry no derate, and the chip applies its own.

Every path from an input port ends at a flip-flop, and every path to an output
port starts at one, so no port arc runs through an SRAM. The SRAMs' clock pins
are sinks of the clk_core tree, and their load comes from the typical-only SRAM
model, so the clk_core insertion delays in the table are estimates.

7.4 Constraints
---------------

Each mode has one SDC file, in ps and fF, that stands alone. It holds plain SDC
commands only, and it names only the block's ports, its clocks and the SRAM's
library cell. The block's own constraints count each port delay from the mean
clock arrival at its registers, through a register's clock pin that the chip
does not see. The hand-off files count it from the clock port instead, with that
register's clock arrival added to an input delay and taken from an output delay.
A -max delay takes the late arrival at SS, and a -min delay the early arrival at
FF, since setup binds at the one and hold at the other. The following table
gives the arrivals of run 6.

=======  =========  ====================  =====================
Mode     Clock      Late at SS (ps)       Early at FF (ps)
=======  =========  ====================  =====================
func     clk_core   409.169               204.098
func     clk_ctrl   441.941               227.864
shift    clk_core   424.210               221.365
shift    clk_ctrl   441.430               227.466
=======  =========  ====================  =====================

In func mode, for example, the channel inputs carry -max 819.169 ps and -min
204.098 ps, and ch_tready carries -max 0.831 ps and -min -204.098 ps. Timed on
the database of run 6, the hand-off files give every port the same setup slack
at SS and the same hold slack at FF as the block's own constraints, in both
modes. The make rule checks the text of each file, and fails it on a command
other than SDC, a variable or tool path, a reference pin, or a signal port
without both bounds.
