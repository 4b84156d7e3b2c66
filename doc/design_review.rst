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

====  ==============================================  ========  ==============================================  ==================================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==================================
R1    Clock gates keyed to "a subband is queued"      serious   Every coarse gate opens on its own activity     bench run backpressure (first
      miss the first subband after reset or an idle             (channel macro on a stream write or lane read,  subband after reset and after an
      gap (channel SRAM gate shut during the write),            lanes, register file and ERU on valid work,     idle gap, wt_tready low across the
      close the output FIFO while beats wait behind             FIFO while not empty), and a domain's reset     last beat) and the reset
      wt_tready = 0, and leave FIFO pointers random             forces its gates open.                          assertions; signoff gatesim from
      in reset because gated flip-flops see no reset                                                            random and all-ones starts
      edge.
R2    T = 1 (K = 16 or K = 4) has no product phase,   serious   With T = 1 the inner-matrix phase runs column   bench run sweep (T = 1, 2, 3 at K
      so no column-major C exists and the inverse               groups outermost and writes C = 2I - X^-1 Z     = 4, 5, 8, 13, 16), bit-exact
      phase reads the channel copy Hb. Every weight             column-major through the register-file
      is wrong.                                                 transposer. Phase tables for T = 1, 2, 3 are
                                                                in the specification.
R3    The packed diagonal Gram passes leave 10        serious   The 16 entries of a diagonal block are          bench runs sweep and workload, the
      entries spread over three passes, and the SRAM            assembled in a 4x4 register-file tile and       subband_cycles figure
      has no write mask. Four passes a block instead            written as four whole words.
      add 256 cycles, about 9,286 in all.
R4    LANES in 3 to 6: the four-entry word feeds      serious   LANES is fixed at 4 by the word width. The      first synthesis run record, cells
      four lanes. At 3 lanes the schedule needs                 first synthesis counts the design against the   by unit against the estimate
      about 17,600 cycles against 12,067, at 5 and 6            50,000-cell estimate.
      at least 8,816 against 7,520 and 6,383.
R5    A core reset after 100 of 256 weight beats      serious   wt_tuser[15] marks the first beat of every      bench runs core_reset (during
      ends the frame without TLAST, and the next 256            subband. A core reset drops a partly received   input and output), ctrl_reset
      beats merge with it. A control reset between              packet. A control reset loses an outstanding    (read outstanding), both_resets,
      ctl_ar and ctl_rvalid hangs the master.                   response, and the master shares rst_ctrl_n.     access in the first cycle after
                                                                Both are stated in the interface reference.     each release
R6    A one-cycle drop pulse launched on a core edge  serious   Events are counted and held in the core domain  bench run malformed (drops on both
      that coincides with a control edge is missed              and read as levels. A W1C is a one-control-     clock phases, back to back, counts
      by both control edges, so two drops can count             cycle level that the core edge-detects.         and interrupt checked exactly)
      as zero or one. A one-cycle control command is
      seen on two core edges.
R7    The floorplan turned u_mat1 away from its       serious   Face-to-face macro pairs on the north edge      trial placement runs 2a and 2b:
      2,500 accesses a subband, the space between               (u_chan0 MY, u_chan1 R0, u_mat0 MY, u_mat1 R0)  utilization, macro orientation and
      the macro pairs could not hold the lanes and              with 16 um channels, lanes and register file    pin-side check, congestion and the
      register file, and the example core was at                in the band south of the macros, core sized     SRAM net lengths
      50%, not 54%.                                             from synthesis for 54% at 1.3:1.
====  ==============================================  ========  ==============================================  ==================================

1.2 Minor findings
------------------

The minor findings and their resolutions are listed in the following table.

====  ==============================================  ==============================================  ==================================
Id    Finding                                         Resolution                                      Covered by
====  ==============================================  ==============================================  ==================================
m1    Conjugating a full-scale negative Q (-32768)    Conjugation is taken inside the product terms.  bench run degenerate (-32768)
      does not fit.                                   The Gram mirror is the one negation, and it
                                                      saturates.
m2    The inverse phase paired C column c with        C column k is paired with X^-1(j, k), k =       bench run sweep
      X^-1(j, c-1..c+1).                              j-1..j+1.
m3    Computing the upper triangle and mirroring      Z is computed and rounded once for j >= k, and  bench run review (Q parts of
      could differ from the model by 1 LSB where a    the mirror is sat(-Q). Model and RTL follow     -32768, -32767 and 32767 below
      saturated Q part is mirrored.                   the same rule.                                  the diagonal)
m4    The identity of I + B cannot be added at the    I + B is formed on the register-file load path  bench runs sweep and workload
      store, since the broadcast rows are loaded      and F = I + S at the store. B has 14 fraction
      from stored B.                                  bits, so 1 + B(i, i) fits.
m5    The register file holds 63 of 64 entries in     The band is held as 31 values. Tile read-back   bench run workload
      the product phase only if the band is kept as   uses R1 to R3.
      31 values.
m6    The square phase need not steal cycles for      Row i+1 of B is captured from the operand       subband_cycles figure
      broadcast rows.                                 path.
m7    The unit estimates leave out scan, the clock    The planned size is corrected from synthesis    runs 1 and 2b
      tree and hold buffers.                          in the specification. The cell ceiling is
                                                      twice the plan's estimate.
m8    The SRAM interface and sequencer were under no  The SRAM interface is gated on activity. Port   idle power check on the clock-tree
      coarse gate.                                    registers sit on ungated branches or within     database (run 3) and on the final
                                                      the port-skew bar.                              database of run 13 (4.30%); port
                                                                                                      skew at sign-off of run 13
m9    ERU reads of u_mat0 for the last elimination    The ERU takes its inputs from the lane store    bench runs sweep and workload
      steps collide with lane reads.                  path as the Gram produces them, and never
                                                      reads an SRAM.
m10   T = 3 intermediates all in u_mat1 cost about    S = B^2 goes to u_mat0. The slot map keeps      bench run sweep (T = 3)
      320 stall cycles.                               every phase to one access a macro a cycle.
m11   An isolated subband takes about 9,290 cycles    The limit is the sustained interval (exit       workload run
      from first beat in to last beat out.            criterion 1). The specification gives latency
                                                      separately.
m12   A control reset alone returns the registers to  Stated in the interface reference.              bench run ctrl_reset
      defaults and the next subband waits to be
      enabled.
====  ==============================================  ==============================================  ==================================

2. Changes to the plan
======================

Work after the review found the faults below in the plan, or changed it for a
reason given with its case. Each change was worked through the same way.

====  ==============================================  ========  ==============================================  ==================================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==================================
A1    K = 5: users 5 to 7 are padding with a zero     serious   Padding pivots (i >= K) give r_i = 0, l_i = 0   bench run sweep (K = 5, 13), PIVOT
      channel, so Z(5,5) = 0 and the plan's rule for            and s_i = 0 without a flag. Padding rows of B   flag checked clear
      a non-positive pivot sets the sticky flag on              are then identity rows, and padding weights
      every subband whose K is not a multiple of 4,             come out as zero.
      and puts the largest reciprocal on the padding
      diagonal.
A2    The requirement's throughput formula, 34,100/4  minor     The design targets 9,225 cycles. The locked     workload run, subband_cycles 8,946
      + 700, gives 9,225 cycles, while its text and             limit of 9,250 stands as the bound that sign-
      the locked limit say 9,250.                               off checks.
A3    T = 3 with P = (I + B) F stored in u_mat1 and   minor     C = (I + B) Q with Q = F G. Q is formed with G  bench run sweep (T = 3)
      then C = P G: the second product reads its                words as operands and rows of F from u_mat0,
      operand G and the broadcast rows of P from                and the last product is the T = 2 product with
      u_mat1 in the same cycles, two reads of one               F replaced by Q.
      single-port macro.
A4    The band of X^-1 parked in u_mat0 s1 while the  minor     The register file holds the band from the ERU   bench run workload
      register file holds the Gram's user row costs             onwards. During the Gram it also holds a one-
      SRAM traffic and a move. The Gram's broadcast             entry broadcast ring and one 4x4 tile.
      needs only a short ring of entries.
A5    The plan's single read-capture register per     minor     None: routed timing is met at sign-off.         run 2b; sign-off of run 13 (setup
      SRAM port group puts zfp_mem between the                  Capture registers in each channel are the fix   +7.9 ps at SS), and the SRAM net
      pairs, so the channel SRAMs' data crosses the             if a later change needs them.                   lengths of run 13 in the physical
      core (mean net 70 um on u_chan0 against 17 um                                                             datasheet
      on u_mat1).
A6    A core reset whose pin falls after a core-only  serious   CORE_RESET is bit 3 of the core's status        bench run status_reset; make
      edge, with a STATUS read accepted on the next             register, reset value 0x8. ctl_rdata, wt_tuser  check-resets on the synthesized
      edge: CORE_RESET came from the pin through the            and wt_tlast lose their reset, and wt_tuser     netlist
      synchronizer's preset, the levels cleared a               and wt_tlast are gated with wt_tvalid.
      core edge later, and the read gave 0xB. The
      same path took an edge asynchronous to
      clk_ctrl to the port register ctl_rdata[3].
A7    A weights output started only while the         minor     desc_count + 1 <= free_count, since the         bench run fifo_depth; cycle counts
      descriptor count + 1 < free_count, so after a             write-back pushes a beat on the edge that       of the workload and review runs
      long stall the FIFO gave seven beats, not                 retires its descriptor.
      eight.
A8    IR drop fed from four straps of each rail at    serious   Sign-off feeds each rail at its worst height,   sign-off ir of run 20; alignments
      one height, while the chip may place the block            three straps, against 1.5%.                     in its record; sign-off ir of
                                                                                                                run 21 (1.025%)
      at any height under straps 40 um apart, where
      three straps of a rail cross it, and the bar
      was the whole 3% instead of the block's 1.5%.
====  ==============================================  ========  ==============================================  ==================================

3. Second plan review
=====================

A second reading of the plan against the requirements gave the four cases
below. Each was worked through the design as it stands and given a test or a
timing check. Three had already been settled by earlier changes and hold, and
one needed a new constraint.

====  ==============================================  ========  ==============================================  ==================================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==================================
B1    Users 0 and 4 correlated, with the Q part of    serious   Already settled by m1 and m3: the lower         bench run review, bit-exact, with
      Z(4,0) at -32768. Plain negation in the                   triangle is rounded and stored, and the mirror  Q parts of -32768 (clamped and
      mirror keeps -32768 with the wrong sign, and              is the one saturating negation, -32768          exact), -32767 and 32767 in
      a model that rounds the other triangle                    becoming 32767, in RTL and model. No earlier    diagonal and off-diagonal blocks
      disagrees by one LSB. Random channels seldom              case reached a saturated Q below the diagonal,
      reach it.                                                 so a directed case was added.
B2    clk_ctrl reaches its port 25 ps after           serious   The chip must keep the two clock ports within   constraints: inter-clock
      clk_core. A crossing path signed off at zero              20 ps. The constraints add 20 ps to the setup   uncertainty of 50 ps setup and
      hold slack then fails by 17 ps in silicon,                and hold uncertainty of every path between the  28 ps hold in both directions,
      and the block's Liberty view does not show                clocks, and the limit is stated in the          timed in every later run
      these internal paths to chip timing.                      interface reference and integration notes.
B3    K = 16, T = 3 with both intermediates of the    serious   Already settled by A3: Q = F G is formed with   bench run review, four three-term
      series in u_mat1: the second product reads                G as operand words and rows of F from u_mat0,   subbands back to back, bit-exact,
      operand and broadcast rows from one single-               and C = (I + B) Q is the two-term product with  11,047 cycles each
      port macro, at least 320 collisions in 1,024              Q in place of F. The model uses the same
      cycles.                                                   order.
B4    A 6-user subband after a 16-user one: the       minor     Already specified: channel entries of users K   bench run review, 5, 6, 7 and 14
      second beat of each antenna has places for                to 4G-1 are ignored, and their weights are      users with full-range padding
      users 6 and 7. If those rows keep old values,             zero. Padding pivots give zero rows of X^-1,    entries after 16-user subbands,
      weights of absent users carry stale, nonzero              so padding weights are zero whatever the        at T = 1, 2 and 3
      data.                                                     entries hold.
====  ==============================================  ========  ==============================================  ==================================


4. Clock plan review, release 1.2
=================================

The clock plan of release 1.2 (section 6.5 of the physical implementation) was
reviewed with the requirements alone, by the same method. The review found one
serious and four minor faults, given below with the fix and the run that covers
each.

====  ==============================================  ========  ==============================================  ==================================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==================================
C1    The plan's own mean, 375 ps on placement        serious   None within the power target: SLVT tree         sign-off of run 18,
      estimates, scaled by release 1.1's ratio of               buffers reach about 296 ps but raise the clock  clock_arrival_clk_core_func_SS_ns;
      sign-off to estimate (0.910), gives 341 ps at             network's power by 12%. The target stays open   attempts in the record of run 17
      sign-off, 41 ps over the target of 300 ps.                with its three attempts and figures, and the
                                                                chip's latency is stated in the integration
                                                                notes.
C2    The level table adds to 310 to 360 ps for the   minor     The table gives each level's measured range,    record of run 17, level table
      deepest branch, which cannot give a mean of               and the mean is the balance point of the
      375 ps when every branch is balanced to the               latest branch, which the table now names.
      latest.
C3    Edits after the tree builder's balance are not  minor     Each buffer may now lose at most 1 ps (9 ps on  sign-off of run 18, clock_skew_ns
      balanced again: delay cells come in 31 ps                 the deepest branch) and keeps its output slew   and clock_slew_ps
      steps, each resize may add 2 ps along up to 9             under 60 ps at SS. Chains are trimmed to the
      levels, and a leaf at 53 ps at TT may cross               nearest step and then returned one cell at a
      57 ps.                                                    time to the buffer while more than 7 ps slow.
                                                                Run 17 missed the skew by 0.4 ps through three
                                                                registers left on inner tree nets, which now
                                                                move to a leaf (record of run 18).
C4    The timing budget of section 6.4 leaves out     minor     None needed: sign-off times every path with     sign-off of run 18, setup and hold
      OCV on the unshared tree, about 21 to 28 ps               5% OCV and reconvergence credit on extracted    in both modes at SS, TT and FF
      between gated branches and 34 ps on crossings.            parasitics, and the repair works on the same
                                                                derates. The budget is a pre-layout estimate.
C5    The plan says that netlist and placement are    minor     Stated: 162 gates become ICGx4 and move to      sign-off of run 18, equiv and
      kept, while 162 gates change size and place               their trees, and the chains are stitched        placement
      and the scan chains are stitched again.                   again. The logic and the other cells' places
                                                                are those of release 1.1.
====  ==============================================  ========  ==============================================  ==================================

The review also raised points that it could not show as faults. Gate enables
lose the gate's early clock, about 210 ps for a coarse gate, and setup repair
closes them as before. The hold buffer count is now taken by the repair's naming
rule, which leaves the tree's delay cells out. The chains are stitched by clock
arrival, not by leaf, so that their length and their hold buffers are both
measured in run 17.
