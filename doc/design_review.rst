==========================
STEVIA-ZFP design review
==========================

.. ---------------------------------------------------------------------------
.. design_review.rst: plan review findings and their disposition
.. ---------------------------------------------------------------------------

1. Plan review
==============

The architecture plan was reviewed before design work against the requirements
alone, in three passes: ordinary operation, limits and mode changes, and budgets.
Each finding below has a failing case worked through the plan. No finding eased a
requirement. The last column names the bench run or flow run that covers the
finding; the runs are described in the verification document and in runs/.

1.1 Serious findings
--------------------

The serious findings and their fixes are listed in the following table.

====  ==========================================================  ========  ==========================================================  ==========================================
Id    Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ==========================================
R1    Clock gates keyed to "a subband is queued" miss the first   serious   Every coarse gate opens on its own activity (channel        bench runs backpressure (first subband
      subband after reset or an idle gap (channel SRAM gate shut        macro on a stream write or lane read, lanes, register       after reset and after an idle gap,
      during the write), close the output FIFO while beats wait         file and ERU on valid work, FIFO while not empty), and a    wt_tready low across the last beat)
      behind wt_tready = 0, and leave FIFO pointers random in           domain's reset forces its gates open.                       and the reset assertions; signoff
      reset because gated flip-flops see no reset edge.                                                                             gatesim from random and all-ones starts
R2    T = 1 (K = 16 or K = 4) has no product phase, so no         serious   With T = 1 the inner-matrix phase runs column groups        bench run sweep (T = 1, 2, 3 at K = 4,
      column-major C exists and the inverse phase reads the             outermost and writes C = 2I - X^-1 Z column-major through   5, 8, 13, 16), bit-exact
      channel copy Hb. Every weight is wrong.                           the register-file transposer. Phase tables for T = 1, 2,
                                                                        3 are in the specification.
R3    The packed diagonal Gram passes leave 10 entries spread     serious   The 16 entries of a diagonal block are assembled in a 4x4   bench runs sweep and workload, the
      over three passes, and the SRAM has no write mask. Four           register-file tile and written as four whole words.         subband_cycles figure
      passes a block instead add 256 cycles, about 9,286 in all.
R4    LANES in 3 to 6: the four-entry word feeds four lanes. At   serious   LANES is fixed at 4 by the word width. The first            first synthesis run record, cells by
      3 lanes the schedule needs about 17,600 cycles against            synthesis counts the design against the 50,000-cell         unit against the estimate
      12,067, at 5 and 6 at least 8,816 against 7,520 and 6,383.        estimate.
R5    A core reset after 100 of 256 weight beats ends the frame   serious   wt_tuser[15] marks the first beat of every subband. A       bench runs core_reset (during input and
      without TLAST, and the next 256 beats merge with it. A            core reset drops a partly received packet. A control        output), ctrl_reset (read outstanding),
      control reset between ctl_ar and ctl_rvalid hangs the             reset loses an outstanding response, and the master shares  both_resets, access in the first cycle
      master.                                                           rst_ctrl_n. Both are stated in the interface reference.     after each release
R6    A one-cycle drop pulse launched on a core edge that         serious   Events are counted and held in the core domain and read     bench run malformed (drops on both
      coincides with a control edge is missed by both control           as levels. A W1C is a one-control-cycle level that the      clock phases, back to back, counts and
      edges, so two drops can count as zero or one. A one-cycle         core edge-detects.                                          interrupt checked exactly)
      control command is seen on two core edges.
R7    The floorplan turned u_mat1 away from its 2,500 accesses    serious   Face-to-face macro pairs on the north edge (u_chan0 MY,     trial placement run: utilization, macro
      a subband, the space between the macro pairs could not            u_chan1 R0, u_mat0 MY, u_mat1 R0) with 16 um channels,      orientation and pin-side check,
      hold the lanes and register file, and the example core            lanes and register file in the band south of the macros,    congestion map and layout picture
      was at 50%, not 54%.                                              core sized from synthesis for 54% at 1.3:1.
====  ==========================================================  ========  ==========================================================  ==========================================

1.2 Minor findings
------------------

The minor findings and their resolutions are listed in the following table.

====  =============================================================  =============================================================  ===============================
Id    Finding                                                        Resolution                                                     Covered by
====  =============================================================  =============================================================  ===============================
m1    Conjugating a full-scale negative Q (-32768) does not fit.     Conjugation is taken inside the product terms. The Gram        bench run degenerate (-32768)
                                                                     mirror is the one negation, and it saturates.
m2    The inverse phase paired C column c with X^-1(j, c-1..c+1).    C column k is paired with X^-1(j, k), k = j-1..j+1.             bench run sweep
m3    Computing the upper triangle and mirroring could differ from   Z is computed and rounded once for j >= k, and the mirror is   bench run degenerate (full
      the model by 1 LSB where a saturated Q part is mirrored.       sat(-Q). Model and RTL follow the same rule.                   scale channel)
m4    The identity of I + B cannot be added at the store, since      I + B is formed on the register-file load path and F = I + S   bench runs sweep and workload
      the broadcast rows are loaded from stored B.                   at the store. B has 14 fraction bits, so 1 + B(i, i) fits.
m5    The register file holds 63 of 64 entries in the product       The band is held as 31 values. Tile read-back uses R1 to R3.   bench run workload
      phase only if the band is kept as 31 values.
m6    The square phase need not steal cycles for broadcast rows.     Row i+1 of B is captured from the operand path.                subband_cycles figure
m7    The unit estimates leave out scan, the clock tree and hold     About 55,000 placed cells expected. The cell ceiling is        first synthesis run record
      buffers.                                                       twice the estimate.
m8    The SRAM interface and sequencer were under no coarse gate.    The SRAM interface is gated on activity. Port registers sit    idle power script (later landing)
                                                                     on ungated branches or within the port-skew bar.
m9    ERU reads of u_mat0 for the last elimination steps collide     The ERU takes its inputs from the lane store path as the       bench runs sweep and workload
      with lane reads.                                               Gram produces them, and never reads an SRAM.
m10   T = 3 intermediates all in u_mat1 cost about 320 stall         S = B^2 goes to u_mat0. The slot map keeps every phase to      bench run sweep (T = 3)
      cycles.                                                        one access a macro a cycle.
m11   An isolated subband takes about 9,290 cycles from first        The limit is the sustained interval (exit criterion 1). The    workload run
      beat in to last beat out.                                      specification gives latency separately.
m12   A control reset alone returns the registers to defaults and   Stated in the interface reference.                              bench run ctrl_reset
      the next subband waits to be enabled.
====  =============================================================  =============================================================  ===============================

2. Changes to the plan
======================

Work after the review found the faults below in the plan, or changed it for a
reason given with its case. Each change was worked through the same way.

====  ==============================================================  ========  ==============================================================  ===============================
Id    Failing case                                                    Severity  Fix                                                             Covered by
====  ==============================================================  ========  ==============================================================  ===============================
A1    K = 5: users 5 to 7 are padding with a zero channel, so         serious   Padding pivots (i >= K) give r_i = 0, l_i = 0 and s_i = 0      bench run sweep (K = 5, 13),
      Z(5,5) = 0 and the plan's rule for a non-positive pivot sets              without a flag. Padding rows of B are then identity rows, and   PIVOT flag checked clear
      the sticky flag on every subband whose K is not a multiple of             padding weights come out as zero.
      4, and puts the largest reciprocal on the padding diagonal.
A2    The requirement's throughput formula, 34,100/4 + 700, gives     minor     The design targets 9,225 cycles. The locked limit of 9,250     workload run, subband_cycles
      9,225 cycles, while its text and the locked limit say 9,250.              stands as the bound that sign-off checks.
A3    T = 3 with P = (I + B) F stored in u_mat1 and then C = P G:      minor     C = (I + B) Q with Q = F G. Q is formed with G words as         bench run sweep (T = 3)
      the second product reads its operand G and the broadcast rows             operands and rows of F from u_mat0, and the last product is
      of P from u_mat1 in the same cycles, two reads of one                     the T = 2 product with F replaced by Q.
      single-port macro.
A4    The band of X^-1 parked in u_mat0 s1 while the register file   minor     The register file holds the band from the ERU onwards. During    bench run workload
      holds the Gram's user row costs SRAM traffic and a move.                  the Gram it also holds the broadcast ring and one 4x4 tile,
      The Gram's broadcast needs only a short ring of entries.                  55 of 64 entries.
====  ==============================================================  ========  ==============================================================  ===============================
