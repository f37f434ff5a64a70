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

Figures come from the RTL of commit 3e5ceb6 run through the flow of commit
6ef8a33 (detailed routing stopped after pass 14), and from the whole
sign-off run on that build (`signoff run signoff/tulear_sfu.toml --record`,
recorded in `runs/signoff.csv` and `runs/signoff_first_full.rst`).

Nothing is signed off. The whole sign-off run ends in SIGNOFF FAIL: 22
checks pass, and routing, drc, lvs, slack, electrical and rtl fail. Each
miss stands in `signoff/pending` with its figure. The routed freeze
candidate has 120,966 cells (taps and fill aside) and 15,805 um2 of
standard-cell area.

| Target | Measured | Run | Status |
| --- | --- | --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C with 5% OCV, 35 ps setup uncertainty | WNS -75.9 ps on 2 of 27,313 endpoints (lane 0, `arg_q4` to `c1_q5`) on extracted wires; -3.2 ps after global routing | sign-off `slack` | missed; no repair on the routed wires yet |
| Hold at SS and FF, 10 ps uncertainty | -2.4 ps at FF in `func` (11 endpoints), -7.3 ps at FF in `shift` (57 endpoints) | sign-off `slack` | missed |
| Skew at port registers within 5% of the period | 19.7 to 20.6 ps against 62.5 ps at every corner (sign-off `clocks`); 30.3 ps at SS by the own check, whose limit is 30 ps | sign-off `clocks`, `make check_targets` | met by sign-off; own check missed by 0.3 ps |
| Scan shift 100 MHz on `tclk` | `shift` timed by sign-off: setup met, hold -7.3 ps at FF on scan inputs | sign-off `slack` | missed (hold) |
| Port budgets (dispatch 650 ps in, return and FMA 500 ps in, write port 560 ps, requests and release 600 ps out) | in the SDCs at the mean clock arrival; sign-off's `sdc`, `constrained` and `exceptions` pass | sign-off | met as constraints; slack as above |
| One single-source warp instruction every 8 cycles | 8.000 cycles per instruction; 8.000 with FMA in three cycles of four | sign-off `goals`, bench `test=workload`, `test=fma75` | met |
| FMA result to write-port pins in at most 3 cycles | exactly 3, asserted in every bench run; exactly 3 flops from each of the 542 `fma_` inputs to its `wp_` output in the routed database | bench, `make check_targets` | met |
| Starting utilization 50% of the area left by macros and halos | 50.5% | `make check`, `make check_targets` | met |
| SLVT at most 32% of cells | 13.0% (15,703 of 120,966) | `make check_targets` | met |
| Static IR drop at most 3% per rail | 2.17% on VDD, 1.83% on VSS, fed at the M8 crossings every 21.6 um, 109.4 mW on `test=workload` | sign-off `ir`, `power` | met (SRAM powers are the specification's figures) |
| About 48,000 cells | 106,234 at synthesis, 120,966 routed | sign-off `size` (passes at 1.5 times the planned cells) | missed; see below |
| Full scan, clock gating | 13,015 scan flops (SDFH) on 16 chains of 813 or 814 flops, 131 clock gates; every chain shifts in simulation of the final netlist, and no control output is unknown after reset | `make own_check_faults` | met |
| Function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence) | pass on the final netlist; `rtl` fails on a re-encoded state register (below) | sign-off | met but for `rtl` |
| Routing, DRC, LVS | 104 router markers at the south edge; 2 DRC markers (M4.S.2) there; 20 shorts in LVS from the same markers | sign-off `routing`, `drc`, `lvs` | missed |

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
and each check fails on its bad inputs (the FMA bypass case after a fix to
its fault, run by hand; `runs/signoff_first_full.rst`).

Open:

- Detailed routing leaves 104 markers, all at the south edge between x = 77
  and 101 um, where the return bus enters (`runs/detail_route_second.rst`).
  The router was stopped after pass 14 for time, at 8 to 13 minutes a pass.
  The routing, drc and lvs misses all come from that spot.
- The signed-off database has no repair on its routed wires. Setup misses by
  75.9 ps on two lane paths, hold by up to 7.3 ps, and 1,138 pins break the
  slew limit at SS. A first trial of `make route_repair` cleared setup and
  func hold on the extracted wires (4 cells resized, 65 hold buffers: +2.9 ps
  setup, +3.1 ps hold; slew was not repaired in it), but the
  reroute of the 503 touched nets stopped with DRT-1231 in its first pass,
  so no repaired database exists (`runs/route_repair_first.rst`). A second
  trial, which also repaired slew and routed in sessions of its own, needed
  35 GB by 30% of its first pass, at 21,196 violations, and was stopped
  (`runs/route_repair_second.rst`). The flow now repairs slew with a margin,
  the scan enable's nets and the paths into SI pins before detailed routing
  instead.
- Synthesis re-encoded the lanes' `kind_q13` state register as one-hot, so
  sign-off's `rtl` check cannot match 388 registers with the RTL. Synthesis
  now runs with `-nofsm`, which keeps it at 2 bits; the figures above come
  from before that change.
- The own target check reads the port registers within 30.3 ps of the mean
  at SS, against its own 30 ps limit (sign-off's clocks check, at 5% of the
  period, passes with 19.7 ps).
- The cell count is over twice the plan's 48,000 and above the 96,000-cell
  ceiling of the locked limits' comment. The size check passes it: 97,595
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
