Build r8: drive repair and a continued route on build r7's wires
================================================================

Build r8 starts from build r7's database after detailed-route pass 1
(6,589 markers, ``closure_r7.rst``) and does two things that need no new
placement or tree:

- It repairs the two slew misses of build r7's sign-off at their drivers,
  on the extracted wires, with every other cell locked
  (``flow/route_repair_drive.tcl`` through ``make route_repair``).
- It routes on from those wires in a new router session, to convergence
  or until the time ran out (``flow/detail_route_continue.tcl``). Before
  this build, a second session on a routed database had only been tried
  for three passes, and had stopped with DRT-1231.

Everything before detailed routing is build r7's (flow 17cb978), copied
stage by stage, so no stage up to ``5_2_detail_route`` ran again.

Causes of the slew misses
-------------------------

We read the drivers of every pin in sign-off's slew and clock-slew lists on
build r7's final database, with sign-off's SPEF of each corner.

Signal slew (320 ps at SS and FF):

- The clock mux's ``test_mode`` select (``_190320_/A2``, 415 ps at SS) is
  driven by an INVx1 at the west edge, 165 um away.
- The ``rfreq_`` output buffers and a few write-port and collector
  write-data nets are driven by INVx1 cells over long wires (322 to 355 ps).
- All 26 pins over the limit at FF hang on two BUFx24 wire buffers with 82
  and 87 loads (``wire3360``, ``wire3095``). They pass at SS. The fast
  library's input capacitance is higher, and one buffer cannot drive that
  many pins within 320 ps.

Clock slew (sign-off's 60 ps at TT):

- 29 of the 36 pins sit behind ``clock_delay_803``, a BUFx4 that the leaf
  balancing put in front of a leaf of 29 write-port flops (69.3 ps).
- 7 sit on a slot B leaf whose BUFx12f drives 7 flops over a long wire
  (65.1 ps at TT, 67.4 at SS).

At SS the same leaves read 60 to 95 ps, since a slow driver's slew grows
with the corner. The repair therefore judges clock pins at 60 ps at SS,
which takes in 12 leaves, and every signal net over 300 ps (the limit less
20 ps) at either corner, which takes in 29 nets.

Drive repair
------------

Each driver is sized up within its family and threshold voltage to at least
twice its drive, and a driver with no larger size is cloned: the clone,
fed from the driver's input, takes the loads beyond the median along the
net's longer side. The check and the repair run up to three rounds. Hold
misses that the faster leaves cause are repaired last with the platform's
hold buffers.

::

   Round 1: signal nets over 300 ps: 29; clock nets with a register's clock pin over 60 ps: 12
   Round 2: signal nets over 300 ps: 0; clock nets with a register's clock pin over 60 ps: 1
   Round 3: signal nets over 300 ps: 0; clock nets with a register's clock pin over 60 ps: 0
   Drive repair: 37 drivers sized up, 5 cloned
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Cells after the edits: 10 added, 0 removed, 37 resized, 22 moved
   Nets whose pins changed: 96

.. list-table::
   :header-rows: 1

   * - Edit
     - Cells
   * - INVx1 to INVx2 (mux select, ``rfreq_`` and write-data drivers)
     - 24
   * - BUFx4 to BUFx8 (leaf-balancing delay buffers)
     - 9
   * - BUFx12f to BUFx24, BUFx8 to BUFx16f (leaf buffers)
     - 3
   * - NAND2x1 to NAND2x2
     - 1
   * - BUFx24 wire and load-slew buffers cloned
     - 4
   * - Clock leaf buffer cloned (slot B, after it had been sized to BUFx24)
     - 1
   * - Hold buffers
     - 5

The session took 792 s at 14 threads, of which pin access for the block
took 7 min 35 s. 109 nets were listed for routing: the 96 whose pins
changed and 13 without wires of their own.

Two faults of this first version were found after it had run: the clone of
the clock leaf buffer got a signal net (the script now copies the net's
type), and the size search read only Liberty's own ``dont_use`` flag (it
now matches the flow's list; none of the 37 new sizes is on that list).

Continued route
---------------

A first try read build r7's pass-1 database alone into a new session with
the stored access points (``-no_pin_access``). Track assignment ran again
(48 s), and pass 0 went through 30% of the windows in 10 min 46 s at 33 GB
without DRT-1231. It was stopped there so that the drive repair could go
into the same route.

The repair's route then ran in one session at 14 threads
(``make route_repair``, with the edits above). It needed no second session:
no DRT-1231 came up. The router read the 116,449 nets' wires as initial
routing, routed the 96 nets without wires in pass 0, and then worked on
the markers::

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:55:59, elapsed time = 02:17:38, memory = 33065.25 (MB), peak = 38136.29 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Router violations after the continued detailed route: 0

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - before (build r7 after pass 1, with the repair's 96 nets unrouted)
     - 6,589
     -
   * - 0
     - 6,676
     - 39 min 17 s
   * - 1
     - 5,821
     - 39 min 18 s
   * - 2
     - 5,775
     - 24 min 11 s
   * - 3
     - 148
     - 22 min 48 s
   * - 4
     - 4
     - 4 min 27 s
   * - 5 and 6 (guide tiles)
     - 3, 3
     - 3 min 16 s
   * - 7 (stubborn tiles)
     - 0
     - 3 min 35 s

The whole stage took 8,372 s. Passes 0 to 2 rip up every net in a first
session, and here they only routed the 96 nets and trimmed the markers by
a seventh. The marker-driven pass 3 took the route from 5,775 to 148,
where build r6's first session had needed passes 3 to 11 to get from 7,084
to 158. A first session that ends after pass 2, followed by a continued
session, is therefore a way to route this block in two steps of about two
hours each on this machine; it has not been tried from global routing.

Threshold swaps and the last hold miss
--------------------------------------

On the extracted wires of the continued route, before threshold swaps::

   Timing after 5_3_vt_swap_before: slow setup 1.1 ps, hold 14.7 ps; fast setup 317.5 ps, hold -0.6 ps, TNS 0.0 ps
   Threshold swaps kept: {R to L} 2 {L to SL} 7
   Timing after 5_3_vt_swap: slow setup 10.3 ps, hold 14.7 ps; fast setup 317.5 ps, hold -0.6 ps, TNS 0.0 ps

The hold miss is one lane 3 path at FF, ``scale_q5[9]`` through one INVx1
to ``scale_q6[9]``. The capturing flop's clock arrives 55 ps after the
launching flop's (276.4 against 221.3 ps), and it sits on the gate 6 leaf
whose buffer the drive repair took from BUFx12f to BUFx24. The stage's
hold round swapped 22 cells, left 6 endpoints within 1 ps where there had
been 3, and was taken back.

A step was added that swaps the launching flops of the remaining hold
misses one flavour slower. It was run three times, on copies of the build
folder from the routed database on, each in about 20 minutes:

1. It took the first pin of the path for the launching flop's, but the
   path's pins start at the clock port. It found no flop.
2. It then looked for the first register on the path by OpenDB's
   sequential flag, which is not set for the library's flops. It found
   none.
3. It then told flops by cell name, but looked them up in the database by
   the timer's name, whose brackets the database escapes. It found none.
   The cell rounds look cells up the same way, so they have only ever
   swapped cells without a bus index in their name, which most
   combinational cells are. Flops were kept out that way, not by the
   stage's own test.

A fourth version takes the database instance from the timer's cell. Its
run is recorded below. The whole sign-off ran on the third run's database
(build folder ``r8h``), which is build r7's wires up to pass 1, the drive
repair, the continued route and threshold swaps, and carries the hold
miss.

The fourth version ran on another copy (build folder ``r8i``) and swapped
the launching flop, ``scale_q5[9]``, from LVT to RVT::

   flop swaps on hold misses: 1 flops, hold -0.6 to 0.0 ps, setup 10.3 to 10.3 ps
   Threshold swaps kept: {R to L} 2 {L to SL} 7 {L to R} 1
   Timing after 5_3_vt_swap: slow setup 10.3 ps, hold 14.7 ps; fast setup 317.5 ps, hold 0.0 ps, TNS 0.0 ps

Sign-off's ``slack`` check alone on that database (``--only slack``, a
configuration copy that points at ``r8i``, not kept) passed all 36 items:
setup +10.3 ps at SS, and hold +14.7 ps at SS, +6.9 ps at TT and +0.03 ps
at FF, all on one scan path in the write port (``stage2[246]`` QN to
``stage1[306]`` SI). The hold margin at FF is thin. No other check was run
on ``r8i``, and the whole sign-off run below is on ``r8h``.

Sign-off
--------

``signoff run signoff/tulear_sfu.toml --record`` on ``r8h`` (about an hour at
-j 8, beside the B0 ECO, the views and the own checks)::

   SIGNOFF FAIL tulear_sfu (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Build r7
     - Build r8
   * - routing
     - 6,589 router violations
     - pass: 0 violations, 0 opens, 0 shorts
   * - drc
     - 247 errors
     - pass: 258 rules, no marker
   * - lvs
     - 330 shorts
     - pass
   * - electrical
     - 14 pins over 320 ps at SS (415 ps), 26 at FF
     - pass: worst 299.7 ps at SS, 295.5 ps at FF
   * - clocks, slew at TT
     - 69.3 ps on 36 pins
     - 89.5 ps on 10 pins (lane 3 gate 6 leaf)
   * - clocks, port skew SS, TT, FF
     - 15.8, 18.8, 20.8 ps
     - 16.6, 19.4, 21.5 ps
   * - slack, setup at SS
     - +15.6 ps
     - +10.3 ps
   * - slack, hold at FF
     - +1.7 ps
     - -0.56 ps (one path)
   * - IR drop VDD, VSS
     - 1.97%, 1.92%
     - 1.97%, 1.92%
   * - cells, cell area
     - 114,971, 15,756 um2
     - 114,981, 15,760 um2

The clock slew miss is the lane 3 gate 6 leaf, which build r6 had missed
too (62.3 ps): 11 flops over 27 by 50 um, driven from a buffer at the
leaf's north end. The drive repair judged it on build r7's wires at SS
and sized its buffer from BUFx12f to BUFx24; the continued route then
routed the leaf again (90 um of wire), and at TT it reads 89.5 ps. It was
under 60 ps at TT on build r7. A bigger driver does not help a wire this
long; the leaf needs to be split by the tree builder (a cluster size limit
as well as the 35 um diameter), or the repair needs to clone the leaf
driver and judge clock nets after their reroute. The hold miss sits on the
same leaf. The ``clocks`` row was not in ``signoff/pending`` when the run
started, which made the verdict FAIL rather than OPEN; it is there now.

Own checks on ``r8h`` (``tests/own_checks/run.sh``, 4 threads): scan shift
through all 16 chains, four-state after reset and the target checks pass,
and each fails on its bad inputs (10 of 10 cases as expected). The
hand-off views (``make views``) were built from ``r8h`` and ``r8i``.

The unit picture ``layout_units_r8_final.png`` (``make unit_picture``) is
drawn from ``r8h``'s final database.
