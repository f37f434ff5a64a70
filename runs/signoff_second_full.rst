Whole sign-off run of the rebuilt freeze candidate
==================================================

``signoff run signoff/tulear_sfu.toml --record -j 10`` ran on the rebuild
of ``rebuild_own_encodings.rst`` (RTL 3e5ceb6 synthesized with ``-nofsm``,
flow of commit 68d0c06, detailed routing ended after pass 12, fill, GDS
streamed from ``6_final.odb``), in both modes at every corner, in 44
minutes. The pending rows were still those of the first run. Its verdict::

   SIGNOFF FAIL tulear_sfu (not signed off): 21 passed; failed: rtl, clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` now matches every register: its one failing item was the pending
row of the first run, which the command asks to remove::

   fail pending/*: nothing fails under the pending row tulear_sfu:rtl: remove the row

The row is removed, and ``clocks`` has a row of its own (below). The other
misses stand in ``signoff/pending`` with the figures of this run, and the
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - this run
   * - rtl
     - 388 registers unmatched (``kind_q13`` one-hot)
     - every register matched
   * - slack, setup at SS
     - -75.9 ps, 2 endpoints
     - -87.7 ps, 9 endpoints (lane 3 ``arg_q4`` to ``c0_q5``)
   * - slack, hold at FF
     - -2.4 ps in func (11), -7.3 ps in shift (57, scan inputs)
     - -4.6 ps in both modes (19, QN to SI between collectors)
   * - electrical, slew at SS
     - 1,138 pins over 320 ps, worst 694 ps
     - 296 pins over, worst 900 ps
   * - clocks
     - pass; clock slew 56 ps at TT
     - port skew 23.6 to 24.5 ps against 62.5; clock slew 222 ps at TT on
       8 pins
   * - routing
     - 104 markers at x = 77 to 101 um
     - 528 markers, most at x = 110 to 140 um
   * - drc
     - 2 markers (99 of 494 windows)
     - 15 markers (99 of 494 windows)
   * - lvs
     - 20 shorts
     - 53 shorts
   * - ir
     - 2.17% VDD, 1.83% VSS
     - 2.04% VDD, 1.82% VSS
   * - power (``test=workload``, TT)
     - 109.4 mW
     - 110.2 mW

The scan paths and inputs that shift mode had found short are now met,
and the slew misses fell by three quarters. The clock slew miss comes
from the leaf net whose global route detours (``rebuild_own_encodings.rst``)::

   fail slew/func/TT: 221.96 ps (at most 60), u_execute.u_lanes.g_lane[0].u_lane.scale_q8[9]$_DFF_P_/CLK; 8 of 13011 pins over

The routing markers moved east of the south strip's blockage, to
x = 110 to 140 um, y = 10 to 30 um (292) and y = 50 to 60 um (149), with
64 more at x = 60 to 70 um, y = 160 to 180 um; the DRC markers and the LVS
shorts lie among them. So the blockage moved the congestion rather than
removing it.

Own checks on the final views
-----------------------------

``tests/own_checks/run.sh build/tulear_sfu`` (3 threads): scan shift
through all 16 chains and the four-state simulation pass, and every bad
input fails as it must, the new one with a signal wire on M8 among them.
The target check misses one item::

   FAIL port registers at slow       within 34.3 ps of the mean insertion of 293.2 ps, limit 30 ps
   PASS port registers at fast       within 24.1 ps of the mean insertion of 167.4 ps, limit 30 ps
   PASS SLVT share                   12.9% (15757 of 122518 cells), limit 32%
   PASS FMA pass-through             542 fma_ inputs traced, 0 without exactly 3 flops to their wp_ output

The scan bypass fault first stopped with a ValueError in the project's own
netlist reader, which looked for an escaped instance name followed by one
space where the netlist has two; after the fix the scan part was run again
on its own and passed both cases.

The own static drop script (``flow/ir_drop.tcl``, 4 threads, 5 min 26 s)
read 7.26 mV (1.04%) on VDD and 6.98 mV (1.00%) on VSS at 55.4 mW. It
takes the tool's default activity, which gives half the power of the
workload that sign-off's ``ir`` check uses (110.2 mW, 2.04% and 1.82%), so
sign-off's figures are the ones quoted.
