===============================
STEVIA-ZFP verification
===============================

.. ---------------------------------------------------------------------------
.. verification.rst: top-level testbench, runs and checks
.. ---------------------------------------------------------------------------

1. Testbench
============

The top-level testbench (``stevia_zfp_tb``) instantiates the design once as
``dut`` and drives only its ports. It was written from the specification and the
interface reference, and its expected weights come from the bit-exact model.
model/gen_cases.py writes the case files in tests/cases, and the bench reads them
with ``$readmemh``. Each file holds 160-bit words: tdata in bits 127:0, tuser in
143:128, tlast in 144 and, on weight beats, the subband's expected pivot flag in
145. The .txt file beside each case lists its subbands.

clk_core runs at the period given by ``+period_ns`` and clk_ctrl at twice that
period, with its rising edges on every other rising edge of clk_core. Both clocks
change in one process. The bench samples every port 2 ps before each rising
edge and drives 2 ps after it, so no result depends on how the simulator orders
processes at an edge. Resets are asserted and released a quarter cycle away from
any edge.

The bench keeps its own expected state of the core domain: the subbands committed
and not yet returned, DONE_COUNT, DROP_COUNT, LAST_TAG and the IRQ_STATUS bits. It
updates that state from the beats it sees accepted, by the packet rules of the
interface reference, and clears it when the core domain enters reset. The
registers are read and compared at quiet points, at least 24 core cycles after the
last event.

2. Runs
=======

Each run is selected by ``+test=NAME``. All twelve together take about 7 s of
wall time on the RTL (about 1 minute in sign-off, with the build). Twelve is the
most that the sign-off bench takes. The runs and
the review findings they cover are listed in the following table.

============  ========================================================================  ============
Run           Content                                                                   Findings
============  ========================================================================  ============
workload      six 16-user, two-term subbands back to back, wt_tready high, then 4,000   R3, m4, m5,
              idle cycles with the clocks running and nothing queued                    m6, m9, m11
sweep         K = 4, 5, 8, 13, 16 by T = 1, 2, 3, with 5% gaps on the channel stream    R2, R3, m2,
                                                                                        m10, A1, A3
degenerate    all-zero user, a copied user with a negative pivot, an all-zero channel   m1, m3
              (PIVOT flag), full-scale and -32768 channels (saturation); registers
              read before and after the last beat of each subband
backpressure  first subband offered while the core is in reset, random wt_tready,       R1
              output stalled with the FIFO full, a subband after 3,000 idle cycles,
              wt_tready low across the last four beats of the last subband
malformed     single-beat drops on a clk_ctrl edge, between edges and seven back to     R6
              back, beat count one short and one long, TLAST early and 20 beats late,
              USERS 0, 3, 17, 31 and TERMS 0, TUSER changing after the first beat,
              done and drop in the same core cycle, DROP_COUNT wrapping at 2^16
core_reset    core reset 100 beats into a packet (rest dropped as a new packet),        R5
              during output with the FIFO full, and while a frame streams, clean
              subbands after
ctrl_reset    control reset with a read response held and with a write response held,   R5, m12
              a read and a write in the first control cycle after release, the
              subband in computation completes and the next waits for ENABLE
both_resets   both resets in mid-traffic, released core first and control first, with   R5
              a beat and an AXI4-Lite access in the first cycle after each release
registers     reset values, unmapped offsets and byte offsets, read-only registers,     R6, m12
              write strobes, data before address, reads on, before and after the
              edge on which a write acts, held responses, IN_FULL, W1C (also with
              no strobes), IRQ_ENABLE, ENABLE cleared in computation
review        Gram Q parts of -32768 (clamped and exact), -32767 and 32767 with their   m3, A1, A3,
              mirrors, in diagonal and off-diagonal blocks, 5, 6, 7 and 14 users with   m10
              full-range padding entries after 16-user subbands at T = 1, 2 and 3,
              four 16-user three-term subbands back to back with wt_tready high
status_reset  core reset in mid-computation with STATUS reads taken on the first        R5
              clk_ctrl edge after the pin falls, 300, 700 or 900 ps after a core-only
              edge and after a clk_ctrl edge, later reads in reset, a clean subband
              after release
fifo_depth    K = 16, 4 and 9 at T = 1 with wt_tready low for 600 cycles after three    --
              beats, then eight beats taken back to back
============  ========================================================================  ============

The workload run prints ``FIGURE subband_cycles N``, the longest interval in
clk_core cycles between the last weight beats of consecutive subbands. Every
interval counts, because the second packet is already loaded when the first
subband finishes. Each interval must be exactly 8,946 cycles, and the first
subband, which finds the core idle, must take exactly 9,215 cycles from the
acceptance of its first channel beat to the taking of its last weight beat. Both
counts are given in section 4.8 of the specification. The run also prints the load
window (``load_start_ns`` at the last beat of the first subband, ``load_end_ns``
at the last beat of the last) and the idle window (``idle_start_ns`` 1,000 cycles
after that, ``idle_end_ns`` 3,000 cycles later).

The review run prints ``FIGURE t3_subband_cycles N``, the longest interval between
the last weight beats of its four three-term subbands, counted in the same way.
Each of the three intervals must be exactly 11,047 cycles, as section 4.8 of the
specification gives, and no limit applies. The run writes its subbands from three
case files, with review_mirror for the Gram entries, review_padding for the
padding entries and review_series for the three-term subbands.

3. Checks
=========

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
``BENCH FAIL`` line with the run, the step, the time and the values seen and
expected. The checks are listed in the following table.

====================================  =================================================================
Check                                 Rule
====================================  =================================================================
weight beats                          tdata, tuser and tlast of every beat equal the model's file
unexpected beat                       no weight beat while no subband is expected
core ports in reset                   ch_tready and wt_tvalid low from the fall of rst_core_n to the
                                      second rising clk_core edge after it rises
control ports in reset                ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid and
                                      ctl_irq low over the same span of rst_ctrl_n and clk_ctrl
first cycle after release             ch_tready high, and ctl_awready, ctl_wready and ctl_arready high
unknown outputs                       no output unknown outside reset, wt_tdata only in a valid beat
                                      (four-state simulators only)
weight stream stability               wt_tvalid, wt_tdata, wt_tuser and wt_tlast held until taken
response stability                    ctl_rvalid and ctl_rdata held until taken, ctl_bvalid held
response order                        no response without a request, no new address of a kind while
                                      a response of that kind is outstanding, every response OKAY
registers                             values read against the bench's expected state
ctl_irq                               equal to any bit of IRQ_STATUS and IRQ_ENABLE at quiet points
sustained interval                    every workload interval 8,946 cycles, while sign-off holds the
                                      figure to 9,250
single-subband latency                first workload subband 9,215 cycles from its first channel beat to
                                      its last weight beat
three-term interval                   every review interval between three-term subbands 11,047 cycles
watchdog                              every wait has a time-out, and each run has a cycle limit
====================================  =================================================================

4. Checks seen to fail
======================

Every check was seen to fail once. Two sources of bad input were used: a copy of
the case files with single bits flipped, run against the RTL, and a behavioural
stand-in of the interface with one fault at a time, which is kept in the build
folder and not in the repository. For the review run, a copy of the model with one
fault wrote the expected weights again, the channel files were kept, and the run
was made on the RTL. The cycle-count checks were seen to fail with a copy of the
bench whose expected count was changed by one, run on the RTL, and with the start
mutant of section 5 written into the sequencer by hand. The fault and the first
failing line are given in the following table.

==========================================  ============  ==============================================================
Fault                                       Run           First failure
==========================================  ============  ==============================================================
expected tdata bit 0 flipped                sweep         TDATA ...f31d, expected ...f31c
expected tuser bit 3 flipped                sweep         TUSER 0x2420, expected 0x2428
expected tlast cleared                      sweep         TLAST 1, expected 0
one weight bit flipped                      sweep         TDATA ...fdd4, expected ...fcd4
last beat without wt_tlast                  sweep         TLAST 0, expected 1
a subband sent twice                        sweep         TDATA of the next subband wrong
ch_tready not gated in reset                core_reset    ch_tready is high while the core is in reset
wt_tvalid not gated in reset                core_reset    wt_tvalid is high while the core is in reset
ch_tready one cycle late after release      core_reset    ch_tready is low in the first cycle after release
AXI4-Lite ready not gated in reset          ctrl_reset    an AXI4-Lite ready is high in control reset
read response kept through control reset    ctrl_reset    an AXI4-Lite response is valid in control reset
ctl_irq not gated in reset                  ctrl_reset    ctl_irq is high in control reset
readies one cycle late after release        ctrl_reset    readies 000 in the first cycle after release
ENABLE kept through control reset           ctrl_reset    CTRL read 1 after control reset, expected 0
weight beat changes while stalled           backpressure  weight beat changed before it was taken
wt_tvalid drops while stalled               backpressure  wt_tvalid fell before the beat was taken
spurious ctl_rvalid                         registers     ctl_rvalid is high with no read outstanding
SLVERR write response                       registers     write response 2, expected OKAY
read address taken with a response held     registers     read address accepted while a response outstanding
write address taken with a response held    registers     write address accepted while a response outstanding
read data changes while held                registers     read response changed before it was taken
subband starts without ENABLE               registers     STATUS read 3, expected 2
W1C ignored                                 registers     IRQ_STATUS read 1, expected 0
write acting on the edge that takes it      registers     read at offset 1 from the write returned 0x3
address bits 11:5 not decoded               registers     CTRL read 1, expected 0
drops on one clock phase lost               malformed     IRQ_STATUS read 0, expected 2
PIVOT never set                             degenerate    IRQ_STATUS read 1, expected 5
LAST_TAG bit 0 wrong                        sweep         LAST_TAG read 0x2f, expected 0x2e
core reset keeps the counters               core_reset    IRQ_STATUS read 3, expected 2
CORE_RESET from the pin, levels a cycle     status_reset  STATUS 0x0000000b with CORE_RESET, expected 0x00000008
late (RTL of commit c1ede8d)
output FIFO credit one beat short (RTL of   fifo_depth    K 16: 7 beats back to back after the stall, expected 8
commit c1ede8d)
expected pre-reset levels 0x1               status_reset  STATUS 0x00000003, expected 0x00000001, 0 or 0x00000008
CORE_RESET a clk_core edge after the        status_reset  read taken 2 core edges after the fall: STATUS 0x00000000, expected 0x00000003 or 0x00000008
levels
no lag allowed after the fall               status_reset  read taken 1 core edges after the fall: STATUS 0x00000003, expected 0x00000008
expected tdata bit 0 flipped                fifo_depth    subband tag 0x90 beat 100: TDATA ...0c35, expected ...0c34
CORE_RESET bit stuck low                    core_reset    STATUS in core reset read 0, expected 8
no subband ever starts                      workload      timed out with 2 subbands still expected
case files missing                          registers     case workload did not load
wt_tdata unknown after reset (Icarus)       registers     a core-domain output is unknown after reset
model mirror of -32768 not saturated        review        tag 0x60 beat 0 TDATA ...02a8, expected ...05c8
model takes padding users as users          review        tag 0x71 beat 1 TDATA 0000..., expected 0834...
expected sustained interval 8,945           workload      subband_cycles from subband 0 to 1 is 8946, expected 8945
expected single-subband latency 9,216       workload      single-subband latency is 9215 cycles, expected 9216
expected three-term interval 11,048         review        t3_subband_cycles from subband 0 to 1 is 11047, expected 11048
Gram start held until results drain         workload      subband_cycles from subband 0 to 1 is 8956, expected 8946
(mutant 95)
Gram start held until results drain         review        t3_subband_cycles from subband 0 to 1 is 11057, expected 11047
(mutant 95)
==========================================  ============  ==============================================================

5. Mutants
==========

The sign-off mutant check was run with the ten runs, as ``signoff run
signoff/stevia_zfp.toml --only bench,mutants -j 3`` with the default draw, on
the RTL of commit bd8a0d5 and again on that of ab9fc61, which carries the
one-bit matrix select of the write-back unit. Both runs drew the same mutants
with the same verdicts. Each caught 47 of 50 mutants, 29 of the 30 drawn over
all modules and 18 of the 20 drawn in control logic. Two further mutants were
set aside by the check's rule for RAM pins and redrawn, and one was proved
equivalent. A survivor that held LAST_TAG bit 15 at zero was answered earlier by
giving the odd subbands of the degenerate case complemented tags. Mutant 95,
which sets the sequencer's wait_quiet at the start of a subband, was answered by
the exact cycle counts of section 2. It holds the Gram until the results of the
previous weights phase have drained, so each workload interval grows to 8,956
cycles, each three-term interval to 11,057 and the latency of the first subband
to 9,216. The sign-off check now catches it in the workload run. The survivors
that remain are listed in the following table.

======  ============================================  =============================================================
Mutant  Change                                        Reason no run fails
======  ============================================  =============================================================
10      ERU clock-gate enable stuck at 1              The gate stays open in every cycle. The extra edges reach
                                                      only registers that the ERU writes again before a step reads
                                                      them (Booth digits, operand select, carry-save and product
                                                      registers, and m, n and bad of the reciprocal), so no port
                                                      changes.
100     ERU busy with x_pend inverted                 The busy flag feeds only the ERU clock-gate enable, which
                                                      also takes band_valid, and band_valid is high whenever
                                                      x_pend is. The gate is then always open, as with mutant 10.
                                                      STATUS.BUSY comes from the sequencer and is not affected.
                                                      Written in by hand, all ten runs passed with the same cycle
                                                      counts as the RTL.
105     register-file W0 address compare stuck at 0   W0 writes only entry 31 and the serializer's capture
        (entry 30)                                    addresses. Each capture starts at a multiple of four with
                                                      address bit 5 set and writes four entries, so W0 reaches
                                                      only entries 31 to 63. No input at the ports makes W0
                                                      write entry 30.
======  ============================================  =============================================================

No bench that counts for the sign-off check can catch these three. Such a bench
drives and watches only the ports of the device, and the first two change nothing
but the clock activity inside the ERU. The third needs a W0 write that no input
sequence produces. The check counts only benches of stevia_zfp, so a bench of the
register file cannot count there either. The two checks of section 5.1 catch all
three mutants outside the sign-off count, where they stay survivors. The bars of
26 of 30 and 14 of 20 are met with them.

5.1 Checks beside the bench
---------------------------

Two checks outside the sign-off bench cover what the survivors change. They are
listed in the following table.

==================  ======================================  ===============================================================
Check               Command                                 Rule
==================  ======================================  ===============================================================
register-file       tests/unit/run_periph.sh zfp_regfile    Each write port writes all 64 entries, one a cycle, and each
ports                                                       read port then reads all 64. Both write ports write different
                                                            entries in every cycle, in both orders. A read in the cycle
                                                            of a write to the same entry returns the old value. All six
                                                            ports then run at random for 4,000 cycles against a model.
idle clock gates    tests/unit/run_gate_idle.sh             The workload run passes. Each of the 15 coarse gates passes
                                                            at least one edge from the first accepted channel beat to the
                                                            idle step, and none passes an edge in the run's idle window
                                                            of 3,000 core cycles.
==================  ======================================  ===============================================================

The register-file bench (tests/unit/zfp_regfile_tb.sv) tests the requirement
that all four read and both write ports are usable on every entry in every
cycle. It runs on Verilator and Icarus in about 12 s, and each of its eight
named checks fails once when run_periph.sh gives it a wrong expected value. The
gate check (tests/unit/gate_idle_tb.sv) instantiates the top-level bench
unchanged and counts the edges of each gate's output by hierarchical reference,
which only a check outside the sign-off bench may do. It tests the rule of
section 4.9 of the specification that every gate of the core is closed with no
subband queued and no traffic. The output FIFO gate (u_stream_out.u_gate) is
taken too, although the gate table of that section does not list it. The
Verilator build takes about 6 minutes on a loaded machine, and the run 1 s.

Both checks pass on the RTL of commit ab9fc61. Each was seen to fail on a bad
input. The mutants were written by hand into a copy of the checkout outside the
repository, and the script of that copy was run. The following table gives the
bad inputs and the first failure printed.

==============================  ======================================  ==================================================
Bad input                       Command                                 First failure
==============================  ======================================  ==================================================
mutant 105 (entry 30 never      run_periph.sh zfp_regfile               FAIL w0_every_entry at 87000: got ...0a43547c,
written through W0)                                                     expected ...01001e55 (W0's word for entry 30)
+fault=NAME for each of the     run_periph.sh zfp_regfile               every check failed once on a wrong expected
eight checks                                                            value (8 checks)
mutant 10                       run_gate_idle.sh                        GATES FAIL u_eru_gate passed 3000 edges in the
                                                                        idle window, with BENCH PASS
mutant 100                      run_gate_idle.sh                        GATES FAIL u_eru_gate passed 3000 edges in the
                                                                        idle window, with BENCH PASS
registers run in place of the   run_gate_idle.sh +test=registers        GATES FAIL idle window has 0 clk_core edges,
workload run                                                            expected 3000
SRAM gate enables held low      run_gate_idle.sh                        GATES FAIL u_mem.u_chan0.u_gate never opened
after reset                                                             under load (and the other three SRAMs)
==============================  ======================================  ==================================================

6. Not checked
==============

Every W1C of the bench is written at a quiet point, so the rule of section 5.2
of the interface reference for a W1C that meets an event is not checked. The
four-state check of unknown outputs has no effect in Verilator, which is two-state.
In Icarus 13 the same check fails from the first cycle after reset while every
bit of the sampled outputs prints as 0 or 1 (seen on the registers run), so
$isunknown over the sampled structure is not trusted there. The bench therefore
has no working four-state check of its own, and unknown outputs after reset rest
on the project's four-state script (section 3 of the checks document).
DONE_COUNT is not taken past 2^16, since that would take 65,536 subbands; its
wrap rests on the DROP_COUNT run. Scan shift is covered by the project's scan
simulation, not by this bench.

Cycle counts are held exactly only where section 4.8 of the specification gives
them, for 16-user subbands with wt_tready high. The specification gives no count
for other K and T, and the sweep run's channel gaps are random, so those runs
check the weights alone. The delay of STATUS given in section 5.1 of the
interface reference is checked only around a core reset (status_reset). A read
with CORE_RESET clear taken within five core cycles of the pin's fall must show
the levels from before the reset, and the run refuses zero there. The second
read of each trial lands five or six core cycles after the fall, since the slave
takes a new address only after the previous response, so reads that must be
exactly 0x8 begin at the third.

The padding entries of the channel cannot change any weight. Padding rows of X^-1
are zero, so B keeps identity rows for the padding users, the padding rows and
columns of Zinv are zero, and the rest of Zinv does not depend on those entries.
A model that stores the padding entries but keeps the padding pivots at zero
writes the same expected file. The review run therefore shows that the block
ignores these entries, but it would not catch a stream unit that stores them. The
bench sees no SRAM access, so one access per macro in a cycle is checked only
through the weights.

Clock gating is checked only by the idle gate check of section 5.1, and only in
the idle window of the workload run. The idle gaps of the other runs are not
checked, nor are the fine gates that synthesis puts on register enables, which
the RTL does not contain. The register-file bench never writes one entry through
both write ports in the same cycle, because the specification does not say which
port wins and the sequencer never does it. Neither check of section 5.1 is run by
the sign-off command, so each is run from its own script.
