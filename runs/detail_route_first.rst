Detailed routing of the freeze candidate
========================================

``make route NUM_CORES=14`` ran on the global-routed database of the freeze
candidate (RTL 3e5ceb6, clock tree with the SRAM clock lead, 120,966 cells
taps aside, no global-route overflow). A first try stopped at its first
command, since ``detailed_route`` no longer takes ``-bottom_routing_layer``
(DRT-0509); the stage now sets the layers with ``set_routing_layers``.

Pin access took about 8 minutes. The router's iterations then went as
follows, with memory peaking at 41.6 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 58,350
     - 37 min 42 s
   * - 1
     - 29,288
     - 50 min 11 s
   * - 2
     - 31,089
     - 44 min 54 s

After the first pass the violations were mostly on M2, where the cells' pin
access runs::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   2775      0   1107      0    987      0    219
   Metal Spacing       93      0   1225      0   3170      0   1385      0    362
   Short                0      2   3918    174   1693     58   2122    111    848
   eolKeepOut           0      0  15165      0   3506      0   5111      0   1248

Global routing had left M2 at 57% of its derated tracks (with a 0.50
adjustment) and M3 at 49%, and the lanes, which hold half the cells, are
the densest region. A six-thread trial of the same stage on an earlier
variant of the tree had reached 40% of the first pass in 25 minutes, so the
first pass does not depend much on the clock tree's details.

The third pass did not lower the count. Its markers were spread over M2 to
M5 rather than confined to pin access::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1192      0    817      0    990      0    369
   Metal Spacing       43    528      0   1925      0    668      0    324
   Short                0   1654    108   1400     29   1595     66    525
   eolKeepOut           0   5130      0   2695      0   5350      0   1922

We counted the signal pins of the global-routed database in 10 um squares.
The median square holds 1,538 pins; the densest hold about 2,050 (about 50%
cell area), along the south edge at x = 70 to 110 um, where the return bus
enters and where global routing had its last overflow, and in the upper
west of the L. No square stands far above the rest, so the routing load is
high across the block rather than in one spot.

What follows
------------

We stopped the router early in its fourth pass, with 31,089 violations
open: at about 45 minutes a pass it could not have reached a clean database,
GDS and a sign-off run in the session's time, and the machine was needed for
the CI check. The final database, GDS and the sign-off run after it are
therefore the next work. A first pass that
leaves 58,000 markers, and second and third passes that stay near 30,000,
mean that more passes alone are unlikely to finish in reasonable time. The
placement carries no cell padding (``global_placement -density 0.65``, no
``set_placement_padding``), and the cells' M2 pins then meet end to end.
Before the next detailed route we will try, judged at global routing and on
a routed region: padding of one site on each side at detailed placement
(the stock flow has none on ASAP7), a lower placement density, and a larger
M2 adjustment at global routing.

That reading of the third pass was wrong. The router's first three passes
(0 to 2) each rip up and reroute every net, and only from pass 3 on does it
work on the regions around its markers, with marker costs, so a count that
stays flat over passes 1 and 2 says little about convergence. The next run
keeps the placement and lets the router go on past pass 3
(``detail_route_second.rst``).
