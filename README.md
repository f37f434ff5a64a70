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

![Routed A0 design](runs/layout_final.png)

## Targets and results

Figures come from the RTL of commit 3e5ceb6, synthesized with `-nofsm` and
run through the flow of commit 68d0c06 (detailed routing ended after pass
12), and from the whole sign-off run on that build (`signoff run
signoff/tulear_sfu.toml --record`, recorded in `runs/signoff.csv` and
`runs/signoff_second_full.rst`; the build is described in
`runs/rebuild_own_encodings.rst`).

Nothing is signed off. The whole sign-off run ends in SIGNOFF FAIL: 21
checks pass; routing, drc, lvs, slack and electrical miss, and clocks
misses on clock slew. rtl failed only on the first run's pending row, now
removed. Each miss stands in `signoff/pending` with its figure. The routed
freeze candidate has 122,518 cells (taps and fill aside) and 16,112 um2 of
standard-cell area.

| Target | Measured | Run | Status |
| --- | --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | WNS -87.7 ps on 9 of 27,305 endpoints (lane 3, `arg_q4` to `c0_q5`) on extracted wires; -5.9 ps after global routing | sign-off `slack` | missed; no repair on the routed wires |
| Hold at SS and FF, 10 ps uncertainty | -4.6 ps at FF in `func` and `shift` (19 endpoints, QN to SI between collectors) | sign-off `slack` | missed |
| Skew at port registers within 5% of the period | 23.6 to 24.5 ps against 62.5 ps at every corner (sign-off `clocks`); 34.3 ps at SS by the own check, whose limit is 30 ps | sign-off `clocks`, `make check_targets` | met by sign-off; own check missed |
| Clock slew (sign-off's 60 ps at TT) | 222 ps on 8 clock pins of one leaf net, whose global route detours | sign-off `clocks` | missed |
| Scan shift 100 MHz on `tclk` | `shift` timed by sign-off: setup met, hold -4.6 ps at FF on the same scan paths as in `func` | sign-off `slack` | missed (hold) |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival; sign-off's `sdc`, `constrained` and `exceptions` pass | sign-off | met as constraints; slack as above |
| One single-source warp instruction every 8 cycles | 8.000 cycles per instruction; 8.000 with FMA in three cycles of four | sign-off `goals`, bench `test=workload`, `test=fma75` | met |
| FMA result to write-port pins in at most 3 cycles | exactly 3, asserted in every bench run; exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output in the routed database | bench, `make check_targets` | met |
| Starting utilization 50% of the area left by macros and halos | 50.4% | `make check`, `make check_targets` | met |
| SLVT at most 32% of cells | 12.9% (15,757 of 122,518) | `make check_targets` | met |
| Static IR drop at most 3% per rail | 2.04% on VDD, 1.82% on VSS, fed at the M8 crossings every 21.6 um, 110.2 mW on `test=workload` | sign-off `ir`, `power` | met (SRAM powers are the specification's figures) |
| About 48,000 cells | 105,994 at synthesis (sign-off's count), 122,518 routed | sign-off `size` (passes at 1.5 times the planned cells) | missed; see below |
| Full scan, clock gating | 13,011 scan flops (SDFH) on 16 chains of 813 or 814 flops, 131 clock gates; every chain shifts in simulation of the final netlist, and no control output is unknown after reset | `make own_check_faults` | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, rtl) | pass on the final netlist | sign-off | met |
| Routing, DRC, LVS | 529 router markers, most at x = 110 to 140 um near the south edge; 15 DRC markers among them; 53 shorts in LVS from the same markers | sign-off `routing`, `drc`, `lvs` | missed |

## Status

Closed: the specification with its floorplan and clocking (`doc/`), the lane
reference model with measured accuracy, both Murphi models (`make model`), the
full RTL at its planned structure, the self-checking testbench (twelve runs,
coverage and mutants pass), the constraints of both modes, the flow from RTL
to GDS on the L-shaped outline (global routing with no overflow, a database
after each stage), the hand-off views (`make views`), the whole sign-off run
in both modes with every miss listed, and the project's own checks on the
final views (`make own_check_faults`): the scan shift and four-state
simulations pass, the target check misses only the port-register item (below),
and each check fails on its bad inputs (`runs/signoff_second_full.rst`).
Synthesis keeps the RTL's state encodings, and sign-off's `rtl` check
matches every register.

Open:

- Detailed routing leaves 529 markers after pass 12, where it now ends for
  time (16 to 21 minutes a pass at the end). Most lie at x = 110 to 140 um
  near the south edge, just east of the strip that the placement blockage
  thinned out, where the first build's 104 markers were; the routing, drc
  and lvs misses all come from them. The blockage moved the congestion
  rather than removing it, and the rebuild's pre-route repairs (about 2,500
  buffers) made routing slower (`runs/rebuild_own_encodings.rst`).
- One clock leaf net (five lane 0 `scale_q8` flops) has a global route that
  detours about 30 um, so its pins see 222 ps of clock slew at TT against
  sign-off's 60 ps.
- The database has no repair on its routed wires. Setup misses by 87.7 ps
  on nine lane paths, hold by 4.6 ps on 19 scan paths in both modes, and 296
  pins break the slew limit at SS (1,138 before the flow's pre-route slew
  and scan repairs). Two trials of `make route_repair` repaired the timing
  on extracted wires, but neither reroute finished: the first stopped with
  DRT-1231, the second needed 35 GB by 30% of its first pass, at 21,196
  violations, and was stopped (`runs/route_repair_first.rst`,
  `runs/route_repair_second.rst`).
- The own target check reads the port registers within 34.3 ps of the mean
  at SS, against its own 30 ps limit (sign-off's clocks check, at 5% of the
  period, passes with 23.6 ps).
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it: 97,382
  cells, buffers and ties aside, against at most 144,000. The four lanes'
  arithmetic holds about 60,000 cells; SEGMENTS cannot move the count much
  (`runs/segments_and_mapping.rst`). A smaller design needs narrower lane
  arithmetic and accuracy bars agreed with it.
- The collector SRAMs' write-mask pins are tied high by one tie cell that
  drives 513 pins across the eight macros.
- The B0 beat-skipping ECO is specified and counted (estimate 361 of 400 cells,
  not synthesized) but not built.
- Four mutants survive, under the bars: three in logic that no A0 input
  reaches, and one that shifts the credit rotation without starving a bank,
  which the interface allows (`runs/bench_mutants.rst`).
- The own IR script (`make ir_drop`) reads 1.04% on VDD at 55.4 mW, since
  it takes the tool's default activity; sign-off's `ir` check, on the
  workload's 110.2 mW, reads 2.04% and is the figure quoted.
- The block is flat, so flat timing across a hierarchy does not apply.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups,
the lane check against the model's vectors, the lane accuracy measurement,
the flow through global placement (synthesis, floorplan, macros, pins, power
grid, scan flop swap, global placement), the floorplan and scan check on the
placed database and `signoff run --early` on it. It prints one line
`N passed, M failed` at the end.

Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `global_place`, `place` | the flow up to detailed placement, each stage saving a database in `build/tulear_sfu/` |
| `make scan_stitch`, `cts`, `global_route`, `route`, `final`, `gds` | the stages after placement and the GDS, each saving a database |
| `make route_repair` | timing repair on the extracted wires of the routed database, then rerouting of the touched nets in sessions of their own (no run has finished; not in the chain to `final`) |
| `make views` | the hand-off views from the final database: GDS, netlist, LEF, SPEF, each mode's SDC, Liberty (one corner a session) and the pin order |
| `make backend_checks` | scan shift and four-state simulations of the final netlist, target checks, IR drop |
| `make own_check_faults` | each own check on the final views and on a bad input made from them, which it must fail |
| `make power_sources` | rewrites the sign-off command's IR feed points (`signoff/tulear_sfu.sources.toml`) from the power grid |
| `make signoff` | the views, the own checks and the whole sign-off run, from whatever the build lacks; takes hours |
| `make check` | the floorplan and scan check on a placed database |
| `make picture` | the layout picture in `runs/` |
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
| `runs/` | the run table, run records and layout pictures |
