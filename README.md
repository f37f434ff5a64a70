# Tulear-SFU

Tulear-SFU is the special-function issue, operand-collect and writeback slice
of one GPU processing block. It takes decoded operations for 16 warps from the
warp scheduler, collects their sources from the register file's four banks into
eight 64x64 collector SRAMs, evaluates RCP, RSQ, EX2, LG2, SIN and COS (and their
scaled two-source forms) on four FP32 lanes by quadratic interpolation, reorders
the results in two 64x256 SRAMs and writes them back on the register file's
512-bit write port, which it shares with the FMA pipe. It is built flat in ASAP7
at 800 MHz on an L-shaped outline whose northeast quarter belongs to the FMA
multiplier array, and it is placed 528 times on the chip.

![Build r7 final database, cells coloured by unit](runs/layout_units_r7_final.png)

## Targets and results

The figures come from build r7: the frozen RTL of commit 3e5ceb6
(synthesized with `-nofsm`) built with the flow of commit 17cb978 from
synthesis to GDS, and one whole sign-off run on it (`signoff run
signoff/tulear_sfu.toml --record`, `runs/signoff.csv`). Its detailed route
did not converge in the time there was: it was stopped in its third pass,
and the snapshot after pass 1, with 6,589 violations, stood in for the
routed database (`runs/closure_r7.rst`). The sign-off run ended in SIGNOFF
FAIL only because `signoff/pending` still held build r6's row for `slack`,
which now passes, so the row matched nothing. That row is gone, and every
check that failed (routing, drc, lvs, clocks, electrical) stands in
`signoff/pending`.

Nothing is signed off.

| Target | Build r7 | Status |
| --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | +15.6 ps at SS after 9 threshold swaps on the routed wires (-1.4 ps before them); +240.5 ps at TT, +321.3 ps at FF | met (sign-off `slack`, setup) |
| Hold at every corner, 10 ps uncertainty | +3.7 ps at SS, +3.4 ps at TT, +1.7 ps at FF | met (sign-off `slack`, hold) |
| Skew at port registers within 5% of the period (62.5 ps) | 15.8 ps at SS, 18.8 ps at TT, 20.8 ps at FF (1,831 port registers) | met (sign-off `clocks`) |
| Clock slew (sign-off's 60 ps at TT) | 69.3 ps on 36 clock pins (worst write port `stage2[246]`, a leaf of 29 flops behind a BUFx4 delay buffer) | open |
| Scan shift 100 MHz on `tclk` | setup +6.46 ns at SS; hold as in `func`; every chain shifts in simulation of the final netlist | met |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival | met as constraints (sign-off `sdc`, `constrained`, `exceptions`) |
| One single-source warp instruction every 8 cycles | 8.000 cycles per instruction; 8.000 with FMA in three cycles of four | met (sign-off `goals`, bench `test=workload`, `test=fma75`) |
| FMA result to write-port pins in at most 3 cycles | exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output | met |
| Starting utilization 50% of the area left by macros and halos | 48.1% | met (`make check`, 2 points either side) |
| SLVT at most 32% of cells | 10.8% (12,439 of 114,971) | met |
| Static IR drop at most 3% per rail | 1.97% VDD, 1.92% VSS at 104.1 mW | met (sign-off `ir`) |
| Outline within 47,500 um2 | 47,471 um2 | met |
| Slew at most 320 ps | 14 pins over at SS (worst 415 ps), 26 at FF (worst 333 ps) | open |
| About 48,000 cells | 114,971 (15,756 um2) | missed; see below |
| Full scan, clock gating | 13,011 SDFH on 16 chains of 813 or 814 flops, 131 clock gates | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, rtl) | pass on the final netlist | met |
| Routing, DRC, LVS | 6,589 router violations left after pass 1 (none Rect Only), 247 spacing and bend errors, 330 shorts | open |
| B0 stepping (beat skipping) | patch and bench: `make b0_bench` passes 23 runs; ECO on build r7's final database: 335 cells added or moved, +60.7 ps setup into the new logic at SS on placement wires (block +32.0 ps), sign-off's `equiv`, `frozen` and `structure` pass | open: not routed |

## Status

Closed: the specification with its floorplan and clocking (`doc/`), the lane
reference model with measured accuracy, both Murphi models (`make model`),
the full RTL (frozen), the self-checking testbench (twelve runs, coverage and
mutants pass), the constraints of both modes, the flow from RTL to GDS on the
L-shaped outline with a database after each stage, and the project's own
checks with their bad inputs (all pass on build r7). On build r7, the
sign-off run passed 22 checks, among them function, equivalence,
structure, placement, size, grid, macros, parasitics, corners, power, IR,
SDC and goals, and setup and hold at every corner within `slack`.

Open:

- Detailed routing does not converge in one session. Build r7's first two
  passes took 45 and 65 minutes on this machine (25 and 33 on build r6's),
  and the route was stopped in its third pass with 6,589 violations after
  pass 1. None of them is Rect Only: the spacing-only trunk rule removed the
  1,038 markers that build r6's double-width trunks had left for good, and
  sign-off's DRC no longer finds width errors on M4 to M7. What remains are
  the markers of an early pass (the router works on them from pass 3), and
  sign-off's DRC and LVS read them as 247 spacing and bend errors and 330
  shorts. A routed database needs one uninterrupted route of about four
  hours here, then sign-off.
- Slew: 14 pins over 320 ps at SS and 26 at FF. The worst is the clock
  mux's select input, driven by an INVx1 165 um away on `test_mode`, a net
  held constant by case analysis in both modes that the flow's repair does
  not buffer; the others are output buffers of `rfreq_` ports 86 um from
  their arbiter flops' INVx1 drivers. Build r6's mux stood at the west
  edge by its clock pins; the next build should fix it there.
- Clock slew reaches 69.3 ps at TT on 36 clock pins, against 60. The 35 um
  cluster limit, set for build r6's one wide leaf, made the tree builder
  choose clusters of up to 30 sinks, and the leaf balancing then put BUFx4
  delay buffers in front of such leaves (the worst drives 29 write port
  flops over 20 by 23 um). The next build needs a cluster size limit with
  the diameter, and delay buffers sized to the leaf they drive.
- The repair on routed wires that moves or adds cells (`make
  route_repair`) costs a full router pass and about 37 GB, and has not
  finished (`runs/route_repair_third.rst`). Threshold swaps (`make vt_swap`)
  move no wire and are in the chain to `final`.
- The B0 ECO is sized, and proved equivalent and frozen-clean on build
  r7's final database (`runs/b0_eco_trial.rst`), but not routed, so B0 has
  no whole sign-off and no hand-off views. Sign-off runs only A0's twelve bench runs on the
  netlists; the eleven B0 runs were made on the RTL (`make b0_bench`).
- The hand-off views (`make views`) were built from build r6 and have not
  been rebuilt from build r7.
- `make signoff` has not been run on a clean checkout; build r7 was made
  stage by stage, with the routing snapshot standing in for the routed
  database.
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it at 1.5
  times its measure. The four lanes hold about 72,000 cells; a smaller
  design needs narrower lane arithmetic and accuracy bars agreed with it.
- Four mutants survive under A0's bars; the B0 runs kill the picker's
  write-check mutant, the starvation mutant does not exist in B0, and the
  slot-bit and one credit-rotation mutant survive (`runs/bench_mutants.rst`).
- The B0 picker computes its window check in the pick cycle from the
  candidate's registered counts and live bits, where the specification asks
  for the check a cycle ahead from flops. This loop is B0's worst path on
  placement wires (+60.7 ps at SS).
- The block is flat, so flat timing across a hierarchy does not apply.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups,
the lane check against the model's vectors, the lane accuracy measurement,
the flow through scan stitching (synthesis, floorplan, macros, pins, power
grid, scan flop swap, placement, scan chains), the floorplan and scan check on
the stitched database and `signoff run --early` on the placed one. It prints one line
`N passed, M failed` at the end.

Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `global_place`, `place` | the flow up to detailed placement, each stage saving a database in `build/tulear_sfu/` |
| `make scan_stitch`, `cts`, `global_route`, `route`, `vt_swap`, `final`, `gds` | the stages after placement and the GDS, each saving a database; `vt_swap` mends the last setup and hold misses on the routed wires by threshold swaps, which move no wire |
| `make route_repair` | timing repair (or the edits that `ECO_EDITS` names) on the extracted wires of the routed database with unchanged cells locked, then rerouting of the touched nets (no run has finished; not in the chain to `final`) |
| `make views` | the hand-off views from the final database: GDS, netlist, LEF, SPEF, each mode's SDC, Liberty (one corner a session) and the pin order |
| `make backend_checks` | scan shift and four-state simulations of the final netlist, target checks, IR drop |
| `make own_check_faults` | each own check on the final views and on a bad input made from them, which it must fail |
| `make power_sources` | rewrites the sign-off command's IR feed points (`signoff/tulear_sfu.sources.toml`) from the power grid |
| `make signoff` | the views, the own checks and the whole sign-off run, from whatever the build lacks; takes hours |
| `make check` | the floorplan and scan check on the stitched database |
| `make picture`, `unit_picture`, `congestion_map` | the layout picture, the placement coloured by unit, and the global-route congestion map, in `runs/` |
| `make b0_rtl`, `b0_bench` | the B0 RTL and bench as patched copies in `build/b0/`, and the B0 bench's 23 runs |
| `make b0_synth`, `b0_eco`, `b0_eco_check` | the B0 netlist, the B0 ECO on the routed A0 database (`B0_A0_ODB`) with its cell count, and its simulation against the B0 netlist; `make b0_route` routes the touched nets (not yet run) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`build/` is made by the Makefile. Stages rerun when the content of their inputs
changes.

## Tools

The project needs, as installed on the machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also
needs Rumur.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `tulear_sfu_lane_tables.sv` is generated by `model/gen_tables.py` |
| `tb/` | the top-level testbench and the SRAM macro models |
| `model/` | lane reference model, coefficient fit, table and vector generators, accuracy measurement, block transaction model, Murphi models |
| `tests/` | the lane check and the test inputs the project writes (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | CI steps and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, models, design review, integration notes |
| `eco/` | the B0 stepping: RTL and bench patches, and the ECO stage on the routed A0 database |
| `runs/` | the run table, run records and layout pictures |
