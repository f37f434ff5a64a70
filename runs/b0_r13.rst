B0 on build r13: ECO, route, repair round and sign-off
======================================================

B0 built on build r13's final database (``runs/closure_r13.rst``), which is
signed off, with the content of commit 1159aaa's files (the B0 stages are unchanged
since build r11's B0, ``runs/b0_r11.rst``). Made by ``make NUM_CORES=14
b0_final`` (B0 synthesis at 4 threads) from an empty B0 folder; its first
route was made again by ``make NUM_CORES=12 b0_route`` after the first
attempt was killed for memory (below), and ``make NUM_CORES=14 b0_final``
then took it to the final database.

ECO
---

The B0 synthesis and the ECO on build r13's routed wires::

   Cells after the ECO: 327 added, 412 removed, 8 moved
   Freed cells with a new gate resized: 54 of 750
   Nets whose pins changed: 1976
   Scan chains: 16 chains hold all 12977 scan flops

``make b0_eco_check`` passed::

   PASS b0_patch check: 15385 register, macro and output inputs equal B0 over 16384 random cycles

Route
-----

The first ``5_4_b0_route`` session was killed by the kernel's out-of-memory
killer ten minutes into its incremental pass (28.7 GB resident), while A0's
whole sign-off run (12 jobs) and A0's views ran beside it. Started again
alone at 12 threads, it converged in one session in 2,414 s: 3,507, 2,235,
97 and 0 violations after passes 0 to 3 (build r11's B0: 6,466 s in two
sessions).

Repair round
------------

On the route's extracted wires the new picker logic missed setup by 237.9
ps at SS (94 endpoints), with hold +12.5 ps at SS and +0.9 ps at FF. The
round (``eco/b0_repair_edits.tcl``) resized 112 cells (33 up, 79 threshold
swaps), swapped pins on 18 and added 12 hold buffers, which the flow
estimated at +20.1 ps of setup at SS and +5.1 ps of hold at FF. Placed with
the other cells locked: 17 added, 85 resized, 15 moved; 279 nets routed
again (275 with changed pins, 2 without wires, 2 with changed access). Its
route converged in one session in 2,271 s (1,300, 708, 18, 2, 2, 0
violations after passes 0 to 5).

Timing on the repaired route's extracted wires::

   Timing after 5_3_vt_swap_before: slow setup 13.6 ps, hold 12.5 ps; fast setup 333.5 ps, hold 2.6 ps, TNS 0.0 ps
   Threshold swaps kept: none
   Pins within 10 ps of the slew limit after the swaps: 0

The final database counts 365 cells added or moved against the limit of
400::

   cells added       344
   cells removed     412
   cells resized     112
   cells moved       21
   PASS eco_count: 365 cells added or moved, limit 400

From the route's restart (01:51 UTC) to the final database (03:24 UTC) took
1 h 33 min.

Sign-off
--------

``signoff run signoff/tulear_sfu_b0.toml --record -j 12 -D b0_dir=build/b0``
on that final database (03:32 to 04:00 UTC, with B0's own checks beside
it)::

   PASS  electrical   13 of 13 items passed, 363 s
   PASS  slack        36 of 36 items passed, 377 s
   PASS  clocks       10 of 10 items passed, 1654 s
   SIGNOFF PASS tulear_sfu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_instruction=7.519 bench_cycles_per_instruction_fma75=7.804 synth_cells=1.0648e+05 cell_area_um2=15754 power_mw=104.18 setup_slack_ns=0.013626 hold_slack_ns=0.002647 timed_endpoints=68840 exceptions=3 excepted_endpoints=0

Setup +13.6 ps at SS, +246.5 ps at TT, +330.7 ps at FF; hold +12.5 ps at
SS, +10.9 ps at TT, +2.6 ps at FF. Shift mode: setup +5.90 ns at SS
(``scan_en`` to an SE pin), hold +2.6 ps at FF. Worst slew 299.8 ps at SS;
worst clock slew 59.3 ps at TT against 60 ps. Mutants 29 of 30 and 18 of 20.

Own checks and views
--------------------

``make NUM_CORES=4 build/b0/design.json b0_views`` built B0's views: GDS,
netlist, LEF, SPEF, each mode's resolved SDC, Liberty for func and shift at
the slow and fast corners, and the pin order. The shift models hold
``scan_en`` setup and hold checks and ``scan_out`` arcs against ``tclk``.
B0's LEF and pin-order file are byte for byte A0's (``cmp``). B0's own
checks (``backend_checks`` in the B0 folder, two threads) passed: scan shift
through all 16 chains (4,096 bits, 0 mismatches), four-state after a 2-edge
reset, every target check (SLVT 10.1% of 115,234 cells) and the own IR drop
(1.06% on VDD, 1.03% on VSS). ``make NUM_CORES=2 b0_own_check_faults``
passed its 10 lines.
