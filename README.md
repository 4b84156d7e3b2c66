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
1,017 ps with positive slack at the slow corner. The clock tree, routing and
GDS stages exist and have run once; the whole sign-off run has not yet passed.
The open items are listed in `signoff/pending` and in section "Open items"
below.

The following table compares the specification's targets with the measured
figures. Each figure names the run and the commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS +45.3 ps placed, +10.1 ps after the clock tree | runs 2b and 3, flow f4ab821 and 5fe1afc |
| Control clock | 2,034 ps | met in the same runs | runs 2b and 3 |
| Hold at FF | 8 ps uncertainty | WNS +5.7 ps after the clock tree | run 3, flow 5fe1afc |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | `signoff --early`: sdc, constrained, exceptions PASS | placed database of run 2b |
| Utilization at start | 54% | 54.07% | run 2b |
| Aspect ratio | about 1.3:1 | 1.302 | run 2b |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | `signoff --only bench`, commit 1bbc023 |
| Bit-exact against the model | all outputs | 9 of 9 bench runs pass | same run |
| Elimination step | at most 16 cycles | 15 cycles | ERU unit bench, commit 6c15864 |
| Cells | at most 100,000 | 73,886 synthesized | run 2b |
| Idle standard-cell power | at most 15% of load | 3.67% (estimate, clock-tree database, placement parasitics) | `scripts/power_ratio.py`, run 3 |
| SLVT share | at most 32% | 0.00% | `scripts/vt_share.py`, run 3 |
| Static IR drop | 3% per rail | not yet measured | |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | PASS; 46 of 50 caught | `signoff --only coverage,mutants`, commit 1bbc023 |
| Scan shift through every chain | 8 chains | PASS, 8,915 flops | `scripts/scan_shift.py` on the placed database, commit 6621637 |
| Four-state reset | no unknown control output | PASS, 0 unknown samples | `scripts/xcheck.py`, commit cacc551 |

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
