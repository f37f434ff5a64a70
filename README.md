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

![Build r9 final database, cells coloured by unit](runs/layout_units_r9_final.png)

## Targets and results

The A0 figures come from build r9 and one whole sign-off run on it
(`signoff run signoff/tulear_sfu.toml --record`, `runs/signoff.csv`),
which ended in **SIGNOFF PASS** for `tulear_sfu`: 28 checks pass and six
do not apply. Build r9 is build r8 (`runs/closure_r8.rst`: the frozen RTL
of commit 3e5ceb6 synthesized with `-nofsm`, build r7's stages up to its
detailed route's pass-1 database with the flow of commit 17cb978, then the
drive repair and a continued route to convergence with the flow of commit
289b6f4), followed by a clock leaf repair round on that route, threshold
swaps, fill and GDS with the flow of commit 057d4cb (`runs/closure_r9.rst`).
It was made stage by stage and not rebuilt from RTL in one run. Its
database, its views and the B0 builds made on it were lost when the
machine was replaced; the figures below stand as recorded in `runs/` and
`runs/signoff.csv`.

Build r11 (`runs/closure_r11.rst`) rebuilt A0 by `make` from an empty
`build/` in one session, with the flow of commits 0330462 and 7707976,
which route a repair round's nets in one incremental pass and move far
clock leaf buffers in the first repair round: routed to convergence with
no router violation 4 h 54 min after the build started, threshold swaps
leaving setup +8.7 ps at SS and hold +0.3 ps at FF in the flow's own
timing, then fill and GDS. Its whole sign-off run was running when this
README was written (commit of this README); its figures are not in the
table below until that run ends.

| Target | A0, build r9 | Status |
| --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | +10.3 ps at SS after 6 threshold swaps on the routed wires (+1.1 ps before them); +240.5 ps at TT, +321.4 ps at FF | met (sign-off `slack`) |
| Hold at every corner, 10 ps uncertainty | +12.2 ps at SS, +6.2 ps at TT, +3.1 ps at FF | met (sign-off `slack`) |
| Skew at port registers within 5% of the period (62.5 ps) | 25.4 ps at SS, 24.6 ps at TT, 24.3 ps at FF (1,831 port registers) | met (sign-off `clocks`) |
| Clock slew (sign-off's 60 ps at TT) | 44.6 ps worst of 13,011 register clock pins | met (sign-off `clocks`) |
| Scan shift 100 MHz on `tclk` | setup +6.46 ns at SS; hold as in `func`; every chain shifts in simulation of the final netlist | met |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival | met as constraints (sign-off `sdc`, `constrained`, `exceptions`) |
| One single-source warp instruction every 8 cycles | 8.000 cycles per instruction; 8.000 with FMA in three cycles of four | met (sign-off `goals`, bench `test=workload`, `test=fma75`) |
| FMA result to write-port pins in at most 3 cycles | exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output | met |
| Starting utilization 50% of the area left by macros and halos | 48.1% | met (`make check`, 2 points either side) |
| SLVT at most 32% of cells | 10.8% (12,438 of 114,985) | met |
| Static IR drop at most 3% per rail | 1.97% VDD, 1.92% VSS at 104.1 mW | met (sign-off `ir`) |
| Outline within 47,500 um2 | 47,471 um2 | met |
| Slew at most 320 ps | no pin over at any corner (worst 299.7 ps at SS) | met (sign-off `electrical`) |
| About 48,000 cells | 114,985 (15,760 um2) | missed; see below |
| Full scan, clock gating | 13,011 SDFH on 16 chains of 813 or 814 flops, 131 clock gates | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, rtl) | pass on the final netlist | met |
| Routing, DRC, LVS | no router violation, open or short; no DRC marker in the judged rules on the 99 of 494 windows that the deck drew (41,031 markers lie in 16 rules that stock blocks break too, which sign-off does not judge); LVS passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | met (sign-off `routing`, `drc`, `lvs`) |
| B0 stepping (beat skipping) | patch and bench: `make b0_bench` passes 23 runs; sign-off's function groups on the B0 RTL pass (7.52 cycles per instruction with skipping on the bench's masks); ECO on build r9's final database: 337 cells added or moved (limit 400), equal to the B0 netlist in 16,384 random cycles, routed to convergence with no violation; whole sign-off run: SIGNOFF FAIL, 26 checks pass, `slack` open (setup -49.3 ps at SS, hold -1.1 ps at FF, in the picker's new logic), `clocks` (85.1 ps clock slew at TT on one sequencer leaf) and `electrical` (324.4 ps on 17 scan-enable pins) fail; own checks pass; views built. A second B0 build with the fixes for all three was cut off after its repair round's placement (`runs/b0_r9b.rst`) | open (`signoff/pending`) |

## Status

Closed: the specification with its floorplan and clocking (`doc/`), the lane
reference model with measured accuracy, both Murphi models (`make model`),
the full RTL (frozen), the self-checking testbench (twelve runs, coverage and
mutants pass), the constraints of both modes, the flow from RTL to GDS on the
L-shaped outline with a database after each stage, the project's own
checks with their bad inputs, and A0's layout: build r9 passes the whole
sign-off run and every own check (scan shift through all 16 chains,
four-state after reset, the targets, each also failing on its bad inputs).
A0's hand-off views (GDS, netlist, LEF, SPEF, each mode's SDC, slow and
fast Liberty each from a session of its own, pin order) were built from
build r9 by `make views`; they were lost with its database.

Open:

- Reproduction: build r9 was made stage by stage and its database was
  lost with the machine. Build r10 (`runs/clean_rebuild_r10.rst`) rebuilt
  build r7's stages exactly but could not finish in a session. Build r11
  (`runs/closure_r11.rst`) is A0 by `make` from an empty `build/`, from
  the files of commit 7707976: every stage up to the route's pass 1 gave
  build r7's figures, the drive round (now with the clock leaf moves) and
  its continued route converged in one session (5,470 s, against build
  r8's 8,372 s), and the clock leaf round found nothing to move. One step
  was not the default target: the leaf round's route stage would have
  routed 13 nets that have no wires in any routed database of this block,
  so the build went on with `make final ROUTED=5_3_route_repair`, which
  starts the threshold swaps from the same wires. The route stage also
  ran a third pass that it throws away (`-droute_end_iter 2` runs passes
  0 to 2), about half an hour. Both are described in the record and not
  yet changed. Its sign-off run, views and own checks were running when
  this README was written. B0 was not built on it.
- B0 sign-off: the whole run on the first B0 database (build r9) ended in
  SIGNOFF FAIL (26 checks pass; `slack` open; `clocks` and `electrical`
  fail, each with its row in `signoff/pending`). Their causes were read
  on that database (`runs/b0_r9b.rst`): the ECO hung 26 new flops on one
  30-sink clock leaf from which the patch had removed 20, and 15 on one
  BUFx3 scan-enable net; and its new nets were routed around A0's wires at
  two to four times their half-perimeter, so placement's +32.0 ps became
  -286.9 ps (-49.3 ps after 205 threshold swaps, hold -1.1 ps at FF). The
  ECO now gives a leaf or scan-enable net no more new flops than the
  patch removed from it, and a sizing-only repair round on B0's routed
  wires precedes the threshold swaps (commit ad0694a). A second B0 build
  with these changes routed to convergence in one session and its repair
  round estimated +21.5 ps from -299.2 ps, but the machine stopped during
  the repair round's route; nothing after it was measured. Sign-off runs
  A0's twelve bench runs on B0's netlists; the B0 bench runs were made on
  the RTL (`make b0_bench`).
- The B0 picker computes its window check in the pick cycle from
  registered counts and reservation flops, which the specification's B0
  section now says; it is the longest B0 path.
- No release: release 1.0 waits for both steppings to pass from a clean
  checkout.
- Thin margins on build r9: hold +3.1 ps at FF and setup +10.3 ps at SS;
  build r11 has +0.3 ps of hold at FF in the flow's own timing. Sign-off's
  `rtl` check rests 9 of 41,546 compare points on 20,000 random cycles
  rather than a proof.
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it at 1.5
  times its measure. The four lanes hold about 72,000 cells; a smaller
  design needs narrower lane arithmetic and accuracy bars agreed with it.
- Four mutants survive under A0's bars; the B0 runs kill the picker's
  write-check mutant, the starvation mutant does not exist in B0, and the
  slot-bit and one credit-rotation mutant survive (`runs/bench_mutants.rst`).
- CI: a clean clone of commit f047b0b with an empty HOME passed (7
  passed, 0 failed) in 16 min 25 s, beside build r11's synthesis and
  placement. Later commits change only stages after scan stitching, which
  CI does not run, and documents.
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
| `make views` | the hand-off views from the final database: GDS, netlist, LEF, SPEF, each mode's SDC, Liberty (one corner a session) and the pin order |
| `make backend_checks` | scan shift and four-state simulations of the final netlist, target checks, IR drop |
| `make own_check_faults` | each own check on the final views and on a bad input made from them, which it must fail |
| `make power_sources` | rewrites the sign-off command's IR feed points (`signoff/tulear_sfu.sources.toml`) from the power grid |
| `make signoff` | A0's views, own checks and whole sign-off run, then the B0 ECO on A0's final database, B0's route, views, own checks and sign-off run, from whatever the build lacks; the last line says whether each stepping signed off; takes hours |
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
