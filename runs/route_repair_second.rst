Repair on the routed wires, second trial
========================================

The first trial (``route_repair_first.rst``) stopped with DRT-1231 in the
reroute. For the second, ``make route_repair`` was split in two: one
session repairs and legalizes, destroys the wires of every net whose pins
changed and writes ``5_3_route_repair_placed.odb`` with its global-route
guides, and a second session routes it. Should the router stop with
DRT-1231, the Makefile adds the net of each pin that the log names to the
list whose wires go, and starts a new session, up to eight times.

The repair session also lifted the case on ``scan_en`` (with a false path
from the port, which is static in func and has 3 ns of a 10 ns cycle in
shift), so that the scan enable's nets and the paths into SI pins are
repaired, and ran ``repair_design`` first. It ran on the routed database
of ``detail_route_second.rst`` (RTL 3e5ceb6), at 6 threads, beside the
rebuild of ``rebuild_own_encodings.rst``.

A first attempt read ``-707.6 ps`` of setup at SS before repair, on 12,181
SE pins: with the case lifted, the functional input delay of 650 ps on
``scan_en`` made every scan enable path miss. The false path from the port
was added for that, and the repair session then read the sign-off figures
again::

   Timing after 5_3_route_repair_before: slow setup -75.9 ps, hold 1.6 ps; fast setup 328.0 ps, hold -2.4 ps, TNS -93.3 ps

It repaired 280 slew violations (239 buffers, 24 resized cells), setup,
and hold (65 hold buffers, +3.1 ps), and left 1,317 nets without wires, in
23 minutes. The routing session then took 8 min 44 s for pin access at 6
threads, and grew to 35 GB by 30% of its first pass, which it reached with
21,196 violations and no DRT-1231::

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 21196 violations.

It was stopped there, since the rebuild's detailed route needs about 40 GB
of the machine's 47. No repaired database was written. A repair on the
routed wires of this block therefore costs about as much memory as the
detailed route itself, and its first pass raised more violations than the
repair had touched nets; whether later passes clear them was not seen.
The stage stays off the chain to ``final``, and the rebuild's repairs were
moved ahead of detailed routing instead (``rebuild_own_encodings.rst``).
