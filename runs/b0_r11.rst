B0 on build r11: ECO, route, repair round and sign-off
======================================================

The third B0 build, and the first to reach its final database with the
room rule and the repair round of commit ad0694a. It starts from build r11's
final database (``runs/closure_r11.rst``), which is signed off, and was made
by ``make b0_final`` with 14 threads from an empty B0 folder, on the files
of commit d0b7f27 (the B0 stages are unchanged since ad0694a). The GDS was
made by the B0 folder's ``6_final.gds`` rule. Build r9b had been cut off
in its repair round's route (``runs/b0_r9b.rst``).

ECO
---

The B0 synthesis (4 threads) and the ECO on the routed A0 wires gave the
same edits as on build r9::

   Cells after the ECO: 330 added, 435 removed, 4 moved
   Freed cells with a new gate resized: 40 of 769
   Nets whose pins changed: 1993
   Scan chains: 16 chains hold all 12977 scan flops
   worst slack max 32.0
   worst slack min 3.8
   PASS eco_count: 334 cells added or moved, limit 400

The 36 new flops each took the leaf and scan enable of a near A0 flop
within the room that the patch left. ``make b0_eco_check`` passed::

   PASS b0_patch check: 15385 register, macro and output inputs equal B0 over 16384 random cycles

Route
-----

``5_4_b0_route`` routed the 2,003 nets without wires on the A0 wires in
one incremental pass and then the marker passes (commit 0330462). The first
session stopped with DRT-1231 after 20 minutes of its incremental pass, on
a scan-enable pin of a write-port flop whose net the ECO had not touched::

   [ERROR DRT-1231] Pin u_execute.u_write_port.wp_data\[134\]$_DFF_P_/SE does not have access point

That net's access points were the same in the A0 and B0 databases (a
comparison of every net's stored access points gave 13 nets with wires
whose access changed, none of them this one). It is the case that the
continued route already handles, where wires read back from a database are
merged into longer segments. The second session routed that net again too
and converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Rip-up
     - Violations after it
     - Time
   * - 0
     - incremental
     - 4,068
     - 1,749 s
   * - 1
     - markers
     - 2,513
     - 2,375 s
   * - 2
     - markers
     - 52
     - 491 s
   * - 3
     - markers
     - 0
     - 419 s

The stage took 6,466 s in two sessions, against build r9b's 6,403 s in one
with the router's own sequence.

Repair round
------------

On the route's extracted wires the new picker logic missed setup by 371.9
ps at SS (108 endpoints, the worst ``u_execute.u_picker.candidate_beats[3]``),
with hold +11.1 ps at SS and +0.3 ps at FF. The round
(``eco/b0_repair_edits.tcl``: sizing, threshold swaps and pin swaps with a 20
ps margin and no buffering, then hold buffers with a 5 ps margin) resized
172 cells, swapped pins on 8 and added 20 hold buffers, which the flow
estimated at +21.5 ps of setup and +5.0 ps of hold at FF. Four of those
buffers mend A0's own thinnest path (lane 3 ``scale_q6`` to ``scale_q7``).
Placed with the other cells locked: 20 added, 135 resized, 24 moved, and
357 nets routed again (355 with changed pins, 2 with changed access).

Its route stopped once with DRT-1231 on an untouched net again
(``u_collect.g_collector[5].u_collector.mask[14]$_DFF_P_/SE``); the second
session converged after 7 passes (2,009, 1,244, 170, 10, 1, 1, 0 violations;
6,215 s for the stage).

Timing on the repaired route's extracted wires::

   Timing after 5_3_vt_swap_before: slow setup 23.5 ps, hold 17.1 ps; fast setup 311.7 ps, hold 4.7 ps, TNS 0.0 ps
   Threshold swaps kept: none

.. list-table::
   :header-rows: 1

   * - Timing (flow's own, extracted)
     - Build r9 B0, after swaps
     - Build r11 B0, routed, before the round
     - Build r11 B0, after the round
   * - Setup at SS
     - -49.3 ps
     - -371.9 ps
     - +23.5 ps
   * - Hold at SS
     - -
     - +11.1 ps
     - +17.1 ps
   * - Hold at FF
     - -1.1 ps
     - +0.3 ps
     - +4.7 ps

The estimate of +21.5 ps held on the routed wires (+23.5 ps), so no
threshold swap was needed. The final database counts 376 cells added or
moved against the limit of 400::

   cells added       350
   cells removed     435
   cells resized     128
   cells moved       26
   PASS eco_count: 376 cells added or moved, limit 400

From the empty B0 folder to the GDS took 4 h 16 min, of which the two
routes took 3 h 31 min, including about 40 minutes of the two sessions that
DRT-1231 stopped.

Sign-off
--------

``signoff run signoff/tulear_sfu_b0.toml --record -j 10 -D b0_dir=build/b0``
on that final database (2,951 s, with B0's own checks beside it)::

   OPEN  electrical   11 of 13 items passed, 651 s
           fail slew/func/SS: 15 pins over; worst _189578_/B 0.3625 ns (at most 0.32), _180218_/A 0.3624 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 656 s
           fail pending/*: nothing fails under the pending row tulear_sfu_b0:slack: remove the row
   FAIL  clocks       10 of 11 items passed, 2947 s
           fail pending/*: nothing fails under the pending row tulear_sfu_b0:clocks: remove the row
   figures: bench_cycles_per_instruction=7.519 bench_cycles_per_instruction_fma75=7.804 ... setup_slack_ns=0.023489 hold_slack_ns=0.00468
   SIGNOFF FAIL tulear_sfu_b0 (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Timing and clock slew pass: ``slack`` and ``clocks`` fail only because
their pending rows from build r9's B0 no longer match a miss, and the rows
are removed. The sign-off timing reports give setup +23.5 ps at SS, +244.0
ps at TT and +317.5 ps at FF, and hold +17.1, +11.1 and +4.7 ps. The room
rule kept every clock leaf and scan-enable net at A0's loads on the routed
wires, and the repair round's sizes turned the -371.9 ps into a pass.

The one miss left is signal slew. All 15 pins are the loads of
``b0_eco_n_44``, a new B0 net driven by ``_188399_``, a freed A0 INVx1
(RVT) that the ECO rewired rather than adding a cell; its loads are spread
over the picker, and the ECO's sizing had judged the net on placement
wires. The repair round sizes for setup only. In the flow's timing on the
same wires, a swap of that inverter to LVT clears every pin (no pin within
10 ps of the limit), and a swap moves no wire. The threshold-swap stage
(``flow/vt_swap.tcl``) now does this for any driver of a pin within 10 ps
of the 320 ps limit, before it prints its final timing; on A0's databases
no pin comes within 10 ps (sign-off's worst is 299.7 ps), so A0's stage
makes no such swap.

Own checks on this final database (``make b0_own_check_faults`` and the
B0 folder's ``backend_checks``, four threads): ten ``ok`` lines, scan
shift through all 16 chains with the 36 new flops, four-state after reset
and the targets each passing on the final views and failing on every bad
input, and the own IR drop at 1.06% on VDD and 1.03% on VSS. The
simulation-based function groups of sign-off ran on the bench that checks
the credit grant rule (``runs/bench_mutants.rst``): bench, coverage,
gate-level simulation and mutants pass, with survivors 16, 92 and 107 in
B0's draw.

Second sign-off, with the slew swap
-----------------------------------

With commit 61b238f, ``make b0_final`` ran the B0 folder's threshold-swap
stage and the final stage again on the same routed database (891 s with
the GDS)::

   slew step 1: 15 pins within 10 ps of the limit, 1 drivers swapped
   slew step 2: 0 pins within 10 ps of the limit, 0 drivers swapped
   Threshold swaps kept: {R to L} 1
   Timing after 5_3_vt_swap: slow setup 23.5 ps, hold 17.1 ps; fast setup 311.7 ps, hold 4.7 ps, TNS 0.0 ps
   PASS eco_count: 376 cells added or moved, limit 400

With no B0 row left in ``signoff/pending``, the same command
(``--record -j 10``, 3,017 s) gave::

   PASS  electrical   13 of 13 items passed, 741 s
   PASS  slack        36 of 36 items passed, 755 s
   PASS  clocks       10 of 10 items passed, 3008 s
   PASS  frozen       6 of 6 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 504 s
   PASS  drc          3 of 3 items passed, 2259 s
   figures: bench_cycles_per_instruction=7.519 bench_cycles_per_instruction_fma75=7.804 ... cell_area_um2=15745 ... power_mw=104.16 period_ns=1.25 setup_slack_ns=0.023489 hold_slack_ns=0.00468
   SIGNOFF PASS tulear_sfu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst signal slew is now 299.7 ps at SS, at a write-port flop's D pin
that A0 has too. Timing is that of the first run: setup +23.5 ps at SS,
hold +4.7 ps at FF. The own checks ran again on this final database and
gave the same ten ``ok`` lines and 1.06% and 1.03% of IR drop.

What this build does not show
-----------------------------

- ``make signoff`` in one go: A0 came from build r11's folder and B0 was
  built on it in a session of its own.
- That the ECO reproduces from a new A0 build: build r11 is one A0 database.
- The 13 nets whose access points the ECO's pin access changed while their
  wires stayed: the ECO does not compare access points, as the A0 repair
  rounds do. The router raised no violation on them, but whether they
  cost the two DRT-1231 sessions was not checked.
- Survivors 16 and 107 of B0's mutant draw were not studied.
