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

![Build r12 final database, cells coloured by unit](runs/layout_units_r12_final.png)

## Targets and results

The A0 figures come from build r12 (`runs/closure_r12.rst`): the files of
commit ef38472 (whose stage inputs before the drive round equal commit
09113c2's, from which the build started), built by `make NUM_CORES=14 final` from an empty
`build/` in one session (synthesis to GDS in 4 h 53 min), and one whole
sign-off run on it (`signoff run signoff/tulear_sfu.toml --record -j 12`).
That run ended in **SIGNOFF FAIL** for `tulear_sfu` on one check,
`electrical`: nine pins of one net read 320.4 to 325.6 ps of slew at FF
against the 320 ps limit. Every other check passed, both modes' timing
included. Build r12 is therefore not signed off, and the miss stands in
`signoff/pending`. Build r11, signed off before, was made on the old shift
constraints and was lost with its machine; its record stays in
`runs/closure_r11.rst`. B0 has not been built on build r12.

| Target | A0, build r12 | Status |
| --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | +4.8 ps at SS after 51 threshold swaps and 8 flop swaps on the routed wires (-10.5 ps before them); +235.8 ps at TT, +319.0 ps at FF | met (sign-off `slack`) |
| Hold at every corner, 10 ps uncertainty | +12.3 ps at SS, +7.8 ps at TT, +1.2 ps at FF | met (sign-off `slack`), with little margin at FF |
| Scan shift 100 MHz on `tclk`, `scan_en` timed to every SE pin | setup +5.88 ns at SS; hold +1.2 ps at FF, the same path as in `func` | met (sign-off `slack`, shift mode) |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival | met as constraints (sign-off `sdc`, `constrained`, `exceptions`) |
| One single-source warp instruction every 8 cycles | 8 cycles per instruction; 8 with FMA in three cycles of four | met (sign-off `goals`, bench `test=workload`, `test=fma75`) |
| Skew at port registers within 5% of the period, clock slew (sign-off's 60 ps at TT) | sign-off `clocks` passes, 10 of 10 items | met |
| FMA result to write-port pins in at most 3 cycles | exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output | met (`make check_targets`) |
| Starting utilization 50% of the area left by macros and halos | 48.1% | met (`make check_targets`, 2 points either side) |
| SLVT at most 32% of cells | 9.4% (10,760 of 114,440) | met |
| Static IR drop at most 3% per rail | sign-off `ir` passes; own check 1.02% on VSS | met |
| Slew at most 320 ps | 9 pins of one net over at FF, worst 325.6 ps, in both modes | **missed** (sign-off `electrical`) |
| About 48,000 cells | 114,440 | missed; see below |
| Full scan, clock gating | 13,011 SDFH on 16 chains of 813 or 814 flops; every chain shifts in simulation of the final netlist | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, rtl) | pass on build r12's netlists | met |
| Routing, DRC, LVS | sign-off `routing`, `drc` and `lvs` pass (40,728 markers in the 16 rules that stock blocks break too, which sign-off does not judge, on 99 of 494 windows) | met |
| B0 stepping (beat skipping) | `make b0_bench` passes 23 runs (rate and traffic in the integration notes, B0 stepping). The ECO has not been run on build r12 | open |

## Status

Closed: the specification with its floorplan and clocking (`doc/`), the lane
reference model with measured accuracy, both Murphi models (`make model`),
the full RTL (frozen; its lanes' slot assertions hold in functional mode
only), the self-checking testbench (twelve runs, one of which shifts the
scan chains after traffic and then resets), coverage and mutants, the
constraints of both modes (`scan_en` timed in shift), the flow from RTL
to GDS on the L-shaped outline with a database after each stage, the
project's own checks with their bad inputs, and `make signoff`, which
counts a stepping as signed off only on SIGNOFF PASS. Build r12's own
checks pass (scan shift through all 16 chains, four-state after reset, the
targets, own IR drop). Its hand-off views (GDS, netlist, LEF, SPEF, each
mode's resolved SDC, and Liberty for both modes at the slow and fast
corners, each from a session of its own, pin order) were built by
`make views`; they are not committed.

Open:

- A0 slew: net `net2883` (64 loads, driven by `load_slew2883`, a BUFx16f
  SLVT with no faster flavour, which the drive round already cloned once)
  reads up to 325.6 ps at FF after the drive round's reroute. The drive
  round judged the cloned net on estimated wires (0 nets over 300 ps in its
  last round). The mend is a further split of that net in a repair round,
  then the route, threshold swaps and sign-off again; it did not fit in the
  session.
- B0: not built on build r12, so B0 has no sign-off on the current
  constraints, and its shift-mode models and timing are not made. Its
  earlier SIGNOFF PASS was on build r11 and the old shift constraints.
- No release, and `make signoff` was not run in one go: A0 takes about
  5 h to the GDS here and B0 about 4 h 16 min more, with two sign-off runs
  of about 25 to 50 minutes, more than a session.
- The lanes' assertions change the synthesized netlist: 105,933 cells
  against 106,004 from the RTL before the guard, and a guard on `scan_en`
  alone gave 105,933 as well. The netlist is equivalent to the RTL
  (sign-off `equiv`).
- After shift, the internal reset goes through two flops that also hold
  scan data, so for two `clk` edges after `test_mode` falls with `rst_n`
  low the assertions are live on scan state. The bench's episode passes
  because 900 shift cycles leave the lanes empty.
- Thin margins: hold at FF +1.2 ps, setup at SS +4.8 ps. Sign-off's `rtl`
  check rests 9 compare points on random cycles rather than a proof.
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it at 1.5
  times its measure. The four lanes hold about 72,000 cells; a smaller
  design needs narrower lane arithmetic and accuracy bars agreed with it.
- Three mutants survive under A0's bars (picker `live1`, the lanes' slot
  bit, picker `starving`); the bars pass (29 of 30, 18 of 20).
- CI: a clean clone of commit 0949368 (the final code; only this line
  changed after it) with an empty HOME passed (7 passed, 0 failed) in
  15 min 20 s on an otherwise idle machine; commit b7fabec took 27 min
  23 s beside build r12's detailed route.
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
