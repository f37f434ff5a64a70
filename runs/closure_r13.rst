Build r13: A0 with the mended slot assertions and the drive round's new judging
================================================================================

Build r13 is A0 built by ``make NUM_CORES=14 route`` and then ``make
NUM_CORES=14 final`` from an empty ``build/`` on a new machine, every stage
at 14 threads. Every stage ran with the content of commit 1159aaa's files:
the RTL and the global-route comment were in the tree when the build
started, and the drive round's script had its final content before the
route ended. The machine that held build r12 was replaced, so nothing of
build r12 was kept. Two changes reach the layout:

- The lanes' slot assertions are off on state that test mode left, until
  the internal reset is asserted, by a simulation-only flag under
  ``ifndef SYNTHESIS``.
- The drive round judges the nets whose pins an edit moved on estimated
  wires with a margin measured on the database, and the other nets on the
  SPEF read again after each round's edits.

Synthesis
---------

106,361 cells, against 105,933 from the previous RTL synthesized on this
machine at the same path (``/work/main/rtl``, bound in a private mount
namespace so that Yosys's source attributes are the same), with the same
settings. The previous RTL with only its assertion block put under
``ifndef SYNTHESIS`` and no flag gives a netlist byte for byte equal to
build r13's, so the difference is the assertion process leaving synthesis,
not the flag. The netlist has no ``scan_left`` net. Sign-off's ``equiv``
judges the netlist against the RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure, build r13 (the flow's own timing)
     - Build r12
   * - Synthesis
     - 289 s
     - 106,361 cells
     - 105,933 cells, 408 s
   * - Floorplan, macros, pins, grid, scan flop swap
     - 101 s
     -
     - 173 s
   * - Global and detailed placement, scan stitching
     - 350 s
     - slow setup +33.1 ps after detailed placement
     - -37.9 ps, 477 s
   * - Clock tree, repaired
     - 788 s
     - slow setup +24.7 ps, slow hold +11.9 ps, fast hold +3.1 ps
     - +11.3, +11.9, +3.2 ps; 1,415 s
   * - Global routing, repaired
     - 1,646 s
     - slow setup +19.7 ps, slow hold +22.9 ps, fast hold +8.5 ps
     - +15.7, +20.8, +6.5 ps; 3,171 s
   * - Detailed route (``5_2_detail_route``, passes 0 and 1)
     - 2,508 s
     - 6,885 violations after pass 1
     - 6,569; 6,030 s
   * - Drive round, placed (``5_3_route_repair_placed``)
     - 952 s
     - before: slow setup -17.2 ps, fast hold -0.9 ps; 24 signal nets and
       14 clock nets over their limits in round 1, 2 leaf buffers moved, 40
       drivers sized up and 3 cloned, 4 hold buffers (9 cells added, 37
       resized, 28 moved after legalization); 98 nets routed again
     - -19.4 ps, +1.4 ps; 34 sized, 4 cloned, 2 leaves moved; 86 nets; 648 s
   * - Its continued route (``5_3_route_repair``, one session)
     - 2,091 s
     - 7,155, 665, 29, 14, 14, 0 violations after its passes 0 to 5
     - 3,967 s
   * - Leaf round (no leaf to move, nothing routed)
     - 122 s
     -
     - 192 s
   * - Threshold swaps (``5_3_vt_swap``)
     - 329 s
     - slow setup -14.0 to +20.5 ps, fast hold +0.9 ps (one endpoint within
       the 1 ps target, no swap found for it); 29 RVT to LVT and 26 LVT to
       SLVT swaps; 0 pins within 10 ps of the slew limit
     - -10.5 to +4.8 ps, -3.2 to +1.2 ps; 18 pins within 10 ps
   * - Final database, GDS
     - 105 s
     -
     - 152 s

Synthesis to GDS took 2 h 36 min (22:14 to 00:50 UTC), against build r12's
4 h 53 min; most of the difference is in the two detailed routes.

Drive round
-----------

The round first compared the routed and the estimated slew on the 11,246
pins that read over 200 ps on the routed wires, on nets that no edit had
moved::

   Routed to estimated slew on 11246 pins over 200 ps: median 1.066, 95th percentile 2.109, largest 3.045
   Nets whose pins moved are judged on estimated wires against 98.5 ps

.. list-table::
   :header-rows: 1

   * - Round
     - Nets whose pins moved
     - Pins over the limits (on estimated wires)
     - Signal nets, clock nets over
     - Edits
   * - 1
     - 8 (the two leaf moves)
     - 112 (0)
     - 24, 14
     - 35 sized (20 INVx1 to INVx2, one OR2x2 to OR2x4, 14 clock leaf and
       delay buffers), 3 buffers with 67 to 72 loads cloned
       (``load_slew3302``, ``load_slew3304``, ``load_slew3485``)
   * - 2
     - 17
     - 141 (140)
     - 3, 0
     - the drivers of two clones' input nets, ``_124831_`` and
       ``_134347_``, INVx8 to INVx11; ``_191025_``, sized in round 1, INVx2
       to INVx4
   * - 3
     - 17
     - 99 (99)
     - 2, 0
     - the two INVx11 to INVx13
   * - last
     - 17
     - 80 (80)
     -
     - none; printed as left

Two of the nets that round 2 caught are input nets of clones: a clone's
input joins its original's input net, whose routed SPEF does not hold the
new wire (the third clone's input net, driven by a BUFx16f, stayed within
the limit). That is build r12's case, where one such net read 325.6 ps at
sign-off. The 80 pins left read 99 to 120 ps on estimated wires, over the
98.5 ps limit that the largest ratio makes; sign-off below reads no pin
over 320 ps. The 16 clock pins printed as left are registers of the two
moved leaves, which the round does not size; their limit on estimated wires
(60 ps divided by 3.045) is not one that the round acts on, and the
printed line names 60 ps.

The margin is the largest ratio, which a few pins set: the median is
1.07. It over-judges the moved nets rather than under-judging them, at the
cost of the three extra sizings in rounds 2 and 3.

Sign-off
--------

With the build r12 row gone from ``signoff/pending`` (empty now),
``signoff run signoff/tulear_sfu.toml --record -j 12`` on build r13's final
database took 1,899 s, beside the B0 ECO and the start of its route at 14
threads (the route was killed for memory, see below). A
first run with the row still listed had failed ``electrical`` on that
alone ("nothing fails under the pending row tulear_sfu:electrical: remove
the row") and was stopped; the run below is the one that counts::

   PASS  electrical   13 of 13 items passed, 482 s
   PASS  slack        36 of 36 items passed, 484 s
   PASS  clocks       10 of 10 items passed, 1884 s
   SIGNOFF PASS tulear_sfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=1.0635e+05 cell_area_um2=15766 power_mw=104.14 setup_slack_ns=0.020503 hold_slack_ns=0.000919 timed_endpoints=69008 exceptions=3 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Check
     - Build r12
     - Build r13
   * - ``slack``, setup at SS, TT, FF (func)
     - +4.8, +235.8, +319.0 ps
     - +20.5, +239.7, +324.4 ps
   * - ``slack``, hold at SS, TT, FF (func)
     - +12.3, +7.8, +1.2 ps
     - +12.5, +10.7, +0.9 ps (FF: lane 3 ``special_q5[1]`` to
       ``special_q6[1]``)
   * - ``slack``, shift mode, setup at SS, hold at FF
     - +5.88 ns, +1.2 ps
     - +5.91 ns (``scan_en`` to an SE pin), +0.9 ps (the functional worst
       path)
   * - ``electrical``, worst slew
     - 325.6 ps at FF, 9 pins over 320 ps
     - 299.8 ps at SS, 284.8 ps at FF; no pin over
   * - ``clocks``, worst clock slew at TT
     -
     - 59.3 ps against 60 ps (lane 3 ``scale_q6[6]``)
   * - Timed endpoints
     - 69,008
     - 69,008
   * - Cell area, power at TT
     - 15,705 um2, 103.92 mW
     - 15,766 um2, 104.14 mW
   * - ``mutants``
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20 (survivors 6, picker ``live1``, and 93, the
       lanes' slot bit; 100, picker ``starving``, set aside)
   * - ``drc``
     - 40,728 unjudged markers
     - 40,373 markers in 15 unjudged rules, on 99 of 494 windows

The slew miss of build r12 is gone: the worst pin at any corner is 299.8
ps. Hold at FF is +0.9 ps, below build r12's +1.2 ps, and the worst clock
slew at TT is 0.7 ps inside its limit; both pass with little room.

Own checks and views
--------------------

``make NUM_CORES=2 views`` built every view (GDS, netlist, LEF, SPEF, each
mode's resolved SDC, Liberty for func and shift at the slow and fast
corners, each model in a session of its own, and the pin order).
``make -k NUM_CORES=2 backend_checks`` passed: scan shift through all 16
chains (4,096 bits, 0 mismatches), four-state after a 2-edge reset (65
cycles, no unknown control output), every target check (utilization 48.2%,
SLVT 10.0% of 115,302 cells, L outline, pins, 13,011 scan flops on 16
chains, FMA pass-through 542 inputs) and the own IR drop (1.04% on VDD,
1.01% on VSS). ``make NUM_CORES=2 own_check_faults`` passed its 10 lines:
each own check passes on build r13's final views and fails on each of its
bad inputs (a bypassed scan flop, a tied-off reset, a rectangular outline,
40% SLVT, a bypassed output register, a wire on M8, a bypassed chain
flop).

What this build does not show
-----------------------------

- B0 is in its own record, ``runs/b0_r13.rst`` (SIGNOFF PASS).
- ``make signoff`` in one go.
