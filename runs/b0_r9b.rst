B0 ECO with room on leaves and scan enables, and a repair round (cut off)
========================================================================

The second B0 build on build r9's final database, made with the ECO and
stages of commit ad0694a. It was cut off when the machine stopped, during
the continued route of its repair round; that database and build r9's, from
which it started, were lost with the machine. What it measured before then
is below. Nothing after the repair round's placement (its route, the
extraction, threshold swaps, views, own checks or sign-off) was measured.

Causes read on the first B0 build
---------------------------------

The first B0 build (``b0_eco_trial.rst``) failed three sign-off checks.
Each was read on its final database before this run:

- ``clocks`` (85.1 ps at TT on the leaf of ``u_sequencer.issue_func``): in
  A0 every leaf of the core clock has 30 sinks. The B0 patch removes 20
  flops from ``clknet_leaf_10_core_clk_regs`` and the ECO hung 26 new flops
  on it, so the leaf carried 36. ``issue_func[0]`` is on that leaf.
- ``electrical`` (324.4 ps on 17 scan-enable pins at SS): the ECO hung 15
  new flops on scan-enable net ``net7722``, a BUFx3 with 30 loads in A0.
- ``slack`` (setup -49.3 ps after 205 threshold swaps, -286.9 ps before):
  the ECO's new nets were routed around A0's wires at two to four times
  their half-perimeter. An INVx1 driving ``b0_eco_n_81`` (half-perimeter
  38 um) had 132 um of wire; a two-pin net of 35 um had 96 um. Placement
  had estimated +32 ps on the same cells.

Changes (commit ad0694a)
------------------------

- A new flop takes the clock leaf of the nearest kept flop of the same
  clock root whose leaf has room, and the scan enable of the nearest kept
  flop whose net has room, room being the flops that the patch removed from
  that leaf or net. No leaf and no scan-enable net can end with more loads
  than in A0. The ECO log names both for every new flop.
- A repair round on the extracted wires of B0's route
  (``eco/b0_repair_edits.tcl`` through ``flow/route_repair.tcl``): setup
  repair by sizing and threshold swaps only (20 ps margin, no buffering,
  no cloning, no buffer removal), hold repair with the platform's hold
  buffers (5 ps margin, at most 1% new buffers), unchanged cells locked,
  then the continued route to convergence. The threshold swaps start from
  its database.
- The ECO is counted again on the final database
  (``reports/6_b0_eco_count.txt``, limit 400), since the repair round adds
  and moves cells.

Run
---

``make b0_final`` with 14 threads, on build r9's final database.

ECO, placed::

   Cells after the ECO: 330 added, 435 removed, 4 moved; 40 freed cells resized
   worst slack max 32.0, worst slack min 0.1 (placement estimate)
   PASS eco_count: 334 cells added or moved, limit 400
   Nets whose pins changed: 1993
   16 chains hold 12977 flops

Leaf 10 took 20 new flops, as many as the patch removed from it, and no
scan-enable net got more loads than it had in A0. ``make b0_eco_check``
passed: 15,385 register, macro and output inputs equal the B0 netlist over
16,384 random cycles.

Route (``5_4_b0_route``): one session, 6,403 s, no DRT-1231. Violations
after pass 0: 3,834; pass 1: 265; pass 2: 114; the last three passes left
6, 1 and 0.

Repair round, placed (``5_5_b0_repair_placed``), on the route's extracted
wires:

.. list-table::
   :header-rows: 1

   * - Timing
     - Before the round
     - After its edits (changed nets estimated)
   * - Slow setup
     - -299.2 ps
     - +21.5 ps
   * - Slow hold
     - +12.2 ps
     -
   * - Fast hold
     - +2.9 ps
     - +5.0 ps (worst hold after the hold repair)

Edits: 108 cells resized (27 to a larger size, 81 to a faster threshold
flavour), 3 pin swaps, 16 hold buffers; 16 cells added, none removed, 81
resized, 20 moved (at most 3.2 um); 255 nets with changed pins and 3
unwired nets for the continued route.

What it decided
---------------

- The room rule keeps the ECO's clock leaves and scan-enable nets at A0's
  loads on the placed database. Whether the clock slew and signal slew then
  pass on B0's routed wires was not measured.
- Sizing and threshold swaps on the extracted wires alone estimate +21.5 ps
  of setup on B0's picker, from -299.2 ps. The estimate counts the changed
  nets at placement wires, which is how the first build lost 319 ps; only
  the routed figure counts.
- The ECO counted 334 of its 400 cells before the repair round; the round
  added 16 and moved 20, which leaves room under the limit, but the final
  count was not made.
