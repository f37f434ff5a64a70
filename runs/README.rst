Runs
====

One row for each run that decided something. Timing is the functional mode at
SS (0.63 V, 100 C) with 5% derates and 35 ps of setup uncertainty, from the
stage's own report. Hold, overflow and DRC are given once the stage exists.
Each run's record is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis
     - fee9d1b
     - synthesis
     -
     -
     -
     -
     -
     - 12,970
     - first_synthesis.rst, segments_and_mapping.rst
   * - Timing-driven global placement
     - fee9d1b
     - global placement
     - +8.4
     - 0.0
     -
     -
     -
     -
     - global_place_timing_driven.rst
   * - Plain global placement, detailed placement
     - fee9d1b
     - detailed placement
     - -3.8
     - -4.0
     -
     -
     -
     - 14,214
     - placed_timing.rst, clean_flow_run.rst
   * - Retimed lanes, detailed placement
     - 3e5ceb6
     - detailed placement
     - +3.0
     - 0.0
     -
     -
     -
     - 14,253
     - lane_retiming.rst
   * - Clock tree on the retimed placement
     - 3e5ceb6
     - clock tree, repaired
     - -2.1
     - -2.1
     - -1.4 (FF)
     -
     -
     -
     - clock_tree_retimed.rst, backend_first_pass.rst
   * - Global routing after the clock tree
     - 3e5ceb6
     - global routing, stopped
     -
     -
     -
     - not written (iteration 39 of 100)
     -
     -
     - global_route_overflow.rst
   * - SRAM clock tapped from the SRAM side
     - 3e5ceb6
     - clock tree, repaired; global routing
     - -3.0
     - -3.4
     - -0.4 (FF)
     - 0 after 12 extra iterations
     -
     -
     - sram_clock_lead.rst
   * - SRAM clock through a tap buffer
     - 3e5ceb6
     - clock tree, repaired
     - -3.0
     - -4.1
     - +4.1 (FF)
     -
     -
     -
     - sram_clock_lead.rst
   * - Freeze candidate, global routing
     - 3e5ceb6
     - global routing, repaired
     - -3.2
     - -11.2
     - -4.2 (FF)
     - 0 after 17 extra iterations
     -
     - 15,805
     - global_route_overflow.rst
   * - Freeze candidate, detailed routing
     - 3e5ceb6
     - detailed routing, stopped in pass 3
     -
     -
     -
     -
     - 31,089 after pass 2
     -
     - detail_route_first.rst
   * - Rebuild, detailed routing continued from pass 0 in a new session
     - 3e5ceb6
     - detailed routing, stopped (DRT-1231)
     -
     -
     -
     -
     - 58,350 after pass 0
     -
     - detail_route_second.rst
   * - Rebuild, detailed routing in one session, final, GDS
     - 3e5ceb6
     - GDS, routed after pass 14
     - -75.9
     -
     - -2.4 (FF), -7.3 (FF, shift)
     - 0
     - 104 router markers, 2 DRC markers
     - 15,805
     - detail_route_second.rst
   * - Whole sign-off run, both modes
     - 3e5ceb6
     - sign-off (SIGNOFF FAIL)
     - -75.9
     - -93.3
     - -7.3 (FF, shift)
     -
     - 2 (M4.S.2)
     - 15,805
     - signoff_first_full.rst
   * - Rebuild with the RTL's own encodings, south strip blockage, pre-route scan and slew repair
     - 3e5ceb6 (-nofsm)
     - GDS, routed after pass 12
     - -5.9 at global routing
     - -55.4 at global routing
     - +1.8 (FF, with margins)
     - 0 after 21 extra iterations
     - 529 router markers
     - 16,112
     - rebuild_own_encodings.rst
   * - Whole sign-off run of the rebuild, both modes
     - 3e5ceb6 (-nofsm)
     - sign-off (SIGNOFF FAIL)
     - -87.7
     -
     - -4.6 (FF, both modes)
     -
     - 15 (99 of 494 windows)
     - 16,112
     - signoff_second_full.rst
   * - Cell padding trial
     - 3e5ceb6
     - global routing (before the tree)
     -
     -
     -
     - 0 after 14 extra iterations (11 without padding)
     -
     -
     - placement_padding_trial.rst
   * - Repair on the routed wires, first trial
     - 3e5ceb6
     - repair done, reroute stopped (DRT-1231)
     - +2.9 (before reroute)
     - 0.0
     - +3.1 (before reroute)
     -
     -
     -
     - route_repair_first.rst
   * - Repair on the routed wires, second trial
     - 3e5ceb6
     - repair done, reroute stopped in pass 0 (memory)
     -
     -
     - +3.1 (before reroute)
     -
     - 21,196 at 30% of pass 0
     -
     - route_repair_second.rst
   * - Own checks on the freeze candidate
     - 3e5ceb6
     - global routing
     -
     -
     -
     -
     -
     -
     - freeze_candidate_checks.rst
   * - Own checks on bad inputs
     - 3e5ceb6
     - clock tree
     -
     -
     -
     -
     -
     -
     - own_checks_bad_inputs.rst
   * - Floorplan check on a bad database
     - fee9d1b
     - floorplan check
     -
     -
     -
     -
     -
     -
     - check_floorplan_bad_input.rst
   * - Bench, coverage and mutants
     - 8ac9a0f
     - sign-off function groups
     -
     -
     -
     -
     -
     -
     - bench_mutants.rst
   * - Repair on the routed wires, third trial (old cells locked)
     - 3e5ceb6
     - repair placed; route stopped in pass 0
     -
     -
     -
     -
     - 13,105 at 80% of pass 0
     -
     - route_repair_third.rst
   * - Floorplan candidates A, B (one row of collector pairs)
     - 3e5ceb6
     - global route estimate
     - n/a, +60.2 and +26.2 placed
     -
     -
     - 3,326 after 20 iterations (A); 0 after 14 (B, WNS -465.4)
     -
     -
     - floorplan_candidates.rst
   * - Floorplan candidates C, C0, E (two columns; C and E without synthesis buffers)
     - 3e5ceb6
     - global route estimate
     - -33.9 (C), -182.3 (C0), -107.0 (E)
     -
     -
     - 0 after 1 (C), 16 (C0), 2 (E) iterations
     -
     -
     - floorplan_candidates.rst
   * - Closure build, global route (two columns, no synthesis buffers)
     - 3e5ceb6
     - global route
     - +15.2
     - 0.0
     - +13.8 slow, +5.6 fast
     - 0 (2 extra iterations)
     -
     - 15,936
     - closure_build.rst
   * - Closure build, first detailed route (every clock net under the double rule)
     - 3e5ceb6
     - detailed route, stopped in pass 1
     - -26.4 (pass 0, extracted)
     - -52.7
     - +0.2 fast
     -
     - 56,461 after pass 0
     -
     - closure_build.rst
   * - Closure build, second detailed route (trunk rule only)
     - 3e5ceb6
     - detailed route, stopped in pass 4
     - -30.7 (pass 0, extracted)
     - -60.2
     - +0.8 fast
     -
     - 2,637 after pass 3
     -
     - closure_build.rst
   * - Threshold swaps on the last whole sign-off's routed database (trial)
     - 3e5ceb6
     - threshold swaps, own timing on its SPEF
     - -87.7 before, none within 3 ps after
     - -193.9 before
     - -4.6 fast, 21 endpoints within 1 ps after
     -
     -
     -
     - vt_swap_trial.rst
   * - Build r6, global route
     - 3e5ceb6
     - global route
     - +18.5
     - 0.0
     - +13.3 slow, +6.2 fast
     - 0 (1 extra iteration)
     -
     -
     - closure_rebuild.rst
   * - Build r6, routed snapshot after pass 9, threshold swaps, final, sign-off
     - 3e5ceb6
     - sign-off (SIGNOFF OPEN)
     - +10.6 (-23.7 before the swaps)
     - 0.0
     - -2.8 fast (13 endpoints), +17.4 slow
     - 0
     - 1,066 router violations
     - 15,946
     - closure_rebuild.rst
   * - B0 ECO on the last whole sign-off's routed database
     - 3e5ceb6 and eco/b0_rtl.patch
     - ECO placed, not routed
     - -759 (placement wires)
     -
     - -22.7 fast
     -
     -
     -
     - b0_eco_trial.rst
   * - Build r7, global route
     - 3e5ceb6
     - global route
     - +7.0
     - 0.0
     - +17.2 slow, +4.1 fast
     - 0 (2 extra iterations)
     -
     -
     - closure_r7.rst
   * - Build r7, routed snapshot after pass 1, threshold swaps, final, sign-off
     - 3e5ceb6
     - sign-off (SIGNOFF OPEN)
     - +15.6 (-1.4 before the swaps)
     - 0.0
     - +1.7 fast, +3.7 slow
     - 0
     - 6,589 router violations
     - 15,756
     - closure_r7.rst
   * - B0 ECO on build r7's global-route and final databases
     - 3e5ceb6 and eco/b0_rtl.patch
     - ECO placed and sized, not routed; equiv, frozen, structure pass
     - +60.7 into new logic, +32.0 block (placement wires)
     -
     - +15.7 into new logic, +5.1 block
     -
     -
     -
     - b0_eco_trial.rst
   * - Build r8, drive repair and continued route from build r7's pass-1 wires
     - 3e5ceb6
     - detailed route, converged
     - +1.1 (extracted, before the swaps)
     - 0.0
     - -0.6 fast, +14.7 slow
     - 0
     - 0 router violations
     -
     - closure_r8.rst
   * - Build r8, threshold swaps, final, sign-off
     - 3e5ceb6
     - sign-off (SIGNOFF FAIL: clocks; slack open)
     - +10.3
     - 0.0
     - -0.56 fast (+0.03 after one more flop swap, slack alone), +14.7 slow
     - 0
     - 0 router violations, no DRC marker
     - 15,760
     - closure_r8.rst
   * - Build r9, clock leaf repair and continued route on build r8's repaired route
     - 3e5ceb6
     - detailed route, converged
     - +1.1 (extracted, before the swaps)
     - 0.0
     - +3.1 fast, +12.2 slow
     - 0
     - 0 router violations
     -
     - closure_r9.rst
   * - Build r9, threshold swaps, final, sign-off
     - 3e5ceb6
     - sign-off (SIGNOFF PASS)
     - +10.3
     - 0.0
     - +3.1 FF, +6.2 TT, +12.2 SS
     - 0
     - 0 router violations, no DRC marker in the judged rules
     - 15,760
     - closure_r9.rst
   * - B0 ECO on build r9, routed, threshold swaps, final, sign-off
     - 3e5ceb6 and eco/b0_rtl.patch
     - sign-off (SIGNOFF FAIL: clocks, electrical; slack open)
     - -49.3 (-286.9 before the swaps)
     - -72.7
     - -1.1 FF, +12.2 SS
     - 0
     - 0 router violations, no DRC marker in the judged rules
     - 15,744
     - b0_eco_trial.rst
   * - B0 ECO with leaf and scan-enable room, repair round on build r9 (cut off)
     - 3e5ceb6 and eco/b0_rtl.patch
     - repair round placed; its route cut off when the machine stopped
     - -299.2 routed before the round, +21.5 after its edits (changed nets estimated)
     -
     - +2.9 FF before, +5.0 after
     - 0
     - 0 router violations before the round
     -
     - b0_r9b.rst
   * - Build r10, make signoff on a clean checkout (not finished)
     - 3e5ceb6
     - drive round's continued route, pass 3; the machine was replaced
     - +7.0 at global routing
     - 0.0
     - +4.1 (FF) at global routing
     - 0
     - 5,775 after its continued route's pass 2
     -
     - clean_rebuild_r10.rst
   * - Build r11, make from an empty build folder: drive round with leaf moves, continued route in single passes
     - 3e5ceb6
     - detailed routing, converged
     - +1.9 (extracted, before swaps)
     - 0.0
     - -1.7 (FF, before swaps)
     - 0
     - 0 router violations
     -
     - closure_r11.rst
   * - Build r11, threshold swaps, final, sign-off: SIGNOFF PASS
     - 3e5ceb6
     - final database, GDS, whole sign-off run
     - +8.7
     - 0.0
     - +0.3 (FF)
     - 0
     - 0 router violations; no judged DRC marker
     - 15,759
     - closure_r11.rst
   * - B0 ECO on build r11, routed, repair round, final, sign-off
     - 3e5ceb6 and eco/b0_rtl.patch
     - sign-off (SIGNOFF FAIL: electrical open; slack and clocks pass but their old pending rows remained)
     - +23.5 (-371.9 before the repair round)
     - 0.0
     - +4.7 FF, +11.1 TT, +17.1 SS
     - 0
     - 0 router violations, no DRC marker in the judged rules
     - 15,746
     - b0_r11.rst
   * - B0 on build r11, slew swap in the threshold-swap stage, sign-off: SIGNOFF PASS
     - 3e5ceb6 and eco/b0_rtl.patch
     - final database, GDS, whole sign-off run
     - +23.5
     - 0.0
     - +4.7 FF, +11.1 TT, +17.1 SS
     - 0
     - 0 router violations, no DRC marker in the judged rules
     - 15,746
     - b0_r11.rst
   * - Build r12, make from an empty build folder on the new shift constraints (scan_en timed), guarded lane assertions
     - 09113c2
     - final database, GDS, whole sign-off run (SIGNOFF FAIL: electrical, 9 pins up to 325.6 ps at FF)
     - +4.8 (-10.5 before swaps)
     - 0.0
     - +1.2 (FF)
     - 0
     - 0 router violations; no judged DRC marker
     - 15,705
     - closure_r12.rst
   * - Build r13, make from an empty build folder: slot assertions off on state left by test mode, drive round judging moved nets on estimated wires
     - 9ad5914
     - final database, GDS, whole sign-off run: SIGNOFF PASS
     - +20.5 (-14.0 before swaps)
     - 0.0
     - +0.9 (FF)
     - 0
     - 0 router violations; no judged DRC marker
     - 15,766
     - closure_r13.rst
   * - B0 on build r13, ECO, route, repair round, sign-off: SIGNOFF PASS
     - 9ad5914 and eco/b0_rtl.patch
     - final database, GDS, whole sign-off run
     - +13.6
     - 0.0
     - +2.6 FF, +10.9 TT, +12.5 SS
     - 0
     - 0 router violations; no judged DRC marker
     - 15,754
     - b0_r13.rst

The layout picture ``layout_placed.png`` is the retimed design after detailed
placement, and ``layout_final.png`` the routed freeze candidate with fill,
both drawn by ``make picture`` (``scripts/layout_picture.py``). The unit
pictures ``layout_units_*.png`` (``make unit_picture``) colour each cell by
its unit, and the congestion maps ``congestion_*.png`` (``make
congestion_map``) show global-route usage per GCell; each is named in the
record of the run that drew it.
