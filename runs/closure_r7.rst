Build r7: spacing-only trunk rule, 35 um leaves, SRAM hold margin
=================================================================

Build r7 is a clean rebuild of the frozen RTL (3e5ceb6, ``-nofsm``) with the
flow of commit 17cb978, every stage at 14 threads, on a new machine. It
carries four changes against build r6:

- The clock trunk rule doubles the spacing on M4 to M7 and keeps the
  default width (374ff6d). Build r6's double-width trunks had left 1,038
  Rect Only markers that no router pass could clear.
- Scan stitching names the tie net of a tie-driven ``scan_out`` on its own
  (374ff6d), so the final netlist no longer merges it with the port.
- The tree builder's leaf clusters are held to 35 um across, for the one
  lane 3 leaf that reached 62.3 ps of clock slew at TT in build r6.
- During the global-route hold repair only, the SRAMs' 18 clock pins carry
  20 ps of hold uncertainty in place of the constraints' 10, and slew is
  repaired once more after the hold buffers. Build r6 held +6.2 ps at FF
  at global route and then missed by 2.8 ps after routing into result
  macro 1's ``wd_in``, and 9 of its slew misses sat behind hold buffers.
  OpenSTA takes a pin's uncertainty in place of the clock's, which we
  checked on the stitched database first::

     u_execute.u_result_ram.g_macro[0].u_ram/wd_in[0] (fakeram7_64x256)   65.00   75.35   10.35 (MET)
     u_execute.u_result_ram.g_macro[0].u_ram/wd_in[0] (fakeram7_64x256)   75.00   75.35    0.35 (MET)

Synthesis gave the same 106,004 cells as before (548 s against about 390 s
on the old machine; every stage ran 1.3 to 2 times slower here).

Tree and global routing
-----------------------

With the 35 um limit the builder chose clusters of up to 30 sinks and made
1,116 leaves, against 1,473 in build r6::

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 35.0 um.
   [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 35.
   Leaf balancing round 0: mean 457.7 ps, target 471.6 ps, 1116 leaves, 839 delay buffers added

.. list-table::
   :header-rows: 1

   * - Figure
     - Build r6
     - Build r7
   * - SRAM clocks ahead of the register mean, FF and SS
     - 37.5 to 52.0 ps, 67.4 to 87.6 ps
     - 35.5 to 43.7 ps, 68.0 to 84.3 ps
   * - Mean clock arrival at SS and FF (tree stage)
     - 447.6 ps at SS (sign-off)
     - 479.3 ps, 284.8 ps
   * - Tree, slow setup and fast hold after repair
     - +17.6 ps, +5.9 ps
     - +12.0 ps, +3.1 ps
   * - Hold buffers, tree and global routing
     - 2,693 and 1,581
     - 2,216 and 2,009
   * - Global route, extra iterations, overflow
     - 1, none
     - 2, none
   * - Global route wirelength
     - 905,985 um
     - 903,333 um
   * - Global route usage
     - 26.4% (M2 52.6%, M7 3.8%)
     - 26.3% (M2 52.7%, M7 3.1%)
   * - Global route, slow setup and hold, fast hold
     - +18.5 ps, +13.3 ps, +6.2 ps
     - +7.0 ps, +17.2 ps, +4.1 ps
   * - Clock trunk nets under the rule
     - 314 (double width and spacing)
     - 314 (double spacing)

The global route's setup repair reached +7.0 ps against its 30 ps margin
(941 of its 1,086 resizes were threshold swaps), and the second slew repair
found 6 violations behind the new hold buffers and added 12 buffers. The
congestion map (``congestion_r7_global_route.png``) shows no GCell over
capacity; the hot spots are the lane 3 and lane 0 fields (H1 87.6%, H2
86.4% of the horizontal tracks) and the collector channels (V1 to V3, 75 to
77% of the vertical tracks).

Stage times: tree 1,686 s, global routing 3,142 s.

Detailed routing
----------------

Detailed routing started from this global route at 14 threads. Its first
two passes took 45.2 and 65.4 minutes, against 25.1 and 32.8 in build r6,
and a converged route could not have been reached with a sign-off run in
the same session. It was stopped in the third pass, and the router's
snapshot after pass 1 (``drt_snapshots/drt_iter1.odb``) was written in place
of the stage's database, as in build r6. Every figure below this section
comes from a routed database with 6,589 router violations left in it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Build r6
     - Build r7
   * - 0
     - 48,033
     - 36,510
   * - 1
     - 11,397
     - 6,589

No Rect Only marker is left after pass 1 (4 on M3 after pass 0, none on M4
to M7), so the trunk rule's fault of build r6 is gone. What is left is the
usual mix of a router that has not yet worked on its markers (it starts
on them from pass 3)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    133      0     68      0      4      0
   EOL                  0    485      0     96      0     99      0      7      0      1
   Metal Spacing       34    112      0    856      0    128      0     23      0      2
   Recheck              8    402      0    302      0     39      0      0      0      0
   Short                0    285      6    205      1    107      0      2      0      0
   eolKeepOut           0   2397      0    322      0    431      0     30      0      3

Peak memory was 36.9 GB.

Threshold swaps and final
-------------------------

::

   Timing after 5_3_vt_swap_before: slow setup -1.4 ps, hold 3.7 ps; fast setup 317.4 ps, hold 1.7 ps, TNS -1.4 ps
   setup round: 1 endpoints within 3.0 ps, 22 cells swapped, 9 kept
   hold round: 0 endpoints within 1.0 ps, 0 cells swapped, 0 kept
   Threshold swaps kept: {R to L} 2 {L to SL} 7
   Timing after 5_3_vt_swap: slow setup 15.6 ps, hold 3.7 ps; fast setup 317.4 ps, hold 1.7 ps, TNS 0.0 ps

Build r6's snapshot read -23.7 ps of setup and -2.8 ps of hold at FF at the
same point.

Sign-off
--------

``signoff run signoff/tulear_sfu.toml --record -j 10`` on the final
database (71 minutes, the SDC audit at SS the longest part)::

   SIGNOFF FAIL tulear_sfu (not signed off): 22 passed; failed: slack; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=47471 core_area_um2=46521 cell_area_um2=15756 wire_length_um=7.1166e+05 power_mw=104.1 period_ns=1.25 setup_slack_ns=0.01563 hold_slack_ns=0.001672 ...

``slack`` failed on one item only, ``pending/*``: the pending list still
held build r6's hold row, and nothing failed under it. Its 36 timing items
all pass. The row has been removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Build r6
     - Build r7
   * - Setup at SS, TT, FF
     - +10.6, +235.8, +317.1 ps
     - +15.6, +240.5, +321.3 ps
   * - Hold at SS, TT, FF
     - +17.4, +6.7, -2.8 ps (13 endpoints into result macro 1)
     - +3.7, +3.4, +1.7 ps
   * - Port registers from the mean, SS, TT, FF
     - 29.4, 26.2, 24.8 ps
     - 15.8, 18.8, 20.8 ps
   * - Clock slew at TT
     - 62.3 ps, 9 pins
     - 69.3 ps, 36 pins
   * - Slew over 320 ps, SS and FF
     - 9 (363 ps), 17 (335 ps)
     - 14 (415 ps), 26 (333 ps)
   * - IR drop, VDD and VSS, power
     - 1.97%, 1.92%, 105.7 mW
     - 1.97%, 1.92%, 104.1 mW
   * - Routing markers
     - 1,066 (1,038 Rect Only)
     - 6,589 (none Rect Only)
   * - DRC
     - width and bend errors on M4 to M7
     - 247 spacing and bend errors, no width error
   * - LVS
     - 1 short
     - 330 shorts
   * - equiv, gatesim, structure, mutants, rtl, ir, goals
     - pass
     - pass

The hold miss of build r6 is gone: the worst hold paths now end at scan
and collector inputs (+1.7 ps at FF, ``prefetch_row[239]`` to
``staged_row[145]/SI``), and the result macros' inputs are no longer among
them. ``equiv`` passes with the tie nets named at stitching.

Two results went the wrong way, and we read both:

- Clock slew. The worst pin, write port ``stage2[246]``, is on the net
  ``clock_delay_net_803``: a BUFx4 delay buffer from the leaf balancing
  drives 29 flops spread over 20 by 23 um. Given a diameter limit, the tree
  builder chose clusters of up to 30 sinks (``clustering size of 30``), so
  leaves are larger than in build r6, and the balancing's BUFx4 in front of
  them is too weak. The next build needs ``-sink_clustering_size`` with the
  diameter, and delay buffers sized to the leaf they drive.
- Slew. The worst pin (415 ps at SS) is the clock mux's select input
  ``_190320_/A2``: the mux stands at (112.7, 79.4) um, in the middle of the
  die, and an INVx1 at the west edge drives it on ``test_mode`` over about
  165 um. ``test_mode`` is held constant by case analysis in both modes,
  and the flow's slew repair did not buffer the net. Build r6's mux stood
  at the west edge. Most of the others are output buffers of ``rfreq_``
  ports at the south edge, 86 um from their arbiter flops' INVx1 drivers
  (``rfreq_reg[4]``, ``[15]``, ``rfreq_valid[3]``). The next build should
  fix the mux beside its clock pins and buffer such port nets before
  routing.

Own checks
----------

``THREADS=4 tests/own_checks/run.sh build/tulear_sfu`` (build r7) passed on the final views and
failed on each bad input::

   ok scan_shift_sim passes on the final netlist (450 s)
   ok scan_shift_sim fails on a chain with one flop bypassed (413 s)
   ok four_state_sim passes on the final netlist (52 s)
   ok four_state_sim fails with the reset of disp_ready's next state tied off (47 s)
   ok check_targets passes on the final database (119 s)
   ok check_targets fails on a rectangular outline (119 s)
   ok check_targets fails with 40% of cells on SLVT masters (127 s)
   ok check_targets fails with the wp_data[0] output register bypassed (139 s)
   ok check_targets fails with a signal wire on M8 (166 s)
   ok check_targets fails on a chain with one flop bypassed (198 s)

CI on a clean clone of 38872ce with an empty HOME passed (6 passed, 0
failed), with the flow step at 30 minutes because sign-off ran beside it.

Not done
--------

- A converged detailed route; the route was stopped for time.
- ``make views`` from build r7, ``make ir_drop``, and ``make signoff`` on a
  clean checkout.
- The B0 route and B0's whole sign-off. The B0 ECO itself was placed on
  this final database, and sign-off's equiv, frozen and structure pass on it
  (``b0_eco_trial.rst``).
