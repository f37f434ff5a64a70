Rebuild with the RTL's own encodings
====================================

The first full sign-off (``signoff_first_full.rst``) failed ``rtl`` on a
state register that synthesis had re-encoded, and ``slack`` and
``electrical`` on paths that the flow did not time or repair. The freeze
candidate (RTL 3e5ceb6) was rebuilt from a clean build folder with these
changes:

- synthesis with ``-nofsm``, so that ``kind_q13`` keeps its two bits;
- a partial blockage of 40% over the strip under the return bus's pins
  (x = 66 to 114 um, y below 24 um) during global placement, where the
  first route left its last markers;
- in the tree's and global routing's repairs, the case on ``scan_en``
  lifted (with a false path from the port), so that the scan enable's nets
  and every path into an SI pin are repaired;
- in global routing's repair, inputs held to 15 ps more hold than their
  functional budget, for shift mode, and ``repair_design`` with a 20 ps slew
  margin.

Stage by stage
--------------

``make global_route NUM_CORES=14 BUILD_DIR=build/r4``, then ``make route``
and ``make final views``. Timing is the flow's own report (functional SDC,
scan paths and input margin included from the tree's repair on).

.. list-table::
   :header-rows: 1

   * - stage
     - first build
     - rebuild
   * - synthesis
     - 106,244 cells
     - 106,004 cells, 13,011 flops
   * - detailed placement, WNS at SS
     - +3.0 ps
     - -1.3 ps
   * - clock tree, after repair
     - -3.0 ps setup (SS), +4.1 ps hold (FF)
     - -1.8 ps setup (SS), +3.1 ps hold (FF); 1,343 s
   * - global routing
     - 17 extra iterations; -3.2 ps setup, -4.2 ps hold (FF); 923 s
     - 21 extra iterations; 833 slew violations repaired (1,651 buffers),
       835 hold buffers; -5.9 ps setup, +1.8 ps hold (FF); 3,100 s
   * - detailed routing
     - 104 markers after pass 14
     - 529 markers after pass 12 (stopped)
   * - final
     - 120,966 cells, 15,805 um2
     - 122,518 cells, 16,112 um2

The rebuilt netlist keeps ``kind_q13[0]`` and ``kind_q13[1]`` in every lane,
where the first had ``kind_q13[1]`` to ``kind_q13[3]``.

Detailed routing
----------------

The router needed more of every pass than on the first build:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it (first build)
     - violations after it (rebuild)
     - time (rebuild)
   * - 0
     - 58,350
     - 63,475
     - 22 min 47 s
   * - 1
     - 29,288
     - 33,382
     - 32 min 56 s
   * - 2
     - 31,089
     - 36,323
     - 25 min 58 s
   * - 3
     - 7,084
     - 10,879
     - 18 min 50 s
   * - 4 to 8
     - 3,177 to 444
     - 5,180, 3,381, 2,516, 1,999, 1,558
     - 30 min 50 s
   * - 9 to 12
     - 375 to 129
     - 1,212, 821, 650, 529
     - 58 min 57 s

Passes 11 and 12 took 17 and 21 minutes for about 150 markers each, so the
run was stopped in pass 13, and the router's snapshot after pass 12 became
``5_2_detail_route.odb``. The stage now ends after pass 12.

The rebuild routes worse than the first build, which had neither the
blockage nor the pre-route repairs. The repairs added about 2,500 buffers
at global routing, and global routing needed four more iterations to clear
its overflow. One of the clock tree's leaf nets (``clock_delay_net_206``,
five lane 0 ``scale_q8`` flops within 25 um) took a global route that runs
about 30 um north and back, which put 30.7 fF on it and 229 ps of slew at
its last flop at SS in the estimate; the tree's report after global routing
reads 96.6 ps of skew at SS against 38.9 ps after the tree. Which of the
changes costs the routing has not been separated: each would need its own
global route (about 50 minutes) to judge.
