Repair on the routed wires, first trial
=======================================

``make route_repair NUM_CORES=8`` ran on the routed freeze candidate of
``detail_route_second.rst``. It read the SPEF of ``5_2_detail_route.odb``,
written by ``flow/extract.tcl`` in a session of its own, at both corners.
Before repair the stage read the same timing as sign-off::

   Timing after 5_3_route_repair_before: slow setup -75.9 ps, hold 1.6 ps; fast setup 328.0 ps, hold -2.4 ps, TNS -93.3 ps

Four cells resized (one up, three to a faster flavour) cleared setup, and
65 hold buffers cleared hold, on those wires::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -75.853 |    -2373.8 |      -93.3 |      2 | u_execute.u_lanes.g_lane\[0\].u_lane.c1_q5\[16\]$_DFF_P_/D
    final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    2.852 |    -2280.5 |        0.0 |      0 | u_collect.g_collector\[13\].u_collector.requested\[0\]$_SDFF_PN1_/D
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
    final |       0 |      65 |            0 |    +0.0% |   3.097 |   0.000 | u_execute.u_lanes.g_lane[1].u_lane.wide_high_q2[9]$_DFF_P_/SI

After legalization 503 nets had changed pins and lost their wires. The
detailed route that followed, on the other nets' wires, stopped in its
first pass, as the continuation in ``detail_route_second.rst`` did::

   Completing 30% with 506 violations.
   [ERROR DRT-1231] Pin u_execute.u_lanes.g_lane\[2\].u_lane.scale_q6\[5\]$_DFF_P_/SE does not have access point
   Error: route_repair.tcl, 68 DRT-1231

So the repair itself closes the routed timing with a few cells, and the
reroute is what is missing. The next trial destroys the wires of each net
that DRT-1231 names as well, and runs the route again, one session a try
(this block's pin access takes about 3 minutes a session). No database
was written, and the sign-off figures stay those of the unrepaired build.
