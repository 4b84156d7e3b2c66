# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Routed layout of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture PICTURE_RUN="run 12"` from the final
database of run 12. Standard cells are coloured by unit, the four SRAMs are
outlined and named along the north edge, and the M7 supply straps are drawn in
red over the lighter M5 and M6 straps. `make marker-picture` draws the detailed
router's markers in doc/images/route_markers.png, which for run 12 shows none.

## Targets and results

**Run 12's routed database gives SIGNOFF PASS** (29 checks passed; frozen,
antenna, rebuilt, levels and faults not applicable), but the block is not yet
signed off by a single make signoff from a clean checkout, which the release
needs. The RTL is frozen and the die outline fixed (core 194.022 x 149.04 um,
die 198.342 x 153.36 um, 30,418 um2). Run 12 rebuilt the flow from a clean
clone: the stages up to placement by make at commit 3e4722f, and the clock tree
and everything after it by make at flow commit 96b3bfb, which moves leaf clock
buffers to their sinks and buffers every wire over 100 um at global route. Its
detailed route ran to its end (no violation after seven passes, 137.8 minutes
at 14 threads). On the routed extraction setup read +7.9 ps and hold +3.0 ps,
so the routed ECO's repair found nothing to do; its router was not run, and
the final stage and the views were built by make views ECO=0 in a copy of the
build folder. A first `signoff run signoff/stevia_zfp.toml --record` on that
database passed every item, and failed only on the pending rows for slack,
clocks and electrical, which had nothing left to fail. Those rows were removed
and the figures recorded in commit d8e0621, and `signoff run
signoff/stevia_zfp.toml` with that commit's files on the same database ended
in SIGNOFF PASS. The project's own checks (scan shift, four-state reset, SLVT
share, idle power ratio) pass on the same database. Clock slew passes by only
0.1 ps (59.9 ps against 60 ps at TT). The record of run 12
(runs/12_leaf_buffers.rst) gives the run; the records of run 9 and run 11 give
the routed ECO's history.

The following table compares the specification's targets with the measured
figures. Each figure names the run and the commit that produced it. Figures
that include an SRAM arc or SRAM power rest on the typical-only SRAM model and
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS +7.9 ps (u_sequencer/capture_left[1] to u_regfile/entry[12][2]) | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Control clock | 2,034 ps | met | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Hold at FF | 8 ps uncertainty | WNS +3.0 ps (+11.8 ps at SS, +8.6 ps at TT) | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Port registers near the clock mean | 5% of the period (50.85 ps) | 37.9 ps at SS, 0 of 332 registers over | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Clock slew | 60 ps | 59.9 ps at TT (u_stream_in/beat_index[2]), 0 of 8,915 pins over | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Slew, capacitance, fanout | Liberty and the SDC's limits | 0 pins over; worst slew 306.7 ps at SS against 320 ps | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | sdc, constrained, exceptions PASS; 20 ps more between the clocks | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Utilization at start | 54% | 54.07% | run 2b, flow f4ab821 |
| Aspect ratio | about 1.3:1 | 1.302 | run 2b, flow f4ab821 |
| Die area | at most 30,418 um2 | 30,418 um2 (198.342 x 153.36 um) | every run from 2b on |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | bench in the sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Bit-exact against the model | all outputs | every bench run passes on RTL, synthesized and final netlists | bench and gatesim in the sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench, commit 6c15864 |
| Cells | at most 100,000 | 75,035 synthesized | size in the sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Idle standard-cell power | at most 15% of load | 4.30% (22.396 mW load, 0.963 mW idle, extracted) | `scripts/power_ratio.py`, run 12, route 96b3bfb |
| SLVT share | at most 32% | 0.74% | `scripts/vt_share.py`, run 12, route 96b3bfb |
| Static IR drop | 3% per rail | 0.91% (6.3 mV), 3 mW per SRAM, an estimate | ir in the sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Routing, DRC, LVS | clean | 0 router violations; no DRC marker outside the stock classes; 0 shorts, 0 opens | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Grid, placement, macros | clean | PASS | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Equivalence, crossings, structure, RTL comparison | clean | PASS | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% and 98.9%; 29 of 30 and 18 of 20 caught | sign-off of run 12 (route 96b3bfb, final without the ECO) |
| Scan shift through every chain | 8 chains | PASS, 8,911 flops | `scripts/scan_shift.py`, run 12, route 96b3bfb |
| Four-state reset | no unknown control output | PASS, 0 unknown samples | `scripts/xcheck.py`, run 12, route 96b3bfb |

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
`signoff/pending` with its figure and run. After run 12 the file holds no row.

- No make signoff from a clean checkout has yet run to its verdict. Run 12,
  which signs off, was built in steps: placement from a clean clone by make,
  the rest by make at 96b3bfb in the same build folder, with the final stage
  built without the ECO in a copy of it, and sign-off run by hand on that
  database (record of run 12, sections 1, 5 to 8). From flow commit 8998fa7 the ECO stage no
  longer starts the router when its repair changed nothing, so a make signoff
  from a clean checkout should take about 4.5 hours, an estimate from run 12's
  stage times (3 hours to the end of the route, then the ECO's extraction and
  repair, the final stage, the views and sign-off).
- The routed ECO's router has not yet routed a repair to its end on this
  design: run 12 needed no repair, and the unrouting of a changed cell's
  neighbours (flow commit 8e80438) is untried.
- Clock slew passes by 0.1 ps (59.9 ps at TT on u_stream_in/beat_index[2],
  which stands 65 um from the driver of its 13-register leaf net), so a small
  change to the tree or the routing can break it.
- CI takes about 30 minutes against the aim of 20 (28 min 27 s on 8c97408);
  global placement is most of it (see Commands).

Known weaknesses, each also in the documents named:

- Three mutants survive the sign-off bench (29 of 30 and 18 of 20 caught in
  runs 9 and 12): two hold the ERU clock gate open, which no port shows, and one sits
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
of commit da04763 in 29 min 26 s beside a detailed route at 14 threads, and on
one of commit 96b3bfb in 32 min 5 s beside a clock tree and global route, and on
one of commit 8c97408 in 28 min 27 s with little else running. The function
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
idle clock-gate check), `make layout-picture` and `make marker-picture`, `make clock-slew-tt` (clock-pin
slew at TT with the worst pins' leaf nets, a reading aid), and
`make signoff` (everything from a clean checkout to GDS and the views, then
`make signoff-checks`: the whole sign-off and the own checks side by side on
the final database; it takes hours).
