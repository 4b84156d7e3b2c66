# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Routed layout of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture` (scripts/layout_picture.py) from the
filled, routed database of run 4. It shows the wiring on M4 (green), M5 (blue),
M6 (gold) and the M7 supply straps (purple). The four SRAMs stand against the
north edge, two on each side, and the lanes, register file and control logic
fill the band below and between them.

## Targets and results

The block is **not signed off**. The RTL is frozen and the die outline fixed
(core 194.022 x 149.04 um, die 198.342 x 153.36 um, 30,418 um2). Run 4 is the
first routed database: detailed route was capped at two passes and left 3,330
violations, and the whole sign-off run on it fails on routing, DRC, LVS, slack,
clock port skew, slew and the RTL comparison. Every other check passes on it.
The open items stand in `signoff/pending` and in section "Open items" below.

The following table compares the specification's targets with the measured
figures. Each figure names the run and the commit that produced it. Figures
that include an SRAM arc or SRAM power rest on the typical-only SRAM model and
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS -13.1 ps, 2 of 18,522 endpoints (TNS -20.9 ps) | sign-off of run 4, flow 5128134 |
| Control clock | 2,034 ps | met | sign-off of run 4, flow 5128134 |
| Hold at FF | 8 ps uncertainty | WNS -10.1 ps, 41 endpoints (TNS -139.2 ps) | sign-off of run 4, flow 5128134 |
| Port registers near the clock mean | 5% of the period (50.85 ps) | 115 of 331 clk_core port registers over, worst 74.5 ps; 21.3 ps at global route of run 5 | sign-off of run 4, flow 5128134; run 5, flow 2908b7e |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | sdc, constrained, exceptions PASS | sign-off of run 4, flow 5128134 |
| Utilization at start | 54% | 54.07% | run 2b, flow f4ab821 |
| Aspect ratio | about 1.3:1 | 1.302 | run 2b, flow f4ab821 |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | bench in the sign-off of run 4, flow 5128134 |
| Bit-exact against the model | all outputs | 9 of 9 bench runs pass on RTL, synthesized and final netlists | bench and gatesim in the sign-off of run 4, flow 5128134 |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench, commit 6c15864 |
| Cells | at most 100,000 | 73,886 synthesized | size in the sign-off of run 4, flow 5128134 |
| Idle standard-cell power | at most 15% of load | 4.20% (21.689 mW load, 0.912 mW idle, extracted) | `scripts/power_ratio.py` at 8a8ec7a, run 4 |
| SLVT share | at most 32% | 0.31% | `scripts/vt_share.py`, run 4, flow 5128134 |
| Static IR drop | 3% per rail | 0.94% (6.6 mV), 3 mW per SRAM | ir in the sign-off of run 4, flow 5128134 |
| Routing, DRC, LVS | clean | 3,330 router violations, 84 DRC markers on 64 of 320 windows, 115 shorts | sign-off of run 4, flow 5128134 |
| Antennas, grid, placement, macros | clean | PASS | sign-off of run 4, flow 5128134 |
| Equivalence, crossings, structure | clean | PASS; the RTL comparison fails on 19 registers recoded by synthesis | sign-off of run 4, flow 5128134 |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | PASS; 46 of 50 caught | sign-off of run 4, flow 5128134 |
| Scan shift through every chain | 8 chains | PASS, 8,915 flops | `scripts/scan_shift.py`, run 4, flow 5128134 |
| Four-state reset | no unknown control output | PASS, 0 unknown samples | `scripts/xcheck.py` at 8a8ec7a, with run 4 |

## RTL freeze and outline

The RTL is frozen at commit cac014e (the lane rounding fix); later RTL changes
need a reason from a report, a review or a failing test. The floorplan fixes the
outline for 54% utilization at 1.3:1 from the frozen RTL's synthesis:

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 194.022 | 149.04 | 28,917 |
| Die | 198.342 | 153.36 | 30,418 |

## Open items

Every item that `signoff run signoff/stevia_zfp.toml` fails stands in
`signoff/pending` with its figure. Each detailed-route pass over this block takes
about an hour at eight threads, so the router is capped (ROUTE_END_ITER) and
writes what it has. The next round continues from that database. Run 5, which
carries the two fixes below, stands at global route.

- Routing, DRC and LVS: 3,330 router violations after two passes in run 4, most
  at pin access on M2 in the register file and lanes.
- Port skew: the tree builder's delay-buffer chains put ungated port registers
  up to 74.5 ps after the clk_core mean. The port-register stage of the clock
  tree (commit 2908b7e) brings them to 21.3 ps at global route in run 5.
- RTL comparison: FSM extraction recoded the ERU's shift count. Synthesis now
  runs without it (commit 39f263f), which leaves one constant register, listed.
- Slack: setup -13.1 ps and hold -10.1 ps in run 4, with no routed ECO run.
- Slew: each SRAM clock gate sits about 60 um from its SRAM's clock pin, which
  gives 561 ps of slew at the slow corner.

Known weaknesses, each also in the documents named:

- Four mutants survive (46 of 50 caught): three change only clock-gate enables
  or start timing, which no port shows, and one sits on register-file entry 30,
  which only write port W1 writes (verification document).
- The idle power ratio and every SRAM figure rest on the typical-only SRAM model.
- The channel SRAMs' nets are long (mean 70 um on u_chan0), because one read
  capture register per port sits between the macro pairs (design review A5).
- Scan chains stitched by clock leaf are 45 mm long together, against 17 mm by
  location alone (back-end datasheet).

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
and in parallel synthesis, floorplan and placement at 1,017 ps with the timing
and floorplan checks, then `signoff --early` on the placed database.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the hand-off),
`make checks` (the project's own checks) and `make signoff` (everything from a
clean checkout to GDS, then the whole sign-off and the own checks; it takes
hours).
