# STEVIA-ZFP

STEVIA-ZFP is the zero-forcing precoder weight engine of a 64-antenna massive-MIMO
baseband chip. For each subband it forms the Gram matrix of a channel of 4 to 16
users, inverts it approximately by a tri-diagonal preconditioned Neumann series of
1 to 3 terms, and streams out the 64-by-K weight matrix. It is hardened as one
flat ASAP7 macro (`stevia_zfp`) at 983.04 MHz, with four 256x128 SRAMs, four
complex MAC lanes and a 64-entry register file with four read and two write
ports.

![Routed layout of stevia_zfp](doc/images/layout.png)

The picture is drawn by `make layout-picture PICTURE_DB=build/lp/6_final.odb
PICTURE_RUN="run 23, release 1.4"` from the final database of run 23, release
1.4. Standard cells are coloured by unit, the four SRAMs are outlined and named
along the north edge, and the M7 supply straps are drawn in red over the
lighter M5 and M6 straps. `make marker-picture` draws the detailed
router's markers of release 1.0's route in doc/images/route_markers.png, which
for run 13 shows none.

## Release 1.4

Release 1.4 is release 1.3 with its scan chains ordered again on the routed
database, so that the scan wire meets release 1.2's target of 30 mm. It
carries release 1.3's repairs of two faults at the ports of release 1.2 and its
IR-drop share. CORE_RESET is a clk_core register, so STATUS reads exactly 0x8
whenever it is set, and neither reset's asynchronous edge reaches a port
register or a register of the other clock (`make check-resets`). The output
FIFO gives eight beats back to back after a stall, where release 1.2 gave
seven. The bench runs status_reset and fifo_depth fail on release 1.2's RTL
and pass on release 1.3's, and the cycle counts of the specification (9,215,
8,946 and 11,047) are unchanged. The layout was made with release 1.2's flow
and settings in the same outline, with the same pins and an abstract equal to
release 1.1's byte for byte.

Static IR drop is held to 1.5% per rail, the block's half of the
specification's 3%. With three of the chip's M8 straps of a rail across the
block, which happens at some heights under straps 40 um apart, run 20's routed
database read 1.70% (VDD) and 1.67% (VSS). The integration notes (section 7)
therefore require a height at which four straps of each rail cross the block,
and sign-off feeds each rail at the worst such height.

Release 1.4 rests on run 23, `make lp-final`, `make lp-lef-check` and `make
signoff-lp` of commit fb3d39b in a clean clone that held run 22's build
folder, whose stages make found unchanged by their content stamps up to the
fence stage (record of run 23). The new scan stage (`make scan`, SCAN_REORDER=1)
orders each chain again on the fenced database, keeping its ends, its links
through hold buffers and its hops between clock leaves: 1,207 scan inputs
moved, 22 new links got 24 RVT delay cells for hold, and 1,665 nets were routed
again inside the fence in two router sessions of 65 and 77 minutes, the first
stopped by a pin that lost its access point. The tune stage, the final stage, the
views and the sign-off then ran as in run 22. Run 21 had routed run 20's
database through the routed repair and the fence stage, and run 22 added the
tune stage, which changes the threshold flavour of clock cells and registers
with no wire changed.

**Release 1.4 is not signed off.** The sign-off of run 23 ended in SIGNOFF
OPEN with 28 checks passing: every check of the specification's limits
passed, IR drop at 1.5% among them, and the goals check is open on two of
release 1.2's own targets, standard-cell power and mean clock arrival, each
missed by releases 1.2 and 1.3 too after three attempts. Both stand in
signoff/pending. The release's layout targets pass: 29.88 mm of scan chains
against 30 mm, where release 1.3 read 30.24 mm, and 1,030 hold cells against
1,348. Release 1.4 replaces release 1.3 as the hand-off.

The following table compares release 1.4 (run 23) with release 1.3 (run 22)
on the targets that release 1.2 set itself. Power figures are at TT on the
workload and include the SRAMs' part through the typical-only model, so they
are estimates. Release 1.2 (run 18) read 25.18 mW, 0.360 ns and 29.73 mm.

| Target | Target value | Run 23, release 1.4 | Run 22, release 1.3 |
|---|---|---|---|
| Standard-cell power, power_mw - macro_power_mw | at most 24.2 mW | 25.17 mW (missed) | 25.17 mW (missed) |
| Clock network power | at most 4.4 mW | 4.21 mW | 4.21 mW |
| clk_core mean clock arrival at SS | at most 0.300 ns | 0.338 ns (missed) | 0.340 ns (missed) |
| Clock skew (register arrival spread) | at most 0.100 ns | 0.0942 ns | 0.0945 ns |
| Hold buffers by the repair's naming rule | at most 1,348 | 1,030 (scan_hold cells counted) | 1,006 |
| Scan chain wire, all chains | at most 30 mm, scan shift passing | 29.88 mm, 8 chains shift | 30.24 mm (missed) |
| Setup at SS, every mode | at least +5 ps | +18.4 ps | +18.9 ps |
| Hold at FF, every mode | at least +6 ps | +8.1 ps | +7.9 ps |
| Clock slew at TT | at most 57 ps | 46.5 ps | 46.5 ps |
| Abstract | release 1.1's byte for byte | equal (`make lp-lef-check`) | equal |
| Static IR drop, worst allowed height | at most 1.5% per rail | 1.02% (7.17 mV) | 1.02% (7.17 mV) |

The following table compares the specification's targets with run 23 and with
release 1.1 (run 16). Figures that include an SRAM arc or SRAM power rest on
the typical-only SRAM model and are estimates.

| Target | Specification | Run 23, release 1.4 | Run 16, release 1.1 | Check |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1,017 ps | WNS +18.4 ps | +7.8 ps | sign-off slack |
| Control clock | 2,034 ps | met | met | sign-off slack |
| Hold at FF | 8 ps uncertainty | WNS +8.1 ps (+9.3 ps at SS, +13.1 ps at TT) | +9.0 ps | sign-off slack |
| Port registers near the clock mean | 5% of the period (50.85 ps) | 47.1 ps at SS | 37.8 ps at SS | sign-off clocks |
| Clock slew | 60 ps | 46.5 ps at TT (u_stream_in/drop_event), 0 of 8,913 pins over | 53.7 ps at TT | sign-off clocks |
| Slew, capacitance, fanout | Liberty and the SDC's limits | 0 pins over; worst slew 0.31 ns at SS against 0.32 ns | 0 pins over | sign-off electrical |
| Uncertainty, port budgets, driver, load, derates | 30/8 ps, 410/510/915 ps, BUFx4, 5 fF, 5% | met; 20 ps more between the clocks | met | sign-off sdc, constrained, exceptions |
| Utilization at start, aspect ratio | 54%, about 1.3:1 | outline of release 1.0 (54.40%, 1.302) | same | make check-floorplan on run 13's placement |
| Die area | at most 30,418 um2 | 30,418 um2 (198.342 x 153.36 um) | 30,418 um2 | sign-off size |
| Sustained subband interval, K = 16, T = 2 | at most 9,250 cycles (formula 9,225) | 8,946 cycles | 8,946 cycles | sign-off bench |
| Bit-exact against the model | all outputs | every bench run passes on RTL, synthesized and final netlists | pass | sign-off bench, gatesim |
| Elimination step | at most 16 cycles | 15 cycles, ERU unit bench at commit 6c15864, not rerun since | same | unit bench |
| Cells | at most 100,000 | 74,634 synthesized, 75,192 placed | 75,035 synthesized, 77,670 placed | sign-off size |
| Idle standard-cell power | at most 15% of load | 2.51% (20.81 mW load, 0.52 mW idle, extracted) | 4.30% | `scripts/power_ratio.py` |
| SLVT share | at most 32% | 1.12% | 0.74% | `scripts/vt_share.py` |
| Static IR drop | 3% per rail, 1.5% for the block | 1.02% (7.17 mV) at the worst height that the integration notes allow, an estimate | 0.91% | sign-off ir |
| Routing, DRC, LVS | clean | 0 router violations; no DRC marker outside the stock classes in 159 of 320 windows (sign-off's sample and seeds 149 and 250); 0 shorts, 0 opens | clean in 249 of 320 windows | sign-off routing, drc, lvs |
| Grid, placement, macros | clean | pass | pass | sign-off grid, placement, macros |
| Equivalence, crossings, structure, RTL comparison | clean | pass | pass | sign-off equiv, crossings, structure, rtl |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% and 98.9%; 29 of 30 and 18 of 20 caught | 99.8% and 98.9%; 29 of 30 and 18 of 20 | sign-off coverage, mutants |
| Scan shift through every chain | 8 chains | pass, 8 chains, 8,909 flops | pass, 8,911 flops | `scripts/scan_shift.py` |
| Four-state reset | no unknown control output | pass, 0 unknown samples | pass | `scripts/xcheck.py` |
| Reset edges at ports and between clocks | none | pass on the synthesized netlist (CI) | -- | `make check-resets` |

The release notes (doc/release.rst, section 1) give the verdicts and the
hand-off files with their checksums, and the integration notes
(doc/integration.rst, sections 1.1 and 1.2) what the chip team receives that
differs from releases 1.3 and 1.2.

## Earlier releases

Release 1.3 (run 22, make signoff of commit b875831 on run 21's stamped
stages) carries the same repairs and the same layout as release 1.4 but for
the scan order: its chains read 30.24 mm, over the target of 30 mm, and its
sign-off ended with the same two goals open (release notes, section 2). `make
signoff` at commit a46f625 builds it.

Release 1.2 (run 18, make signoff of commit d539615) is a new layout of the
frozen RTL of release 1.1 with a clock tree built for power, scan chains
stitched leaf by leaf and delay cells for hold. It was not signed off, since
standard-cell power and the mean clock arrival missed its own targets after
three attempts each (release notes, section 3).

Release 1.1 (run 16, make signoff of commit bffa9df) is release 1.0 with ECO 1,
a routed timing ECO that moved two clock pins to a nearer leaf and added 50
hold buffers. stevia_zfp and stevia_zfp_eco1 were signed off, and `signoff run
signoff/stevia_zfp_eco1.toml --release` passed (release notes, section 4, and
the records of runs 14 and 16). ECO 1's scripts stay in eco/, outside the build
and CI, and `make signoff-1.1` at commit c1ede8d runs them.

Release 1.0 (run 13, make signoff of commit 9fc2c8f) was signed off and passed
the release run (release notes, section 5).

## Open items

`signoff/pending` holds two rows of release 1.4 (stevia_zfp_lp), each with
its figure from run 23 and its cause: standard-cell power (25.17 against
24.2 mW) and mean clock arrival (0.338 against 0.300 ns), each after three
attempts on release 1.2. `make power-estimate POWER_FLAVOUR=R` (commit
10c0dde) on run 22's final database puts every LVT and SLVT cell in RVT with no timing judged and
reads 24.31 mW against 25.01 mW as built, so threshold flavours alone cannot
reach the power target. Also open:

- Runs 21 to 23 took the build folders of runs 20 to 22, so `make signoff`
  of release 1.4 has not run from an empty build folder. Every stage taken over
  matched its content stamp, so make rebuilt nothing there, and the runs repeat
  at the pinned thread counts.
- `signoff run signoff/stevia_zfp_lp.toml --release` cannot pass while goals
  are open, and was not run on runs 21 to 23.
- The router reworks most of the die in its first pass even for one net, so
  each router session of the routed repair, the fence stage or the scan stage
  costs about an hour (69 and 61 minutes in run 21, 65 and 77 in run 23), and a
  pin that loses its access point (DRT-1231) starts a new session. The flow's
  driver handles it, and the pins seen so far are listed, but the time is not
  bounded. The driver's closing count of such pins includes the three comment
  lines of its list.
- The scan stage judges the hold of its new links on placement parasitics,
  which read hold at FF about 15 ps worse than the extraction on run 23's
  database, so some of its 24 delay cells may not be needed.
- DRC: sign-off's sample of run 21's GDS and two more (seeds 149 and 250, each
  `signoff run signoff/stevia_zfp_lp.toml --only drc --seed N -j 2` with its own
  --out) covered 160 of the 320 windows (50%, `scripts/drc_windows.py`), with
  no marker outside the stock classes. On run 23's GDS, release 1.4's, the
  same two seeds beside sign-off's own sample covered 159 windows (50%), again
  with no marker outside the stock classes; the other 161 windows were not
  checked.
- The run status_reset samples STATUS at 1, 2, 5, 6 and 11 or more core cycles
  after the fall, not at 3 or 4, and only its three trials with the fall after
  a clk_ctrl edge read at 2. The bench has twelve runs, the most that the
  sign-off bench takes.
- `make signoff-1.1` at commit c1ede8d, which rebuilds release 1.1 from
  release 1.2's flow files, has not run to its end (run 19 was killed for
  memory and then stopped with its session).
- The sizing step of the clock tree could make larger a clock buffer smaller
  than BUFx4, which lies outside its size list.

The following items have been open since release 1.1, and none of them is a
target of the specification.

- DRC: sign-off runs the flow's KLayout deck on a sample of the die, 64 of its
  320 windows of about 10 um, drawn by a seed. On run 16's ECO GDS, sign-off's
  own sample and further ones (each a `signoff run
  signoff/stevia_zfp_eco1.toml --only drc --seed N` with its own --out) read
  249 windows (78%) in eleven samples, seeds 0 to 10, and found no marker
  outside the stock classes (`scripts/drc_windows.py`, record of run 16,
  section 7). The other 71 windows were not checked.
- CI meets the aim of 20 minutes on the machine of run 16 (13 min 4 s on a
  clean clone of bffa9df with nothing else running) but took 28 to 36 minutes
  on the machine of runs 13 and 14 and of runs 20 to 23, most of it in
  synthesis and global placement (see Commands). The flow was not made faster,
  so the margin rests on the machine.
- Three mutants survive the sign-off bench (29 of 30 and 18 of 20 caught):
  two hold the ERU clock gate open, which no port shows, and one sits on the
  W0 compare of register-file entry 30, which no input sequence reaches.
  `make check-gates` and `make check-units` catch all three, outside the
  sign-off (verification document).
- Every SRAM arc and SRAM power figure rests on the typical-only SRAM model,
  and so does the idle power ratio.

Known weaknesses, each also in the documents named:

- The bench's own four-state check does not work in Verilator (two-state) or in
  Icarus 13, so unknown outputs after reset rest on the four-state script
  (verification document).
- The channel SRAMs' nets are long (mean 50 and 70 um on u_chan0 and u_chan1
  in run 13), because one read capture register per port sits beside the matrix
  pair (design review A5).
- ECO 1's held route keeps fixed clock nets at single spacing to its new
  wires, where the tree gave them double spacing (back-end datasheet,
  section 8.2).
- flow/scan_route.tcl repeats the legalization with locked cells of
  flow/eco.tcl (9 lines) and the obstruction loop of flow/fence.tcl (6 lines),
  and the scan stage's recipe in flow/backend.mk has the fence stage's shape,
  because moving the shared lines into one file would change the content
  stamps of the routed repair and the fence stage and rebuild them, about two
  hours of routing each. flow/scan_order.py repeats the chain tracing of
  scripts/scan_chains.py (20 lines) (`duplicates`).
- eco/eco1.mk repeats the view and views-slack recipes of flow/backend.mk with
  the ECO's folders, and eco/eco1.tcl repeats 14 lines of flow/eco.tcl,
  because release 1.0's files stay as they are (records of runs 14 and 16).

## Repository

| Path | Content |
|---|---|
| `doc/` | specification, interface reference, integration notes, physical and back-end datasheets, verification and checks, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, test cases, unit benches, simulation models of kit cells |
| `flow/` | constraints by mode, Yosys and OpenROAD stages, Python on OpenDB |
| `eco/` | ECO 1 of release 1.1 on the release 1.0 database, run at commit c1ede8d (`make signoff-1.1` there) |
| `scripts/` | the project's own checks: scan shift, four-state reset, reset edges, idle power ratio, SLVT share |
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
and in parallel synthesis, floorplan and placement at 1,017 ps with the
low-power settings, into build/lp. Once the netlist is written, `make
check-resets` runs on it, and once the placement is written, its timing in both
modes, the floorplan check and `signoff --early` on signoff/stevia_zfp_lp.toml
run side by side. On a clean clone of e8d6f25 CI passed in 31 min 38 s beside
run 20's detailed route at 14 threads, on one of 93e0a06 in 29 min 3 s beside
run 21's own checks and DRC samples, on one of b78f8fc in 30 min 7 s with
nothing else running, on one of b875831 in 35 min 28 s beside run 22's
sign-off, on one of 10c0dde in 35 min 10 s at nice 19 beside run 23's
router, and on one of 0a29247 in 38 min 23 s beside two DRC samples of run
23's GDS, over the aim of 20 minutes (open items).

With release 1.2's flow part, CI passed on clean clones of commit c3b5543 in
15 min 29 s and of ab4c74b in 10 min 34 s, each beside a flow run of release
1.2 or 1.1. On a clean clone of commit bffa9df, with nothing else running on the machine
of run 16, CI passed in 13 min 4 s, within the specification's aim of 20
minutes. On the machine of runs 13 and 14 it took 28 to 32 minutes (30 min
53 s on a clean clone of 59a2ed6 beside run 14's sign-off, 28 min 27 s on one
of 8c97408 with little else running). The function checks take 4 to 10
minutes of that (mutants 221 s on the machine of run 16 and 454 s before), so
the flow sets the time: synthesis on one thread, and the timing- and
routability-driven global placement at eight threads, most of it in the
placer's two whole-design repairs, which run on one thread. A faster global
placement of the same result would give CI a margin that does not rest on
the machine; no check is dropped to get there.

The sign-off command builds release 1.4 from a clean build/lp: its views, with
the abstract held to release 1.1's checksum (`make lp-lef-check`), then `make
signoff-lp`, which runs the sign-off of signoff/stevia_zfp_lp.toml beside the
project's checks and the release's layout targets (`scripts/layout_targets.py`:
hold buffers and scan wire). It is `make signoff-1.4`:

    make signoff

`make lp-STAGE` builds one stage with the low-power settings (lp-place,
lp-cts, lp-grt, lp-route, lp-scan, lp-final, lp-views, lp-views-slack), `make
signoff-1.0` builds and signs off the default flow into build/flow, and `make
layout-targets-bad` shows the layout targets failing on its database. The
reading aids `make clock-branches`, `make power-estimate`, `make
clock-causes` and `make scan-order` give the arrival by gate branch, a workload
power estimate before sign-off, the clock power, insertion and hold buffer
causes of a routed database, and a shorter order of the scan chains; `make
power-estimate POWER_FLAVOUR=R` gives the estimate with every LVT and SLVT
cell in RVT. Run 18 built release 1.2 in 177 minutes. Release 1.4 needs about
9.5 hours on this machine: run 20 took 165 minutes to its routed database (98 of
them in the detailed route), and run 21 took 76 minutes for the routed repair,
65 for the fence stage, 15 for the final stage and views and 29 for the
sign-off, run 22 took 7 minutes for the tune stage, and run 23 took 147
minutes for the scan stage (two router sessions) and 49 for the tune stage,
the final stage, the views and the sign-off. The detailed router holds up to 30 GB, so make signoff runs outside
CI.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make fence`
(nets routed outside ABSTRACT_OBSTRUCTION routed again inside it), `make scan`
(each scan chain ordered again on the routed database, SCAN_REORDER=1), `make tune`
(threshold flavours for clock skew and hold, with no wire changed), `make final`,
`make eco` (the repair round on the routed database ahead of the final stage,
which release 1.0's build runs unless ECO=0 is given),
`make views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the hand-off, read
back by `make views-check`), `make views-slack` (the hand-off constraints timed
against the block's own, port by port), `make check-resets` (reset edges at the
ports and between the clocks, on the synthesized netlist), `make checks` (the project's own checks
on the final database), `make check-units` and `make check-gates` (unit benches
and the idle clock-gate check), `make layout-picture` and `make
marker-picture`, and `make clock-slew-tt` (clock-pin slew at TT with the worst
pins' leaf nets, a reading aid).
