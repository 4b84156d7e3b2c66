# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Routed layout of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture PICTURE_RUN="run 9"` from the final
database of run 9. Standard cells are coloured by unit, the four SRAMs are
outlined and named along the north edge, and the M7 supply straps are drawn in
red over the lighter M5 and M6 straps. `make marker-picture` draws the detailed
router's markers in doc/images/route_markers.png, which for run 9 shows none.

## Targets and results

The block is **not signed off**. The RTL is frozen and the die outline fixed
(core 194.022 x 149.04 um, die 198.342 x 153.36 um, 30,418 um2). Run 11 is the
first make signoff from a clean checkout (commit 9d06c46, with the clock split
of bc42b55) whose detailed route ran to its end: no violation after seven
passes, 126 minutes at 14 threads. Its routed ECO stage, reworked in flow
commits fe006c2 to a1aaca1, had not ended when this was written: the router
lost the access point of a scan-enable pin twice (DRT-1231), in its first and
third passes, and its driver started it again each time with that pin's net
unrouted as well. Sign-off's clocks, slack and electrical checks on run 11's
routed database without the ECO (final stage of a1aaca1) give setup -9.9 ps on
three endpoints, four output port buffers over the slew limit, and 11 lane
clock pins over 60 ps of clock slew at TT (worst 66.2 ps); hold and port skew
pass there (+3.8 ps at FF, 32.0 ps at SS). The last whole sign-off is that of run 9 (SIGNOFF
OPEN, 25 checks passed, among them routing, DRC, LVS, equivalence and the RTL
comparison). Each open item stands in `signoff/pending` with its figure. The
records of run 9 (runs/09_route_to_end.rst) and run 11
(runs/11_clean_signoff_eco.rst) give the runs.

The following table compares the specification's targets with the measured
figures. Each figure names the run and the commit that produced it. Figures
that include an SRAM arc or SRAM power rest on the typical-only SRAM model and
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS -9.9 ps, 3 of 18,514 endpoints (write-back to register file) | partial sign-off of run 11 without the ECO (route 9d06c46, final a1aaca1) |
| Control clock | 2,034 ps | met | sign-off of run 9, route 1049582 |
| Hold at FF | 8 ps uncertainty | WNS +3.8 ps | partial sign-off of run 11 without the ECO (route 9d06c46, final a1aaca1) |
| Port registers near the clock mean | 5% of the period (50.85 ps) | 32.0 ps at SS, 0 of 332 registers over | partial sign-off of run 11 without the ECO (route 9d06c46, final a1aaca1) |
| Clock slew | 60 ps | 66.2 ps at TT on 11 of 8,915 clock pins (worst g_lane[3].u_lane/store9[2]) | partial sign-off of run 11 without the ECO (route 9d06c46, final a1aaca1) |
| Slew, capacitance, fanout | Liberty and the SDC's limits | 4 output buffer inputs over 320 ps at SS (worst 359.0 ps) | partial sign-off of run 11 without the ECO (route 9d06c46, final a1aaca1) |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | sdc, constrained, exceptions PASS; 20 ps more between the clocks | sign-off of run 9, route 1049582 |
| Utilization at start | 54% | 54.07% | run 2b, flow f4ab821 |
| Aspect ratio | about 1.3:1 | 1.302 | run 2b, flow f4ab821 |
| Die area | at most 30,418 um2 | 30,418 um2 (198.342 x 153.36 um) | every run from 2b on |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | bench in the sign-off of run 9, route 1049582 |
| Bit-exact against the model | all outputs | every bench run passes on RTL, synthesized and final netlists | bench and gatesim in the sign-off of run 9, route 1049582 |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench, commit 6c15864 |
| Cells | at most 100,000 | 75,035 synthesized | size in the sign-off of run 9, route 1049582 |
| Idle standard-cell power | at most 15% of load | 4.32% (22.347 mW load, 0.966 mW idle, extracted) | `scripts/power_ratio.py`, run 9, route 1049582 |
| SLVT share | at most 32% | 0.81% | `scripts/vt_share.py`, run 9, route 1049582 |
| Static IR drop | 3% per rail | 0.95% (6.6 mV), 3 mW per SRAM, an estimate | ir in the sign-off of run 9, route 1049582 |
| Routing, DRC, LVS | clean | 0 router violations; no DRC marker outside the stock classes; 0 shorts, 0 opens | sign-off of run 9, route 1049582 |
| Grid, placement, macros | clean | PASS | sign-off of run 9, route 1049582 |
| Equivalence, crossings, structure, RTL comparison | clean | PASS | sign-off of run 9, route 1049582 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% and 98.9%; 29 of 30 and 18 of 20 caught | sign-off of run 9, route 1049582 |
| Scan shift through every chain | 8 chains | PASS, 8,911 flops | `scripts/scan_shift.py`, run 9, route 1049582 |
| Four-state reset | no unknown control output | PASS, 0 unknown samples | `scripts/xcheck.py`, run 9, route 1049582 |

## RTL freeze and outline

The RTL is frozen at commit cac014e (the lane rounding fix); later RTL changes
need a reason from a report, a review or a failing test. The floorplan fixes the
outline for 54% utilization at 1.3:1 from the frozen RTL's synthesis:

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 194.022 | 149.04 | 28,917 |
| Die | 198.342 | 153.36 | 30,418 |

One RTL change followed the freeze, with its reason from the rtl check of run 6.
The write-back's write path carried a two-bit SRAM code whose bit 1 was always
set, since every write goes to u_mat0 or u_mat1, so synthesis tied the register
to 1 and the random runs could not confirm it. Commit 8f97cd4 carries a one-bit
matrix select (`wr_mat`) instead. The sign-off bench passes on it (14 of 14
items), and so does the RTL comparison on run 9's database. Synthesis then gives 74,526 cells against 73,942, three flops
fewer and a different mapping of the register file's multiplexers, with 0.2%
more area.

## Open items

Every item that `signoff run signoff/stevia_zfp.toml` fails stands in
`signoff/pending` with its figure and run.

- Setup and slew: on run 11's routed database, setup misses by 9.9 ps on three
  endpoints of one write-back to register-file path, and four output port
  buffers at the end of long nets miss the slew limit. Both are the work of
  the routed ECO stage. On run 11 it resized 2 cells and inserted 7 slew and
  146 hold buffers (hold margin 10 ps), and 310 nets lost their wires. Its
  router then lost the access point of a scan-enable pin of an untouched
  register in its first pass (u_regfile/entry[42][17]) and, started again, in
  its third (g_lane[0].u_lane/out_res[5]); each pass takes about 30 minutes at
  14 threads, since the incremental pass still crosses the whole die, and the
  first two passes left 1,233 and 759 violations. The third attempt had not
  ended when this was written. Hold passes at sign-off without the ECO (+3.8
  ps), so the 146 hold buffers only add margin; with a hold margin that only
  meets sign-off, the repair's own counts leave 9 new or resized cells.
- Clock slew: on run 11's routed database, 11 of 8,915 clock pins exceed
  60 ps at TT, worst 66.2 ps at g_lane[3].u_lane/store9[2]. The split of wide
  leaf nets (flow commit bc42b55) mended u_stream_out/pivot_event (131.0 ps in
  run 9) and port skew, which now passes at 32.0 ps against 50.85 ps. The lane
  pins' cause is not yet read from the tree.
- No make signoff from a clean checkout has yet run to its verdict with the
  ECO. Its stages take about 4 hours up to the ECO, which takes one to two more.
- CI takes about 30 minutes against the aim of 20 (see Commands).

Known weaknesses, each also in the documents named:

- Three mutants survive the sign-off bench (29 of 30 and 18 of 20 caught in
  run 9): two hold the ERU clock gate open, which no port shows, and one sits
  on the W0 compare of register-file entry 30, which no input sequence reaches.
  `make check-gates` and `make check-units` catch all three, outside the
  sign-off (verification document).
- The bench's own four-state check does not work in Verilator (two-state) or in
  Icarus 13, so unknown outputs after reset rest on the four-state script
  (verification document).
- The idle power ratio and every SRAM figure rest on the typical-only SRAM model.
- The channel SRAMs' nets are long (mean 70 um on u_chan0), because one read
  capture register per port sits between the macro pairs (design review A5).
- Scan chains stitched by clock leaf are 45 mm long together, against 17 mm by
  location alone (back-end datasheet). Stitching by location would need a hold
  buffer on most scan inputs, and the router's markers show no trace along the
  chains (record of run 8).

## Repository

| Path | Content |
|---|---|
| `doc/` | specification, interface reference, integration notes, physical datasheets, verification and checks, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, test cases, unit benches, simulation models of kit cells |
| `flow/` | constraints by mode, Yosys and OpenROAD stages, Python on OpenDB |
| `scripts/` | the project's own checks: scan shift, four-state reset, idle power ratio, SLVT share |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and
`signoff`, the sign-off command of this machine. `signoff` is the project's
sign-off: only its SIGNOFF PASS signs the block off.

## Commands

The test command, which CI runs:

    make ci

It runs `signoff` on the lock, the design, the testbench, coverage and mutants,
and in parallel synthesis, floorplan and placement at 1,017 ps. Once the
placement is written, its timing in both modes, the floorplan check and
`signoff --early` run side by side.

CI also runs `make check-eco-driver`, the check of the routed ECO's router
driver against stand-in scripts (two lost pins pass; a crash and a pin lost
again fail).

CI does not yet meet the specification's aim of 20 minutes. On a clean clone
of commit eff7613 it passed in 31 min 20 s with little else running, and on one
of commit da04763 in 29 min 26 s beside a detailed route at 14 threads. The function
checks take about 10 minutes of that (mutants 454 s), so the flow sets the
time: synthesis takes about 5 minutes on one thread, and the timing- and
routability-driven global placement about 20 minutes at eight threads, most of
it in the placer's two whole-design repairs, which run on one thread. Reaching
20 minutes needs a faster global placement of the same result; no check is
dropped to get there.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make eco` (the repair round on the routed database ahead of the final stage,
which make signoff runs unless ECO=0 is given),
`make views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the hand-off, read
back by `make views-check`), `make checks` (the project's own checks on the
final database), `make check-units` and `make check-gates` (unit benches and the
idle clock-gate check), `make layout-picture` and `make marker-picture`, and
`make signoff` (everything from a clean checkout to GDS and the views, then
`make signoff-checks`: the whole sign-off and the own checks side by side on
the final database; it takes hours).
