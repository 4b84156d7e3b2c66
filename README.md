# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Placement of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture` (scripts/layout_picture.py) from the
global-route database of run 3: the four SRAMs against the north edge under the
power straps, and the cells of the lanes, register file and control logic in the
band below and between them.

## Targets and results

The block is **not signed off**. The RTL is frozen and the die outline fixed
(core 194.022 x 149.04 um, die 198.342 x 153.36 um, 30,418 um2). The design is
bit-exact against its model, meets the throughput target, and is placed at
1,017 ps with positive slack at the slow corner. The clock tree and global
route stages have run once; detailed routing did not converge in time, so no GDS
exists yet and the whole sign-off run fails on every layout, timing and deck check.
The open items are listed in `signoff/pending` and in section "Open items"
below.

The following table compares the specification's targets with the measured
figures. Each figure names the run and the commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS +45.3 ps placed, +10.1 ps after the clock tree, +2.4 ps after global route | runs 2b and 3, flow f4ab821 and 5fe1afc |
| Control clock | 2,034 ps | met in the same runs | runs 2b and 3 |
| Hold at FF | 8 ps uncertainty | WNS +5.7 ps after the clock tree, -5.0 ps (TNS -14.7 ps) after global route | run 3, flow 5fe1afc |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | `signoff --early`: sdc, constrained, exceptions PASS | placed database of run 2b |
| Utilization at start | 54% | 54.07% | run 2b |
| Aspect ratio | about 1.3:1 | 1.302 | run 2b |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | `signoff --only bench`, commit 1bbc023 |
| Bit-exact against the model | all outputs | 9 of 9 bench runs pass | same run |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench, commit 6c15864 |
| Cells | at most 100,000 | 73,886 synthesized | run 2b |
| Idle standard-cell power | at most 15% of load | 3.67% (estimate, clock-tree database, placement parasitics) | `scripts/power_ratio.py`, run 3 |
| SLVT share | at most 32% | 0.00% | `scripts/vt_share.py`, run 3 |
| Static IR drop | 3% per rail | not yet measured (no routed database) | |
| DRC, LVS, antennas, routing | clean | not yet measured: detailed route stopped at 18,455 violations | run 3 |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | PASS; 46 of 50 caught | `signoff --only coverage,mutants`, commit 1bbc023 |
| Scan shift through every chain | 8 chains | PASS, 8,915 flops | `scripts/scan_shift.py` on the placed database, commit 6621637 |
| Four-state reset | no unknown control output | PASS, 0 unknown samples | `scripts/xcheck.py`, commit cacc551 |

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
`signoff/pending` with its figure. All of them wait for the first routed
database: detailed routing of run 3 did not converge in the time available
(24,649 violations after the first pass, two thirds on M2), so there is no GDS,
no final netlist and no hand-off view yet. The next run lowers the M2 capacity
that global route may use and stitches each scan chain within one clock branch,
which removes most of the 6,800 hold buffers on scan inputs.

Known weaknesses, each also in the documents named:

- The clk_core registers arrive over 185 ps at the slow corner after the clock
  tree (run 3), so the ungated port registers may miss the sign-off port-skew
  bar (backend datasheet).
- Four mutants survive (46 of 50 caught): three change only clock-gate enables
  or start timing, which no port shows, and one sits on register-file entry 30,
  which only write port W1 writes (verification document).
- The idle power ratio (3.67%) and the SLVT share (0%) are estimates from the
  clock-tree database with placement parasitics; the SRAM model is typical-only.
- The channel SRAMs' nets are long (mean 70 um on u_chan0), because one read
  capture register per port sits between the macro pairs (design review A5).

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
