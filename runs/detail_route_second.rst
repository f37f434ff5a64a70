Detailed routing of the freeze candidate, second run
====================================================

The freeze candidate was rebuilt from a clean build folder (RTL 3e5ceb6,
``make global_route NUM_CORES=14``). Every stage gave the figures of the
first build: 106,244 cells at synthesis, +3.0 ps after detailed placement,
-3.0 ps of setup and +4.1 ps of hold after the tree, and -3.2 ps of setup
at SS and -4.2 ps of hold at FF after global routing, which again needed 17
extra iterations to clear its overflow. Clock tree 991 s, global routing
923 s.

Skipping the second and third full passes
------------------------------------------

The router rips up every net in passes 0 to 2. We tried to save passes 1
and 2 by routing pass 0 alone (``-droute_end_iter 0``, 58,350 violations
after 17 min 41 s, the same count as the first run) and continuing from its
database in a new session, where the router treats the wires as initial
routing and takes its first passes as incremental ones. On a small test
block this finished clean. On the freeze candidate it stopped three minutes
into the continuation, with pin access run again and with the first pass's
stored access points alike::

   [ERROR DRT-1231] Pin u_execute.u_rob.g_op\[27\].threads\[12\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_execute.u_write_port.stage1\[368\]$_DFF_P_/D does not have access point

The router raises this while it sets up a routing window, for a pin that
a routed wire of its net touches inside the window when none of the pin's
access points lies inside it. Wires read back from a database are merged
into longer segments than the router left, so a wire that ran past a pin
at the window's edge now counts as touching it. A second ``detailed_route``
in the session that routed pass 0 did not raise it, but stalled at 9
violations on the small block where the new session finished. The stage
therefore stays one session from global routing to the end, and writes a
database after every pass (the router's snapshot option) so that a run
stopped for time leaves its last pass. The same error is expected from a
detailed route after a repair on the routed database
(``flow/route_repair.tcl``), which has not been run.

One session from global routing
-------------------------------

``make route NUM_CORES=14`` then ran the router's whole schedule in one
session. The marker-driven passes from pass 3 on brought the count down
quickly, until a few windows held up each pass (pass 14 used 19 minutes of
processor time in 13.5 minutes).

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 58,350
     - 17 min 34 s
   * - 1
     - 29,288
     - 26 min 50 s
   * - 2
     - 31,089
     - 21 min 46 s
   * - 3
     - 7,084
     - 14 min 8 s
   * - 4
     - 3,177
     - 6 min 3 s
   * - 5 to 8
     - 1,883, 1,183, 792, 444
     - 12 min 24 s
   * - 9 to 11
     - 375, 190, 158
     - 13 min 2 s
   * - 12
     - 129
     - 7 min 49 s
   * - 13
     - 105
     - 7 min 57 s
   * - 14
     - 104
     - 13 min 34 s

The 104 markers after pass 14::

   Viol/Layer          M2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      3      0      1      0      0      0
   EOL                  6      0      0      1      0      1      0      0
   Metal Spacing        4     22      0      2      0      1      0      4
   Short               11      4      0      3      1      2      1      1
   eolKeepOut          21      0      0      6      0      9      0      0

With about two hours of the session left for the final database, GDS and
the whole sign-off run, the router was stopped in pass 15, and the
database it wrote after pass 14 (its snapshot) became
``5_2_detail_route.odb``. The stage now ends after pass 14
(``-droute_end_iter 14``) and writes its database whatever markers remain,
so that a rebuild at 14 threads gives the same wires; that rebuild has not
been run. The 104 markers are left to sign-off's routing check and listed
as open. Wire length 1,011,917 um (M2 155,006, M3 288,737, M4 230,252,
M5 172,707 um).
