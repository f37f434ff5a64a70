Build r12: A0 on the new shift constraints
==========================================

Build r12 is A0 built by ``make NUM_CORES=14 final`` from an empty
``build/`` on a new machine, every stage at 14 threads. It started from the
files of commit 09113c2; the drive round ran with commit ef38472's, which
changed only a comment in its script, so every stage's inputs are those of
ef38472. The machine that held build r11 was replaced, so nothing of it
was kept. Three changes reach the layout or its sign-off:

- The lanes' three slot assertions hold in functional mode only. They
  fired in scan shift, in which every clock gate is open and the registers
  ahead of the lanes load scan data. The lanes have a ``test_mode`` input
  for them.
- The shift constraints no longer hold ``scan_en`` at 1, so its 3 ns input
  delay is timed to every scan flop's SE pin and every clock gate's, and
  both legs of every scan mux are timed under ``tclk``.
- The clock-tree stage's comment on ``scan_en`` was corrected, which reruns
  that stage by its content stamp.

Synthesis
---------

The assertions' new condition changes the synthesized netlist: 105,933
cells against 106,004 from the RTL of commit cb30cba, synthesized on this
machine in a folder of its own (1_synth.v differs in its cells, not only in
its file paths). A copy guarded by ``!scan_en`` alone, with no new port,
gave 105,933 cells as well, so it is the assertions' enable, not the port,
that moves Yosys's result. The RTL's function is unchanged, and sign-off's
``equiv`` check judges the netlist against the RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure, build r12
     - Build r11
   * - Synthesis
     - 408 s
     - 105,933 cells
     - 106,004 cells, 388 s
   * - Floorplan, macros, pins, grid, scan flop swap
     - 173 s
     -
     - 154 s
   * - Global and detailed placement, scan stitching
     - 477 s
     - slow setup -37.9 ps after detailed placement
     - +15.1 ps
   * - Clock tree, repaired
     - 1,415 s
     - slow setup +11.3 ps, slow hold +11.9 ps, fast hold +3.2 ps
     - +12.0, +8.4, +3.1 ps; 1,259 s
   * - Global routing, repaired
     - 3,171 s
     - slow setup +15.7 ps, slow hold +20.8 ps, fast hold +6.5 ps; 1,839
       hold buffers
     - +7.0, +17.2, +4.1 ps; 2,660 s
   * - Detailed route (``5_2_detail_route``, passes 0 and 1)
     - 6,030 s
     - 6,569 violations after pass 1
     - 6,589; 6,367 s with pass 2 thrown away
   * - Drive round, placed (``5_3_route_repair_placed``)
     - 648 s
     - before: slow setup -19.4 ps, fast hold +1.4 ps; 27 signal nets and
       10 clock nets over their limits, 2 leaf buffers moved, 34 drivers
       sized up and 4 cloned,
       2 hold buffers; 86 nets routed again
     - -1.4 ps, +1.7 ps; 31 sized, 4 cloned, 6 leaves moved; 662 s
   * - Its continued route (``5_3_route_repair``, one session)
     - 3,967 s
     - 6,524, 499, 9, 1, 1, 0 violations after its passes 0 to 5
     - 5,470 s
   * - Leaf round (no leaf to move, nothing routed)
     - 192 s
     -
     - 566 s
   * - Threshold swaps (``5_3_vt_swap``)
     - 728 s
     - slow setup -10.5 to +4.8 ps, fast hold -3.2 to +1.2 ps; 51 threshold
       swaps, 8 flop swaps; 18 pins left within 10 ps of the slew limit
     - +1.9 to +8.7 ps, -1.7 to +0.3 ps
   * - Final database, GDS
     - 152 s
     -
     - 159 s

Shift mode on the clock tree's database
---------------------------------------

Before the route we timed the clock tree's database (``4_2_cts.odb``) in
shift mode with placement parasitics, in a scratch OpenROAD session: the
flow's Liberty and wire settings (``flow/corners.tcl``, the platform's
``setRC.tcl``, ``set_wire_rc -clock -layer M5``), parasitics estimated
before and after ``read_sdc constraints/tulear_sfu_shift.sdc``, and
``report_checks`` at each corner. The same session with the functional
SDC gave the clock-tree stage's own figures (fast hold +3.2 ps).

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow
     - Fast
   * - ``scan_en`` to SE pins, hold
     - +51.6 ps
     - +18.0 ps
   * - ``scan_en`` to SE pins, setup (worst at a clock gate)
     - +5,803 ps
     - +6,336 ps
   * - Every path, hold
     - +6.8 ps
     - -5.7 ps, 370 endpoints below 0

Every miss ends at a port register on the D leg of its scan flop, which
the old shift constraints did not time: ``rfret_data`` to the return
register (258), ``fma_`` to the write port's first stage (67) and
``disp_`` to the dispatch entries (44). The same paths hold by +3.2 ps under
``clk``. ``tclk`` reaches the tree through the clock mux's slower leg (its
AND2 drives 30 fF to the AO21, 151 ps against ``clk``'s 63 ps), so the
registers sit later behind the mean arrival from which the input delays
count::

   clk:  input external delay at 267.9 ps, register clock at 308.4 ps, slack +3.2 ps
   tclk: input external delay at 334.9 ps, register clock at 384.3 ps, slack -5.7 ps

The global-route stage and the drive round already repair every input to
15 ps beyond its functional hold (``set_input_delay -min -15``), for the
same offset, so no flow change was made for them. The sign-off run below
judges them on the routed wires.

Sign-off
--------

``signoff run signoff/tulear_sfu.toml --record -j 12`` on build r12's final
database (3,160 s, beside ``make views`` and ``make -k backend_checks`` at
two threads)::

   FAIL  electrical   11 of 13 items passed, 530 s
           fail slew/func/FF: 9 pins over; worst drive_clone_1/A 0.3256 ns (at most 0.32), _173730_/A1 0.3249 ns (at most 0.32)
           fail slew/shift/FF: 9 pins over; worst drive_clone_1/A 0.3256 ns (at most 0.32), _173730_/A1 0.3249 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 534 s
   PASS  clocks       10 of 10 items passed, 3157 s
   SIGNOFF FAIL tulear_sfu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.004751 hold_slack_ns=0.001179 timed_endpoints=69008 exceptions=3 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Check
     - Build r11
     - Build r12
   * - ``slack``, setup at SS, TT, FF (func)
     - +8.7, +240.8, +321.6 ps
     - +4.8, +235.8, +319.0 ps
   * - ``slack``, hold at SS, TT, FF (func)
     - +11.1, +3.4, +0.3 ps
     - +12.3, +7.8, +1.2 ps
   * - ``slack``, shift mode, setup at SS, hold at FF
     - +6.46 ns, hold as in func
     - +5.88 ns, +1.2 ps (the functional worst path)
   * - Timed endpoints
     - 55,866
     - 69,008 (both legs of every scan mux in shift)
   * - ``electrical``, worst slew
     - 299.7 ps at SS
     - 325.6 ps at FF, 9 pins over 320 ps
   * - Cell area
     - 15,759 um2
     - 15,705 um2

The nine pins are loads of ``net2883``. Its driver, ``load_slew2883``, is a
BUFx16f in SLVT, so the threshold-swap stage has no faster flavour for it,
and the drive round had already cloned it (``drive_clone_1`` takes the far
half of its loads and is itself one of the nine). The drive round's last
check saw no net over 300 ps, because it judged the clone's nets on
estimated wires; the reroute made them longer. The threshold-swap stage
reported 18 pins still within 10 ps of the limit on the flow's own timing,
where sign-off reads 9 pins over it at FF. The mend is a second split of
the net in a repair round, with its route, threshold swaps and sign-off
again, about two hours here; it was not run. The miss stands in
``signoff/pending``.

Own checks (``make -k backend_checks``, two threads): scan shift through
all 16 chains (4,096 bits, 0 mismatches), four-state after reset, every
target check (utilization 48.1%, SLVT 9.4% of 114,440 cells, L outline,
pins, 13,011 scan flops on 16 chains, FMA pass-through) and the own IR
drop (1.02% on VSS) pass. ``make own_check_faults`` was not run on build
r12. ``make views`` built the views, with the four timing models: the shift
models hold setup and hold checks at ``scan_in`` and ``scan_en`` and
clock-to-output arcs at ``scan_out``, all against ``tclk``. None is
committed. The unit picture ``layout_units_r12_final.png`` is drawn from
the final database (``make unit_picture``).

What this build does not show
-----------------------------

- B0: its ECO was not run on build r12.
- ``make signoff`` in one go, and ``make own_check_faults``.
- The slew mend above.
