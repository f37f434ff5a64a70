Build r11: A0 from an empty build folder in one session
======================================================

Build r11 is A0 built by ``make`` from an empty ``build/`` on a new
machine, with every stage at 14 threads, from the files of commit 7707976
(the RTL of commit 3e5ceb6, frozen). The machine that held build r10 was
replaced before it finished (``clean_rebuild_r10.rst``), so nothing of it
was kept. A clean A0 build had taken about nine hours by the records of
builds r7 to r10, more than a session here; two changes to the stages after
the first route shorten it (commit 0330462):

- The continued route (``flow/detail_route_continue.tcl``) gives the router
  its passes one at a time: one pass in the router's incremental mode, which
  routes the nets that a repair round left without wires, and then the
  router's own marker-driven passes from its pass 3 on. With the router's
  own sequence, a continued route ran three incremental passes, each of
  which opens every routing window of the block: 39, 39 and 24 minutes in
  build r8's drive round for 96 nets, and 29 and 35 minutes in build r9's
  leaf round for 23 nets. The second and third found every net routed.
  Tried first on the platform's small ``gcd`` block: 25 nets whose wires
  were destroyed were routed back in one incremental pass (20 markers) and
  one marker pass (0 markers).
- The drive round runs the clock leaf moves of ``route_repair_leaves.tcl``
  ahead of the drive repair, which leaves a moved leaf buffer at its size.
  In builds r8 and r9 the drive repair had sized the far gate-6 leaf
  buffer up, its reroute ran on M2 and M3 at 89.5 ps of clock slew, and a
  second round with a route of its own moved it (``closure_r9.rst``). The
  second round stays, for a leaf that the drive round's reroute leaves over
  the limit; with none it edits nothing and its route copies the database.

Stages up to the first route
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure, build r11
     - Builds r7 and r10
   * - Synthesis
     - 388 s
     - 106,004 cells
     - the same
   * - Floorplan, macros, pins, grid, scan flop swap
     - 154 s
     -
     -
   * - Global and detailed placement, scan stitching
     - see ``logs/stage_times.txt``
     - slow setup +15.1 ps after detailed placement
     - the same
   * - Clock tree, repaired
     - 1,259 s
     - slow setup +12.0 ps, slow hold +8.4 ps, fast hold +3.1 ps; 2,216
       hold buffers
     - the same
   * - Global routing, repaired
     - 2,660 s
     - slow setup +7.0 ps, slow hold +17.2 ps, fast hold +4.1 ps
     - the same
   * - Detailed route (``5_2_detail_route``)
     - 6,367 s
     - 36,510 violations after pass 0 (28 min 24 s), 6,589 after pass 1
       (38 min 36 s); the database is the router's snapshot after pass 1
     - 36,510 and 6,589

The placement and clock tree figures equal builds r7 and r10 exactly, and
so do the route's counts after passes 0 and 1, so the stage database is
the one that builds r8 and r9 were repaired from.

The route stage ran one pass more than it keeps: ``-droute_end_iter 2``
lets the router run passes 0, 1 and 2, since it stops only after a pass
numbered above the limit. Pass 2 (5,420 violations, about 30 minutes) was
thrown away, as the stage keeps the snapshot after pass 1, which the router
writes before pass 2 starts. Build r10 had not shown this, because its
two-pass stage was installed from a snapshot by hand and never ran. With
the limit at 1 the stage keeps the same database about half an hour
sooner; the script was left as it was for this build, so that its stages
stay those of one commit.

Drive round with the clock leaf moves
-------------------------------------

On the extracted wires after pass 1 (``5_2_detail_route.spef``), with 14
threads (``make route_repair``, 662 s)::

   Timing after 5_3_route_repair_before: slow setup -1.4 ps, hold 3.7 ps; fast setup 317.4 ps, hold 1.7 ps, TNS -1.4 ps
   Edits of 5_3_route_repair: flow/route_repair_leaves.tcl flow/route_repair_drive.tcl
   Clock leaves with a register clock pin over 60 ps: 12
   Clock leaf repair: 6 leaf buffers moved
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Round 1: signal nets over 300 ps: 29; clock nets with a register's clock pin over 60 ps: 6
   Round 2: signal nets over 300 ps: 0; clock nets with a register's clock pin over 60 ps: 0
   Drive repair: 31 drivers sized up, 4 cloned
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Cells after the edits: 9 added, 0 removed, 31 resized, 24 moved
   Nets whose pins changed: 95
   Nets routed again after the edits: 108

.. list-table::
   :header-rows: 1

   * - Leaf (driver)
     - Distance to the middle of its registers
     - Registers
   * - lane 3 gate 6 leaf buffer (BUFx12f), with its dummy load
     - 56.0 um
     - 10
   * - slot B position 0 gate leaf buffer (BUFx12f)
     - 55.8 um
     - 7
   * - ``clock_delay_609``, ``clock_delay_679`` (BUFx4 leaf-balancing delay
       buffers)
     - 46.4, 44.7 um
     - 4, 4
   * - ``clock_delay_469``, ``clock_delay_854``
     - 23.1, 21.7 um
     - 14, 16

The six other leaves over 60 ps have their driver within 6.8 um of their
registers' middle and were sized by the drive repair, as were the 29
signal nets of build r8's round. The two far leaf buffers are the ones
that builds r8 and r9 handled late: build r8 sized the gate 6 buffer up
and cloned the slot B buffer, and build r9 moved the gate 6 buffer in a
second round. Build r8's round had 37 sizes and 5 clones, six sizes and
one clone more than this round, which matches the six moved drivers and
build r8's clone of the slot B buffer; build r8's edit list was lost with
its database, so this was not checked name by name.

Continued route
---------------

The 108 listed nets, 95 of them without wires, were routed on the pass-1
wires by ``flow/detail_route_continue.tcl`` in one session at 14 threads,
with no DRT-1231:

.. list-table::
   :header-rows: 1

   * - Pass (router's flow)
     - Violations after it
     - Time
     - Build r8, router's own sequence
   * - before (pass-1 wires, 95 nets without wires)
     - 6,589
     -
     - 6,589
   * - 0, incremental
     - 6,757
     - 2,015 s
     - 6,676 after its pass 0 (39 min 17 s), 5,821 after pass 1 (39 min
       18 s), 5,775 after pass 2 (24 min 11 s)
   * - 1, markers (the router's pass 3 costs)
     - 614
     - 2,311 s
     - 148 after its pass 3 (22 min 48 s)
   * - 2, markers
     - 16
     - 337 s
     - 4 after its pass 4 (4 min 27 s)
   * - 3, markers (guide tiles)
     - 2
     - 620 s
     - 3, 3 after its passes 5 and 6 (guide tiles, 3 min 16 s)
   * - 4, markers (guide tiles)
     - 2
     - 9 s
     -
   * - 5, markers (stubborn tiles)
     - 0
     - 93 s
     - 0 after its pass 7 (stubborn tiles, 3 min 35 s)

The stage took 5,470 s against build r8's 8,372 s. The router still
chose its guide-tile and stubborn-tile flows for the last few markers
within the listed passes. The first marker pass took longer than build
r8's pass 3 and left more markers, since it started from 6,757 markers
rather than from the 5,775 that two more incremental passes had left. No
antenna violation.

Clock leaf round
----------------

On the continued route's extracted wires (``make`` built
``5_4_leaf_repair_placed``, 566 s)::

   Timing after 5_4_leaf_repair_before: slow setup 1.9 ps, hold 5.8 ps; fast setup 317.5 ps, hold -1.7 ps, TNS 0.0 ps
   Clock leaves with a register clock pin over 60 ps: 1
   left: leaf clock_delay_net_803, whose buffer is 1.8 um from the middle of its registers
   Clock leaf repair: 0 leaf buffers moved
   Cells after the edits: 0 added, 0 removed, 0 resized, 0 moved
   Nets whose pins changed: 0
   Nets routed again after the edits: 13

The round made no edit. Its list still held 13 nets, the ones that have no
wires of their own in every routed database of this block (build r8's
drive round listed the same 13 besides its 96), so its route stage did not
take the no-edit path and started an incremental pass over the whole
block for them. That route was stopped, and the build went on with ``make
final ROUTED=5_3_route_repair``, which starts the threshold swaps from the
drive round's route: the database that the leaf round would have passed
on, since it changed nothing. The route stage's no-edit test should leave
out nets that had no wires in the round's input as well; it was not changed
during this build, as the repair and route scripts are inputs of stages
that had already run.

The leaf left over 60 ps is judged at SS or FF here; sign-off's limit is
60 ps at TT. A probe with the typical Liberty on the same extracted wires
(outside the flow) read the worst register clock pin of the block at
49.9 ps at TT (``u_write_port.stage2[220]``, as in build r9), so the leaf
was left to sign-off.

Threshold swaps, fill and GDS
-----------------------------

``make final ROUTED=5_3_route_repair NUM_CORES=14`` on the drive round's
extracted wires::

   Timing after 5_3_vt_swap_before: slow setup 1.9 ps, hold 5.8 ps; fast setup 317.5 ps, hold -1.7 ps, TNS 0.0 ps
   setup round: 1 endpoints within 3.0 ps, 5 cells swapped, 5 kept
   hold round: 9 endpoints within 1.0 ps, 0 cells swapped, 0 kept
   flop swaps on hold misses: 4 flops, hold -1.7 to 0.3 ps, setup 8.7 to 8.7 ps
   Threshold swaps kept: {R to L} 1 {L to SL} 4 {L to R} 4
   Timing after 5_3_vt_swap: slow setup 8.7 ps, hold 11.1 ps; fast setup 317.5 ps, hold 0.3 ps, TNS 0.0 ps

The stage took 641 s, the final database (119,067 fillers and decaps,
supplies) 137 s and the GDS 22 s. The FF hold margin in the flow's own
timing is +0.3 ps, against build r9's +3.1 ps; build r9's leaf round had
added 4 hold buffers on the drive route's wires, which this build's leaf
round, with no leaf to move, no longer does.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Build r11
     - Builds r7 to r10
   * - Synthesis to global routing
     - 4,903 s (1 h 22 min)
     - 1 h 25 min (r10)
   * - Route stage (passes 0 to 2, pass 2 thrown away)
     - 6,367 s
     - 73 min for passes 0 and 1 (r10)
   * - Drive round, placed, and its continued route
     - 662 s and 5,470 s
     - 792 s and 8,372 s (r8)
   * - Leaf round, placed (no edit); its route stopped, not used
     - 566 s
     - 593 s and 5,491 s (r9, one leaf moved)
   * - Threshold swaps, final database, GDS
     - 800 s
     - 563 s for the swaps (r9)

From an empty ``build/`` to the GDS took 5 h 18 min of wall time on this
machine, including about 9 minutes of the stopped leaf route.

Sign-off
--------

``signoff run signoff/tulear_sfu.toml --record -j 8`` on build r11's final
database, with ``signoff/pending`` holding only B0's rows (2,778 s, beside
``make views`` and ``make -k backend_checks``)::

   SIGNOFF PASS tulear_sfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.008718 hold_slack_ns=0.000299 timed_endpoints=55866 exceptions=4 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Check
     - Build r9
     - Build r11
   * - ``slack``, setup at SS, TT, FF
     - +10.3, +240.5, +321.4 ps
     - +8.7, +240.8, +321.6 ps (SS: lane 0 ``arg_q4[21]`` to ``c0_q5[16]``)
   * - ``slack``, hold at SS, TT, FF
     - +12.2, +6.2, +3.1 ps
     - +11.1, +3.4, +0.3 ps (FF: lane 3 ``scale_q6[4]`` to ``scale_q7[4]``)
   * - ``clocks``, clock slew at TT
     - 44.6 ps worst
     - 49.9 ps worst (``u_write_port.stage2[220]``), limit 60
   * - ``clocks``, port skew at SS, TT, FF
     - 25.4, 24.6, 24.3 ps
     - 25.6, 24.8, 24.6 ps (limit 62.5)
   * - ``electrical``, worst slew
     - 299.7 ps at SS
     - 299.7 ps at SS
   * - ``ir``, VDD and VSS
     - 1.97%, 1.92% at 104.1 mW
     - 1.97%, 1.92% at 104.1 mW
   * - ``routing``, ``drc``, ``lvs``
     - pass
     - pass (no open, short or router violation; 41,188 markers in the 16
       rules that sign-off does not judge, on 99 of 494 windows)
   * - Cells, cell area
     - 114,985, 15,760 um2
     - 114,980, 15,759 um2

The hold margin at FF is +0.3 ps. The worst hold paths are lane 3's
``scale_q6`` to ``scale_q7`` on the gate 6 leaf, whose buffer the drive
round moved to its registers, as in build r9, where the leaf round's 4 hold
buffers had left +3.1 ps; here the threshold-swap stage's flop swaps took
the FF miss from -1.7 to +0.3 ps in the flow's timing, and sign-off read
the same +0.3 ps.

Own checks on build r11's final views (``make backend_checks`` and ``make
own_check_faults``, four threads): scan shift through all 16 chains (4,096
bits, no mismatch), four-state after reset, the targets (utilization
48.1%, SLVT 10.8%, L outline, pins, 13,011 scan flops on 16 chains) and
the own IR drop (1.01% on VSS) pass. ``make own_check_faults`` gave ten
``ok`` lines: scan shift, four-state and the targets each pass on the final
views and fail on each of their bad inputs (one, one and five), as in
build r9.

The unit picture ``layout_units_r11_final.png`` (``make unit_picture``) is
drawn from build r11's final database. The views (``make views``, 561 s)
were built; none is committed.

What this build does not show
-----------------------------

- ``make signoff`` as one target: it builds B0 on A0's final database as
  well, which did not fit in the session, and B0 was not built.
- The default leaf-round route on an empty build folder (see the next
  section for the same stages run on a copy of this build).
- The route stage with ``-droute_end_iter 1`` (commit 3401ae7): the stage's
  database is the router's snapshot after pass 1 either way.
- Margin: +0.3 ps of hold at FF.

Default leaf path on a copy of the build
----------------------------------------

After commit 3401ae7 we ran the default path from the drive round's route
on a copy of build r11's folder, with the files of commit d0b7f27 and 6
threads: ``make final`` with ``5_3_route_repair.odb`` and its SPEF taken as
they were (``make -o``), so that the leaf round, its route, the extraction,
the threshold swaps, fill and GDS ran again. Its log::

   Nets without wires before the edits: 13
   Clock leaves with a register clock pin over 60 ps: 1
   left: leaf clock_delay_net_803, whose buffer is 1.8 um from the middle of its registers
   Clock leaf repair: 0 leaf buffers moved
   Cells after the edits: 0 added, 0 removed, 0 resized, 0 moved
   Nothing to route: no net listed by the repair
   5_4_leaf_repair_placed: 185 s
   5_4_leaf_repair: 5 s in 1 sessions
   5_3_vt_swap: 604 s
   Timing after 5_3_vt_swap: slow setup 8.7 ps, hold 11.1 ps; fast setup 317.5 ps, hold 0.3 ps, TNS 0.0 ps

The threshold-swap log equals build r11's apart from its clock times, and
the final DEF and netlist are identical to build r11's (the GDS differs only
in its header's date). The default ``make final`` therefore reaches build
r11's final database without a step taken by hand. The route stage's change
in the same commit (``-droute_end_iter 1``) was not run, since it needs the
route from the start.
