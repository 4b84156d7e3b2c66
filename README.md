# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Routed layout of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture PICTURE_RUN="run 6"` from the final
database of run 6. Standard cells are coloured by unit, the four SRAMs are
outlined and named along the north edge, and the M7 supply straps are drawn in
red over the lighter M5 and M6 straps. The detailed router's markers of the same
run are drawn by `make marker-picture` in doc/images/route_markers.png.

## Targets and results

The block is **not signed off**. The RTL is frozen and the die outline fixed
(core 194.022 x 149.04 um, die 198.342 x 153.36 um, 30,418 um2). The best
routed database is still that of run 6, the first whole `make signoff` from a
clean checkout (flow commit 33897fc). Its sign-off ends in SIGNOFF OPEN with
seven checks open, each in `signoff/pending` with its figure, and the table
below gives its figures. Run 8 (flow commit bfddb82) repeated `make signoff`
from a clean checkout with the fixes of the run records and an uncapped router.
Its detailed route went from 22,329 violations after the first pass to 2,637
and 1,598 after the next two, about 40 minutes a pass at 14 threads, and was
stopped during its fourth pass at the end of the working session, so it wrote
no database. Run 9 (flow commits c945f95 and e458afb) bars the cells that drew
most of the router's markers and reaches global route with setup +7.8 ps and
hold +6.6 ps. Routed for one pass only, as an experiment (20,230 violations),
it passes setup at sign-off (+24.3 ps) and misses hold by 3.7 ps on one scan
input, and one register of the ungated clock branch, 120 um from its driver,
misses clock slew (130.8 ps) and port skew (61.5 ps). The record of run 8
(runs/08_routability.rst) gives both runs.

The following table compares the specification's targets with the measured
figures. Each figure names the run and the commit that produced it. Figures
that include an SRAM arc or SRAM power rest on the typical-only SRAM model and
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS -21.9 ps, 1 of 18,520 endpoints | sign-off of run 6, flow 33897fc |
| Control clock | 2,034 ps | met | sign-off of run 6, flow 33897fc |
| Hold at FF | 8 ps uncertainty | WNS -6.8 ps, 1 endpoint (a scan input) | sign-off of run 6, flow 33897fc |
| Port registers near the clock mean | 5% of the period (50.85 ps) | 27.7 ps | sign-off of run 6, flow 33897fc |
| Clock slew | 60 ps | 60.7 ps at TT on 2 of 8,918 clock pins | sign-off of run 6, flow 33897fc |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | sdc, constrained, exceptions PASS; 20 ps more between the clocks | sign-off of run 6, flow 33897fc |
| Utilization at start | 54% | 54.07% | run 2b, flow f4ab821 |
| Aspect ratio | about 1.3:1 | 1.302 | run 2b, flow f4ab821 |
| Die area | at most 30,418 um2 | 30,418 um2 (198.342 x 153.36 um) | every run from 2b on |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | bench in the sign-off of run 6, flow 33897fc |
| Bit-exact against the model | all outputs | every bench run passes on RTL, synthesized and final netlists | bench and gatesim in the sign-off of run 6, flow 33897fc |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench, commit 6c15864 |
| Cells | at most 100,000 | 73,938 synthesized, 75,245 placed | size in the sign-off of run 6, flow 33897fc |
| Idle standard-cell power | at most 15% of load | 3.80% (21.611 mW load, 0.822 mW idle, extracted) | `scripts/power_ratio.py`, run 6, flow 33897fc |
| SLVT share | at most 32% | 0.27% | `scripts/vt_share.py`, run 6, flow 33897fc |
| Static IR drop | 3% per rail | 1.02% (7.2 mV), 3 mW per SRAM | ir in the sign-off of run 6, flow 33897fc |
| Routing, DRC, LVS | clean | 2,938 router violations, 116 DRC markers on 64 of 320 windows, 116 shorts | sign-off of run 6, flow 33897fc |
| Grid, placement, macros | clean | PASS | sign-off of run 6, flow 33897fc |
| Equivalence, crossings, structure | clean | PASS; the RTL comparison cannot confirm one constant register | sign-off of run 6, flow 33897fc |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% and 98.7%; 47 of 50 caught | sign-off of run 6; mutants at commit 6fd4a51 |
| Scan shift through every chain | 8 chains | PASS, 8,914 flops | `scripts/scan_shift.py`, run 6, flow 33897fc |
| Four-state reset | no unknown control output | PASS, 0 unknown samples | `scripts/xcheck.py` in the make signoff of run 6 |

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
matrix select (`wr_mat`) instead, and the sign-off bench passes on it
(14 of 14 items). Synthesis then gives 74,526 cells against 73,942, three flops
fewer and a different mapping of the register file's multiplexers, with 0.2%
more area.

## Open items

Every item that `signoff run signoff/stevia_zfp.toml` fails stands in
`signoff/pending` with its figure from run 6, with what later runs changed.

- Routing, DRC and LVS: the router needs about ten passes over this block, of 40
  to 70 minutes each at 14 threads, and no uncapped route has ended yet. Run 8's
  markers sit mostly on M2 pin access, a quarter of them on AO221x1 cells (1% of
  the cells), which run 9 bars with four more cells of the kind.
- Slack: setup -21.9 ps and hold -6.8 ps, each on one endpoint in run 6. The
  routed ECO stage diverged on run 6 because it extracted parasitics in the
  session that it then routed, which drops the router's patches. Flow commit
  e458afb extracts in a session of its own and reads the constraints again over
  the parasitics, which moves the flow's fast-corner hold onto sign-off's. The
  whole ECO stage has not yet run on a routed database.
- Slew: the SRAM clock gates of run 6 are ICGx1 cells 60 um from the SRAM clock
  pins (560 ps at the slow corner). From flow commit 7108ddf each is an ICGx4
  beside its pin, with no slew violation at global route in runs 7, 8 and 9; no
  routed database has them yet.
- Clock slew: two lane clock pins of run 6 at 60.7 ps against 60 ps at TT. Leaf
  clusters of 16 sinks within 30 um (run 8 on) shorten the leaf wires; not yet
  seen at sign-off.
- RTL comparison: the write-back carries a one-bit matrix select from commit
  8f97cd4, and the [[retimed]] entry is gone; the rtl check needs a final
  database to run again.
- CI takes about 28 minutes against the aim of 20 (see Commands).

Known weaknesses, each also in the documents named:

- Three mutants survive the sign-off bench (47 of 50 caught): two hold the ERU
  clock gate open, which no port shows, and one sits on the W0 compare of
  register-file entry 30, which no input sequence reaches. `make check-gates`
  and `make check-units` catch all three, outside the sign-off (verification
  document).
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

CI does not yet meet the specification's aim of 20 minutes. On a clean clone
of commit e7bb993 it passed in 27 min 58 s, with a fill and extraction stage
and a partial sign-off at eight threads beside it; an earlier clone of commit
1af4ada took 41 min 18 s beside a detailed route at 14 threads. The function
checks take about 10 minutes of that (mutants 454 s), so the flow sets the
time: synthesis takes about 5 minutes on one thread, and the timing- and
routability-driven global placement about 20 minutes at eight threads, most of
it in the placer's two whole-design repairs, which run on one thread. Reaching
20 minutes needs a faster global placement of the same result; no check is
dropped to get there.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make eco` (a repair round on the routed database ahead of the final stage),
`make views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the hand-off, read
back by `make views-check`), `make checks` (the project's own checks on the
final database), `make check-units` and `make check-gates` (unit benches and the
idle clock-gate check), `make layout-picture` and `make marker-picture`, and
`make signoff` (everything from a clean checkout to GDS, then the whole
sign-off and the own checks; it takes hours).
