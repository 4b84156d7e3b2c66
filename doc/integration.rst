===============================
STEVIA-ZFP integration notes
===============================

.. ---------------------------------------------------------------------------
.. integration.rst: clocks, resets, modes and hand-off views
.. ---------------------------------------------------------------------------

1. Clocks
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

2. Resets
=========

rst_core_n and rst_ctrl_n are asynchronous active-low inputs, one for each domain.
Each is asserted asynchronously and released through a two-stage synchronizer on
its own clock. The logic behind the synchronizers uses synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous reset. A domain's reset forces every
coarse clock gate of that domain open, so that gated flip-flops see reset edges.
What a reset of each domain alone does is given in section 6 of the interface
reference.

3. Modes
========

The block has a functional mode and a scan shift mode. In shift mode scan_en is
high, clk_core runs at 122.88 MHz and clk_ctrl at half that. Full scan uses eight
chains from scan_in[7:0] to scan_out[7:0]. Chains 0 to 6 hold the core domain and
shift on clk_core. Chain 7 holds the control domain and shifts on clk_ctrl, so
scan_in[7] and scan_out[7] are timed on clk_ctrl. No chain mixes the two clocks,
and no chain contains a reset synchronizer. Every clock gate is an ICG cell whose test
enable is tied to scan_en.

4. Port timing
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

5. Power and IR drop
====================

The block's grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
the block's power pins. M8 and M9 belong to the chip. Static IR drop is analysed
with 3 mW for each SRAM macro, with the chip feeding the M7 straps where its M8
straps cross them. The chip's own drop adds to the block's, so the 3% limit on
each rail is shared between the levels.

6. Hand-off views
=================

The hand-off consists of the GDS, a LEF abstract, the gate-level netlist,
Liberty timing views for the slow and fast corners, SPEF parasitics and the
constraints by mode. make views builds them into build/views from the routed
database. The views of run 6 come from a database that two passes of detailed
route left with 3,505 router violations, so they serve floorplanning and early
timing at the chip level, not tape-out. The SRAM power figure used for IR
analysis is 3 mW a macro.
