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

![Build r11 final database, cells coloured by unit](runs/layout_units_r11_final.png)

## Targets and results

The A0 figures come from build r11 (`runs/closure_r11.rst`) and one whole
sign-off run on it (`signoff run signoff/tulear_sfu.toml --record`,
`runs/signoff.csv`), which ended in **SIGNOFF PASS** for `tulear_sfu`:
28 checks pass and six do not apply. Build r11 is the frozen RTL of commit
3e5ceb6 (synthesized with `-nofsm`) built by `make` from an empty `build/`
in one session, from the files of commit 7707976, with every stage at 14
threads: from synthesis to the GDS in 5 h 18 min, and views, own checks
and the sign-off run in the hour after. Every stage up to the route's pass
1 gave the figures of builds r7 and r10. One step was not the default
target: the clock leaf round found no leaf to move, and the build went on
with `make final ROUTED=5_3_route_repair`, which starts the threshold
swaps from the drive round's route, the database that the leaf round
would have passed on (its route stage would have routed 13 nets that have
no wires in any routed database of this block; commit 3401ae7 stops that).
The earlier signed-off database, build r9 (`runs/closure_r9.rst`), was
made stage by stage and lost with its machine; its figures stay in its
record. Hand-off views were rebuilt from build r11 by `make views`. The
B0 stepping was built on build r11's final database by `make b0_final`
from an empty B0 folder, on the files of commit d0b7f27, and its
threshold-swap and final stages ran again with commit 61b238f; its whole
sign-off run ended in **SIGNOFF PASS** for `tulear_sfu_b0`
(`runs/b0_r11.rst`).

| Target | A0, build r11 | Status |
| --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | +8.7 ps at SS after 5 threshold swaps and 4 flop swaps on the routed wires (+1.9 ps before them); +240.8 ps at TT, +321.6 ps at FF | met (sign-off `slack`) |
| Hold at every corner, 10 ps uncertainty | +11.1 ps at SS, +3.4 ps at TT, +0.3 ps at FF | met (sign-off `slack`), with almost no margin at FF |
| Skew at port registers within 5% of the period (62.5 ps) | 25.6 ps at SS, 24.8 ps at TT, 24.6 ps at FF (1,831 port registers) | met (sign-off `clocks`) |
| Clock slew (sign-off's 60 ps at TT) | 49.9 ps worst of 13,011 register clock pins | met (sign-off `clocks`) |
| Scan shift 100 MHz on `tclk` | setup +6.46 ns at SS; hold as in `func`; every chain shifts in simulation of the final netlist | met |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival | met as constraints (sign-off `sdc`, `constrained`, `exceptions`) |
| One single-source warp instruction every 8 cycles | 8.000 cycles per instruction; 8.000 with FMA in three cycles of four | met (sign-off `goals`, bench `test=workload`, `test=fma75`) |
| FMA result to write-port pins in at most 3 cycles | exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output | met |
| Starting utilization 50% of the area left by macros and halos | 48.1% | met (`make check`, 2 points either side) |
| SLVT at most 32% of cells | 10.8% (12,438 of 114,980) | met |
| Static IR drop at most 3% per rail | 1.97% VDD, 1.92% VSS at 104.1 mW | met (sign-off `ir`) |
| Outline within 47,500 um2 | 47,471 um2 | met |
| Slew at most 320 ps | no pin over at any corner (worst 299.7 ps at SS) | met (sign-off `electrical`) |
| About 48,000 cells | 114,980 (15,759 um2) | missed; see below |
| Full scan, clock gating | 13,011 SDFH on 16 chains of 813 or 814 flops, 131 clock gates | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, rtl) | pass on the final netlist | met |
| Routing, DRC, LVS | no router violation, open or short; no DRC marker in the judged rules on the 99 of 494 windows that the deck drew (41,188 markers lie in 16 rules that stock blocks break too, which sign-off does not judge); LVS passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | met (sign-off `routing`, `drc`, `lvs`) |
| B0 stepping (beat skipping) | patch and bench: `make b0_bench` passes 23 runs (rate and traffic in the integration notes, B0 stepping). ECO on build r11's final database: 376 cells added or moved (limit 400), equal to the B0 netlist over 16,384 random cycles, both routes converged with no violation. Whole sign-off run on B0's final database: **SIGNOFF PASS** for `tulear_sfu_b0`, 29 checks pass and five do not apply; setup +23.5 ps at SS, hold +4.7 ps at FF, worst slew 299.7 ps; own checks pass (`runs/b0_r11.rst`) | met (sign-off), not yet from one `make signoff` |

## Status

Closed: the specification with its floorplan and clocking (`doc/`), the lane
reference model with measured accuracy, both Murphi models (`make model`),
the full RTL (frozen), the self-checking testbench (twelve runs, coverage and
mutants pass), the constraints of both modes, the flow from RTL to GDS on the
L-shaped outline with a database after each stage, the project's own
checks with their bad inputs, and A0's layout: build r11, made by `make`
from an empty build folder, passes the whole sign-off run and every own
check (scan shift through all 16 chains, four-state after reset, the
targets, each also failing on its bad inputs). A0's hand-off views (GDS,
netlist, LEF, SPEF, each mode's SDC, slow and fast Liberty each from a
session of its own, pin order) were built from build r11 by `make views`;
they are not committed. B0's layout: the ECO on build r11's final
database, routed and repaired, passes the whole sign-off run and every own
check on its final views, with the scan shift running through the ECO's
36 new flops.

Open:

- Reproduction: build r11 is A0 rebuilt by `make` from an empty folder
  and signed off, but not by `make signoff` in one go: that target also
  builds B0, which did not fit in the session, and one step took
  `ROUTED=5_3_route_repair` (above). Commit 3401ae7, made after the
  build, lets the leaf round pass a no-edit round on without a route and
  stops the route stage's thrown-away third pass. Run afterwards on a copy
  of build r11's folder, the default `make final` reached build r11's
  final DEF and netlist exactly; the route stage's change has not been run
  on the block. A clean `make signoff` of A0 and B0 together is estimated
  at about nine hours here (A0 about 5 h 20 min to the GDS, B0 4 h 16 min
  from A0's final database, and the two sign-off runs), more than a
  session.
- B0 sign-off rests on one B0 build on one A0 database. Its first
  sign-off run failed signal slew only (362.5 ps at SS on the 15 loads of
  a new net that the ECO had put on a freed A0 INVx1); the threshold-swap
  stage now swaps such a driver to a faster flavour, and the second run
  passed. Each B0 route stopped once with DRT-1231 on a net that the ECO
  had not touched, and its next session converged; the ECO does not yet
  compare access points as the A0 repair rounds do (13 nets with wires
  changed access). B0's hand-off views were built by `make b0_views`;
  they are not committed.
- The B0 picker computes its window check in the pick cycle from
  registered counts and reservation flops, which the specification's B0
  section now says; it is the longest B0 path.
- No release: both steppings pass sign-off, but release 1.0 waits for
  them to pass from one `make signoff` on a clean checkout.
- Thin margins: build r11 holds at FF by +0.3 ps (lane 3 `scale_q6` to
  `scale_q7`, on the gate 6 leaf that the drive round moved) and sets up at
  SS by +8.7 ps; build r9 had +3.1 and +10.3 ps. B0's repair round added
  hold buffers on that A0 path, so B0 holds at FF by +4.7 ps. Sign-off's `rtl` check
  rests 9 of 41,546 compare points on 20,000 random cycles rather than a
  proof.
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it at 1.5
  times its measure. The four lanes hold about 72,000 cells; a smaller
  design needs narrower lane arithmetic and accuracy bars agreed with it.
- Three mutants survive under A0's bars, since the bench's grant-order check
  catches the credit-rotation mutant. The B0 runs kill the picker's
  write-check mutant, the starvation mutant does not exist in B0, and the
  slot-bit mutant survives. With the grant-order check, B0's sign-off run
  passed its mutant group with survivors 16, 92 and 107 of its own draw,
  and A0's bench, coverage and gate-level simulation groups passed again on
  build r11's netlists (`runs/bench_mutants.rst`).
- CI: a clean clone of commit e8d72e5 with an empty HOME passed (7
  passed, 0 failed) in 20 min 21 s on an otherwise idle machine, 21 s over
  the 20 minutes aimed at (commit 92508f4, before the bench's grant-order
  check, took 18 min 23 s; commit 98cb136 took 28 min 23 s beside B0's
  route).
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
