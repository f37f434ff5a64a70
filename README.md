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

![Build r13 final database, cells coloured by unit](runs/layout_units_r13_final.png)

## Targets and results

The A0 figures come from build r13 (`runs/closure_r13.rst`): every stage
ran with the content of commit 1159aaa's files, built by
`make NUM_CORES=14 route` and `make NUM_CORES=14 final` from an empty
`build/` in one session (synthesis to GDS in 2 h 36 min), and one whole
sign-off run on it (`signoff run signoff/tulear_sfu.toml --record -j 12`),
which ended in **SIGNOFF PASS** for `tulear_sfu` (28 checks passed, none
failed, `signoff/pending` empty). B0 is the ECO on build r13's final
database (`runs/b0_r13.rst`, `make b0_final` with the same files), whose
whole sign-off run (`signoff run signoff/tulear_sfu_b0.toml --record -j 12
-D b0_dir=build/b0`) ended in **SIGNOFF PASS** for `tulear_sfu_b0` (29
checks passed). Both steppings are signed off on build r13.

| Target | A0, build r13 | Status |
| --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | +20.5 ps at SS after 55 threshold swaps on the routed wires (-14.0 ps before them); +239.7 ps at TT, +324.4 ps at FF | met (sign-off `slack`) |
| Hold at every corner, 10 ps uncertainty | +12.5 ps at SS, +10.7 ps at TT, +0.9 ps at FF | met (sign-off `slack`), with little margin at FF |
| Scan shift 100 MHz on `tclk`, `scan_en` timed to every SE pin | setup +5.91 ns at SS; hold +0.9 ps at FF, the same path as in `func` | met (sign-off `slack`, shift mode) |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival | met as constraints (sign-off `sdc`, `constrained`, `exceptions`) |
| One single-source warp instruction every 8 cycles | 8 cycles per instruction; 8 with FMA in three cycles of four | met (sign-off `goals`, bench `test=workload`, `test=fma75`) |
| Skew at port registers within 5% of the period, clock slew (sign-off's 60 ps at TT) | sign-off `clocks` passes, 10 of 10 items; worst clock slew 59.3 ps at TT | met, with little margin on clock slew |
| FMA result to write-port pins in at most 3 cycles | exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output | met (`make check_targets`) |
| Starting utilization 50% of the area left by macros and halos | 48.2% | met (`make check_targets`, 2 points either side) |
| SLVT at most 32% of cells | 10.0% (11,536 of 115,302) | met |
| Static IR drop at most 3% per rail | sign-off `ir` passes; own check 1.04% on VDD, 1.01% on VSS | met |
| Slew at most 320 ps | worst 299.8 ps at SS, 284.8 ps at FF, in both modes | met (sign-off `electrical`) |
| About 48,000 cells | 115,302 | missed; see below |
| Full scan, clock gating | 13,011 SDFH on 16 chains of 813 or 814 flops; every chain shifts in simulation of the final netlist | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, rtl) | pass on build r13's netlists | met |
| Routing, DRC, LVS | sign-off `routing`, `drc` and `lvs` pass (40,373 markers in the 15 rules that stock blocks break too, which sign-off does not judge, on 99 of 494 windows) | met |
| B0 stepping (beat skipping) | ECO of 365 cells added or moved (limit 400); SIGNOFF PASS: setup +13.6 ps at SS, hold +2.6 ps at FF, shift setup +5.90 ns, worst slew 299.8 ps; 7.519 cycles per instruction (`test=workload`), 7.804 with FMA; `make b0_bench` passes 23 runs | met (sign-off of `tulear_sfu_b0`) |

## Status

Closed: the specification with its floorplan and clocking (`doc/`), the lane
reference model with measured accuracy, both Murphi models (`make model`),
the full RTL (frozen; its lanes' slot assertions hold from the first reset
on and never on state that test mode left), the self-checking testbench
(twelve runs; the reset run shifts the scan chains once for 900 periods and
120 times for 1 to 24 periods with operations in the lanes, each followed by
a reset of 2 or 3 edges), coverage and mutants, the constraints of both
modes (`scan_en` timed in shift), the flow from RTL to GDS on the L-shaped
outline with a database after each stage, the project's own checks with
their bad inputs, and `make signoff`, which counts a stepping as signed off
only on SIGNOFF PASS. A0 and B0 are signed off on build r13. Build r13's own checks
pass (scan shift through all 16 chains, four-state after reset, the
targets, own IR drop), and `make own_check_faults` passed on it. Its
hand-off views (GDS, netlist, LEF, SPEF, each
mode's resolved SDC, and Liberty for both modes at the slow and fast
corners, each from a session of its own, pin order) were built by
`make views`, and B0's by `make b0_views`, whose own checks and
`make b0_own_check_faults` pass as well; they are not committed.

Open:

- No release, and `make signoff` was not run in one go: A0 and B0 were
  built and signed off by their own targets and sign-off runs, in one
  session.
- Thin margins: hold at FF +0.9 ps (A0) and +2.6 ps (B0), clock slew at
  TT 59.3 ps against 60 ps in both.
  Sign-off's `rtl` check rests 11 compare points on random cycles rather
  than a proof.
- The drive round's margin for nets judged on estimated wires is the largest
  routed-to-estimated slew ratio on the database (3.045 on build r13, median
  1.07), which over-judges those nets; on build r13 it printed 80 pins as
  left over that scaled limit, all well inside 320 ps at sign-off.
- The bench's short scan shifts catch the assertion fault only for shifts of
  13 to 18 periods, so a seed catches it with a probability of about 0.8
  (52 of 64 seeds on the previous lanes file in A0, sign-off's seed
  included). Gate-level simulation holds `scan_en` and `test_mode` at 0.
- Hiding the assertion block from synthesis changed the netlist: 106,361
  cells against 105,933, the same with or without the simulation-only
  flag. The netlist is equivalent to the RTL (sign-off `equiv`).
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it at 1.5
  times its measure. The four lanes hold about 72,000 cells; a smaller
  design needs narrower lane arithmetic and accuracy bars agreed with it.
- Two mutants survive under A0's bars in build r13's sign-off run (picker
  `live1`, the lanes' slot bit), and the run set aside a third (picker
  `starving`), which survived earlier runs; the bars pass (29 of 30, 19 of
  20).
- CI: a clean clone of commit 3fa3979 (build r13's files and A0's record;
  later commits change only records and documents) with an empty HOME
  passed (7 passed, 0 failed) in 10 min 7 s, beside B0's last stages.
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
| `make scan_stitch`, `cts`, `global_route`, `route`, `vt_swap`, `final`, `gds` | the stages after placement and the GDS, each saving a database; `route` runs the detailed router's first two passes, whose markers the drive repair's continued route (`route_repair`) takes to convergence; `vt_swap` mends the last setup and hold misses on the routed wires by threshold swaps, which move no wire, and `ROUTED` names the routed database it starts from |
| `make route_repair`, `leaf_repair` | the drive round (or the edits that `ECO_EDITS` names) on the extracted wires of the routed database with unchanged cells locked: clock leaf buffers far from their registers moved to them, then the drive repair; then a detailed route continued from the routed wires, one incremental pass for the edited nets and marker passes to convergence; `leaf_repair` is a second round on that route for a clock leaf that the reroute left over 60 ps; `make final` (`ROUTED=5_4_leaf_repair` by default) takes it on to threshold swaps, fill and GDS |
| `make route_continue` | continues a detailed route that was stopped for time, from the router's database after its last pass |
| `make views` | the hand-off views from the final database: GDS, netlist, LEF, SPEF, each mode's SDC, Liberty for each mode at the slow and fast corners (one a session) and the pin order |
| `make backend_checks` | scan shift and four-state simulations of the final netlist, target checks, IR drop |
| `make own_check_faults` | each own check on the final views and on a bad input made from them, which it must fail |
| `make power_sources` | rewrites the sign-off command's IR feed points (`signoff/tulear_sfu.sources.toml`) from the power grid |
| `make signoff` | A0's views, own checks and whole sign-off run, then the B0 ECO on A0's final database, B0's route, views, own checks and sign-off run, from whatever the build lacks; the last line says whether each stepping signed off, which only a run ending in SIGNOFF PASS counts as; takes hours |
| `make check` | the floorplan and scan check on the stitched database |
| `make picture`, `unit_picture`, `congestion_map` | the layout picture, the placement coloured by unit, and the global-route congestion map, in `runs/` |
| `make b0_rtl`, `b0_bench` | the B0 RTL and bench as patched copies in `build/b0/`, and the B0 bench's 23 runs |
| `make b0_synth`, `b0_eco`, `b0_eco_check` | the B0 netlist, the B0 ECO on the routed A0 database (`B0_A0_ODB`) with its cell count, and its simulation against the B0 netlist |
| `make b0_route`, `b0_final`, `b0_views`, `b0_own_check_faults` | B0's touched nets routed on the A0 wires to convergence, then A0's own threshold swaps, fill, views and own checks in the B0 folder |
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
