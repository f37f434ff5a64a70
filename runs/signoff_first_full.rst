Whole sign-off run of the routed freeze candidate
=================================================

``signoff run signoff/tulear_sfu.toml --record -j 10`` ran on the build of
``runs/detail_route_second.rst`` (RTL 3e5ceb6, detailed routing stopped
after pass 14, fill, GDS streamed from ``6_final.odb``), in both modes at
every corner, in 43 minutes. Its verdict::

   SIGNOFF FAIL tulear_sfu (not signed off): 22 passed; failed: rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks, in the order they finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  crossings    2 of 2 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  macros       11 of 11 items passed, 342 s
   FAIL  lvs          6 of 7 items passed, 489 s
   PASS  parasitics   3 of 3 items passed, 758 s
   FAIL  electrical   7 of 13 items passed, 758 s
   FAIL  slack        30 of 36 items passed, 761 s
   PASS  corners      11 of 11 items passed, 762 s
   PASS  power        4 of 4 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  ir           2 of 2 items passed, 1093 s
   FAIL  drc          3 of 4 items passed, 1411 s
   FAIL  rtl          5 of 6 items passed, 1517 s
   FAIL  routing      3 of 24 items passed, 1787 s
   PASS  exceptions   3 of 3 items passed, 2593 s
   PASS  clocks       10 of 10 items passed, 2594 s
   PASS  constrained  19 of 19 items passed, 2594 s
   PASS  sdc          21 of 21 items passed, 2596 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

Each failure stands in ``signoff/pending`` with its figure. The figures of
the run are in ``runs/signoff.csv``.

Routing, DRC and LVS
--------------------

The 104 markers that the router left all lie at the south edge, between
x = 77 and 101 um and y = 11 and 19 um, where the return bus enters and
where global routing had its last overflow::

   fail rules/Lef58EolKeepOut/M2: 21 ... _055747_ and _056838_ at 81.531 14.454 um ...
   fail rules/Metal_Spacing/M3: 22 ... VDD and _055536_ at 77.219 19.170 um ...
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (81.71, 16.52) in tulear_sfu, (81.75, 16.52) in tulear_sfu; stock blocks have none
   fail shorts: 20 shorts: VDD to _056346_ to _057148_ to fma_data[204], VSS to fma_data[228] to fma_data[282] to fma_data[310], ...

The DRC deck ran on 99 of the die's 494 windows. The LVS shorts are the
router's Short markers. A denser spot than the rest of the block needs
more room there (a partial placement blockage or padding at that edge)
before the next route.

Timing
------

Parasitics are extracted from the final layout. Setup misses on two lane
paths, and hold by a few ps::

   fail setup/func/SS: -0.075853 ns (at least 0), u_execute.u_lanes.g_lane[0].u_lane.arg_q4[21]$_DFF_P_/QN to u_execute.u_lanes.g_lane[0].u_lane.c1_q5[16]$_DFF_P_/D; 2 of 27313 endpoints miss, by 0.09332 ns in all
   fail hold/func/FF: -0.002444 ns (at least 0), u_execute.u_write_port.stage2[109]$_DFF_P_/QN to u_execute.u_write_port.wp_data[109]$_DFF_P_/D; 11 of 27313 endpoints miss, by 0.01045 ns in all
   fail hold/shift/FF: -0.007321 ns (at least 0), scan_in[11] to u_collect.g_collector[13].u_collector.src0[1]$_DFF_P_/SI; 57 of 27313 endpoints miss, by 0.1356 ns in all
   fail slew/func/SS: 1138 pins over; worst clone_1_u_execute.u_output_queue.u_gate.u_icg/SE 0.6942 ns (at most 0.32), _126397_/B 0.5552 ns (at most 0.32)

After global routing the worst setup slack was -3.2 ps on placement
estimates; the lane path lost about 70 ps on its routed wires. No repair
has run on the extracted wires (``flow/route_repair.tcl`` is not run).
The clock tree passes: port registers within 19.7 to 20.6 ps of the mean at
every corner against 62.5 ps, and clock-pin slew 56.0 ps at TT against 60.
With extracted wires the insertion delay is 299 ps at SS (the stage
reports, on the platform's clock-wire estimate, gave 485).

Function and power
------------------

Bench, coverage, mutants, gate-level simulation (24 runs, synthesized and
final netlists) and equivalence of the synthesized and final netlists pass.
The ``rtl`` check fails on the lanes' ``kind_q13`` register, which
synthesis re-encoded (2 bits in the RTL, 3 one-hot bits in the netlist)::

   fail registers: 388 of 13093 registers' next states differ from the RTL: u_execute.u_lanes.g_lane[0].u_lane.kind_q13[1], ...
   note: 4 registers of the RTL have no partner: u_execute.u_lanes.g_lane[3].u_lane.kind_q13[0], ...
   note: 8 registers of the final netlist have no partner: u_execute.u_lanes.g_lane[0].u_lane.kind_q13[2], ...

Power is 109.4 mW on ``test=workload`` at TT (57.2 mW of it in the
macros, at the specification's macro powers), and the static drop is 2.17%
on VDD and 1.83% on VSS with the M8 feed points of
``signoff/tulear_sfu.sources.toml``.

Own checks on the final views
-----------------------------

``make own_check_faults`` (4 threads) on the same build::

   ok scan_shift_sim passes on the final netlist (395 s)
   ok scan_shift_sim fails on a chain with one flop bypassed (407 s)
   ok four_state_sim passes on the final netlist (36 s)
   ok four_state_sim fails with the reset of disp_ready's next state tied off (33 s)

The target check first stopped on the routed database: its routing-layer
item called ``odb::dbWire_getShapes``, which does not exist, a path that no
earlier database had reached. It now reads each wire with
``odb::dbWireDecoder``. Run again, it reads the port registers within
30.3 ps of the mean at SS on extracted wires, against its own 30 ps limit,
so its good-database case fails; every other item passes::

   FAIL port registers at slow       within 30.3 ps of the mean insertion of 298.5 ps, limit 30 ps
   PASS port registers at fast       within 20.6 ps of the mean insertion of 170.5 ps, limit 30 ps

The bad inputs of the target check, on the routed database (4 threads)::

   ok check_targets fails on a rectangular outline (210 s)
   ok check_targets fails with 40% of cells on SLVT masters (177 s)
   FAIL check_targets fails with the wp_data[0] output register bypassed (226 s, ...)
   ok check_targets fails with the wp_valid register's clock delayed (166 s)
   ok check_targets fails on a chain with one flop bypassed (182 s)

The bypass fault had moved a hold buffer of the scan path together with the
register's functional loads, so its bad database broke chain 2 as well and
the harness counted an unrelated failure. The fault now keeps every load
that leads to an SI pin through buffers. Run by hand on the same database,
it trips the FMA pass-through item alone (beside the port-register item
that the good database fails too)::

   FAIL FMA pass-through             542 fma_ inputs traced, 1 without exactly 3 flops to their wp_ output: {fma_data[0] to wp_data[0]: flops 2}

The whole ``make own_check_faults`` has not been rerun after that fix. The
routing-layer item's new wire reading has no bad input of its own yet, and
the static drop script (``make ir_drop``) was not run on this build, since
sign-off's ir check measured the drop.
