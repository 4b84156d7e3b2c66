# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Routed layout of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture PICTURE_RUN="run 13"` from the final
database of run 13. Standard cells are coloured by unit, the four SRAMs are
outlined and named along the north edge, and the M7 supply straps are drawn in
red over the lighter M5 and M6 straps. `make marker-picture` draws the detailed
router's markers in doc/images/route_markers.png, which for run 13 shows none.

## Release 1.0

**stevia_zfp is signed off.** Run 13, one `make signoff` from a clean checkout
of commit 9fc2c8f, rebuilt the block from the RTL to GDS and the hand-off views
in 3 hours 36 minutes and ended in SIGNOFF PASS (29 checks passed, and frozen,
antenna, rebuilt, levels and faults not applicable). The project's own checks
passed on the same database, and `signoff run signoff/stevia_zfp.toml
--release` passed on it too. The three exit criteria of the specification hold on that one database.
The release notes (doc/release.rst) give the hand-off files with their
checksums, and the integration notes (doc/integration.rst) what the chip team
needs to place and time the block.

The following table compares the specification's targets with the figures of
run 13 at commit 9fc2c8f. Figures that include an SRAM arc or SRAM power rest
on the typical-only SRAM model and are estimates.

| Target | Specification | Run 13 | Check |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS +7.9 ps (u_sequencer/capture_left[1] to u_regfile/entry[12][2]) | sign-off slack |
| Control clock | 2,034 ps | met | sign-off slack |
| Hold at FF | 8 ps uncertainty | WNS +3.0 ps (+11.8 ps at SS, +8.6 ps at TT) | sign-off slack |
| Port registers near the clock mean | 5% of the period (50.85 ps) | 37.9 ps at SS | sign-off clocks |
| Clock slew | 60 ps | 59.9 ps at TT (u_stream_in/beat_index[2]), 0 of 8,915 pins over | sign-off clocks |
| Slew, capacitance, fanout | Liberty and the SDC's limits | 0 pins over; worst slew 306.7 ps at SS against 320 ps | sign-off electrical |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | met; 20 ps more between the clocks | sign-off sdc, constrained, exceptions |
| Utilization at start | 54% | 54.40% (outline fixed at freeze from 54.07%) | make check-floorplan on run 13's placement |
| Aspect ratio | about 1.3:1 | 1.302 | make check-floorplan on run 13's placement |
| Die area | at most 30,418 um2 | 30,418 um2 (198.342 x 153.36 um) | sign-off size |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | sign-off bench |
| Bit-exact against the model | all outputs | every bench run passes on RTL, synthesized and final netlists | sign-off bench, gatesim |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench at commit 6c15864, not rerun in run 13 |
| Cells | at most 100,000 | 75,035 synthesized | sign-off size |
| Idle standard-cell power | at most 15% of load | 4.30% (22.396 mW load, 0.963 mW idle, extracted) | `scripts/power_ratio.py` |
| SLVT share | at most 32% | 0.74% | `scripts/vt_share.py` |
| Static IR drop | 3% per rail | 0.91% (6.3 mV), 3 mW per SRAM, an estimate | sign-off ir |
| Routing, DRC, LVS | clean | 0 router violations; no DRC marker outside the stock classes; 0 shorts, 0 opens | sign-off routing, drc, lvs |
| Grid, placement, macros | clean | pass | sign-off grid, placement, macros |
| Equivalence, crossings, structure, RTL comparison | clean | pass | sign-off equiv, crossings, structure, rtl |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% and 98.9%; 29 of 30 and 18 of 20 caught | sign-off coverage, mutants |
| Scan shift through every chain | 8 chains | pass, 8,911 flops | `scripts/scan_shift.py` |
| Four-state reset | no unknown control output | pass, 0 unknown samples | `scripts/xcheck.py` |

The record of run 13 (runs/13_release.rst) gives the run stage by stage, and
runs/runs.rst the table of every run. The RTL is frozen at commit cac014e, with
one later change (commit 8f97cd4, a one-bit matrix select in the write-back,
from the RTL comparison of run 6). The outline was fixed at freeze for 54%
utilization at 1.3:1 (core 194.022 x 149.04 um, die 198.342 x 153.36 um).

## Open items

`signoff/pending` holds no row. The following items are open, and none of them
is a target of the specification.

- Clock slew passes by 0.135 ps (59.865 ps at TT on u_stream_in/beat_index[2],
  which stands 65 um from the driver of its 13-register leaf net), so a small
  change to the tree or the routing can break it.
- The routed ECO's router is as slow as a new detailed route. Run 13's ECO
  stage found nothing to repair. A trial on its database with a 10 ps hold
  margin inserted 82 buffers and took up 1,742 nets, and the router's first two
  passes took 39 minutes each and left 4,955 and then 916 violations before the
  trial was stopped (record of run 13, section 5).
- CI takes about 28 minutes against the aim of 20 (28 min 22 s on fa378b7),
  most of it in synthesis and global placement (see Commands).

Known weaknesses, each also in the documents named:

- Three mutants survive the sign-off bench (29 of 30 and 18 of 20 caught):
  two hold the ERU clock gate open, which no port shows, and one sits on the
  W0 compare of register-file entry 30, which no input sequence reaches.
  `make check-gates` and `make check-units` catch all three, outside the
  sign-off (verification document).
- The bench's own four-state check does not work in Verilator (two-state) or in
  Icarus 13, so unknown outputs after reset rest on the four-state script
  (verification document).
- The idle power ratio and every SRAM figure rest on the typical-only SRAM model.
- The channel SRAMs' nets are long (mean 50 and 70 um on u_chan0 and u_chan1
  in run 13), because one read capture register per port sits beside the matrix
  pair (design review A5).
- Scan chains stitched by clock leaf are 46 mm long together, against 18 mm by
  location alone (back-end datasheet). Stitching by location would need a hold
  buffer on most scan inputs.

## Repository

| Path | Content |
|---|---|
| `doc/` | specification, interface reference, integration notes, physical and back-end datasheets, verification and checks, design review, release notes |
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
of commit fa378b7 it passed in 28 min 22 s beside the views and sign-off of
run 13, on one of 8c97408 in 28 min 27 s with little else running, and earlier
clones took 29 to 32 minutes. The function checks take about 10
minutes of that (mutants 454 s), so the flow sets the time. Synthesis takes
about 5 minutes on one thread, and the timing- and routability-driven global
placement about 20 minutes at eight threads, most of it in the placer's two
whole-design repairs, which run on one thread. Reaching 20 minutes needs a
faster global placement of the same result; no check is dropped to get there.

The sign-off command, which rebuilds everything from a clean checkout to GDS
and the views and then runs `make signoff-checks` (the whole sign-off and the
own checks side by side on the final database):

    make signoff

It took 3 hours 36 minutes in run 13 and holds up to 31 GB during detailed
routing, so it runs outside CI.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make eco` (the repair round on the routed database ahead of the final stage,
which make signoff runs unless ECO=0 is given),
`make views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the hand-off, read
back by `make views-check`), `make views-slack` (the hand-off constraints timed
against the block's own, port by port), `make checks` (the project's own checks
on the final database), `make check-units` and `make check-gates` (unit benches
and the idle clock-gate check), `make layout-picture` and `make
marker-picture`, and `make clock-slew-tt` (clock-pin slew at TT with the worst
pins' leaf nets, a reading aid).
