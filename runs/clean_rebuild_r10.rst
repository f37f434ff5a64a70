Build r10: make signoff on a clean checkout (not finished)
=========================================================

Build r10 is ``make signoff NUM_CORES=14`` started on a clean checkout of
commit ad0694a with an empty ``build/``, on a new machine: the machine that
held build r9 and the B0 builds was replaced, and their databases with it.
It is the clean reproduction that the README lists as open. Every stage
ran at 14 threads.

Stages up to global routing
---------------------------

Every figure up to global routing equals build r7's (``closure_r7.rst``),
which ran the same RTL at 14 threads with the flow of commit 17cb978, so
the stages up to there rebuild exactly from the committed files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure, build r10
     - Build r7
   * - Synthesis
     - 447 s
     - 106,004 cells
     - 106,004 cells
   * - Floorplan, macros, pins, grid, scan flop swap
     - 179 s
     -
     -
   * - Global placement
     - 190 s
     -
     -
   * - Detailed placement
     - 230 s
     - slow setup +15.1 ps
     - +15.1 ps in builds r6 and before (``closure_rebuild.rst``); build r7 did not record it
   * - Scan stitching
     - 55 s
     -
     -
   * - Clock tree, repaired
     - 1,540 s
     - 1,116 leaves; slow setup +12.0 ps, fast hold +3.1 ps; 2,216 hold
       buffers
     - the same
   * - Global routing, repaired
     - 2,457 s
     - 903,333 um; slow setup +7.0 ps, slow hold +17.2 ps, fast hold +4.1 ps
     - the same

Detailed routing
----------------

The route stage of commit ad0694a ran one detailed route from global
routing to convergence, which builds r7 to r9 never did: build r7 stopped
after pass 1, and builds r8 and r9 went on from that pass's wires with the
drive repair and the clock leaf repair, each with a continued route.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it, build r10
     - Time
     - Build r7
   * - 0
     - 36,510
     - 28 min 12 s
     - 36,510 (45.2 min)
   * - 1
     - 6,589
     - 45 min 33 s
     - 6,589 (65.4 min)

Both passes gave build r7's counts, so the snapshot after pass 1 holds the
wires that builds r8 and r9 were repaired from. Passes 2 and later would be
done again by the drive repair's continued route, which in build r8 took
2 h 20 min to converge from these wires. The route was stopped in pass 2,
and the route stage now runs two passes and keeps the router's snapshot
after pass 1 as its database (``flow/detail_route.tcl``), so that ``make
signoff`` takes the path that made the signed-off database. This run's
snapshot after pass 1 became the stage's database, with the stage's
content stamp written by ``make`` for the new script; the two-pass stage
itself was not run again, since its passes are the ones that ran.

After the route
---------------

``make signoff NUM_CORES=14`` was started again on that database. Its
first repair round did not run the drive repair: the round's placed stage
read the clock leaf repair's edits (``route_repair_leaves.tcl``: 2 hold
buffers added, 7 cells moved, 16 nets with changed pins, and 6 leaves left
because their buffers already stood within 10 um of their registers'
middle). The leaf round's stage sets ``ECO_EDITS`` for its own target,
and make passes a target-specific value to the prerequisites it builds,
so the drive round, built as a prerequisite of the leaf round, took it.
Builds r8 and r9 ran each round with its own ``make`` target, where this
cannot happen. The round's timing before its edits equalled build r7's on
the same wires (slow setup -1.4 ps, slow hold +3.7 ps, fast hold +1.7 ps).
The round was stopped at the start of its continued route, the drive
round's stage now sets ``ECO_EDITS`` itself, and the repair stage prints
the edit script it reads. ``make -p`` shows the drive script for the drive
round when the leaf round is the goal.

The drive round then ran with its own edits (773 s) and gave build r8's
figures (``closure_r8.rst``) line for line::

   Timing after 5_3_route_repair_before: slow setup -1.4 ps, hold 3.7 ps; fast setup 317.4 ps, hold 1.7 ps, TNS -1.4 ps
   Edits of 5_3_route_repair: flow/route_repair_drive.tcl
   Round 1: signal nets over 300 ps: 29; clock nets with a register's clock pin over 60 ps: 12
   Round 2: signal nets over 300 ps: 0; clock nets with a register's clock pin over 60 ps: 1
   Round 3: signal nets over 300 ps: 0; clock nets with a register's clock pin over 60 ps: 0
   Drive repair: 37 drivers sized up, 5 cloned
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Cells after the edits: 10 added, 0 removed, 37 resized, 22 moved
   Nets whose pins changed: 96
   Nets routed again after the edits: 109

One difference from build r8 is known beforehand: the clone of the slot B
clock leaf buffer (``drive_clone_4``) now drives a clock net, as the script
was corrected after build r8 ran, so the router gives it the clock layers
and the continued route need not equal build r8's.

The continued route read 109 listed nets, 96 of them without wires, as
build r8's did, and left 5,821 violations after pass 1 (31 min 16 s) and
5,775 after pass 2 (16 min 43 s); build r8 had 5,775 after pass 2 as well.

State when this record was written: the drive round's continued route
(``5_3_route_repair``) was in pass 3. The clock leaf round, threshold swaps,
final database, views, own checks and sign-off of A0, and everything of
B0, had not run.
