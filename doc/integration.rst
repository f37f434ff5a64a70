Tulear-SFU integration notes
============================

Tulear-SFU is hardened flat as one L-shaped block of 257.8 x 184.1 um (bounding
box), with its northeast quarter left to the FMA pipe's multiplier array. It is
placed 528 times on the chip, once in each processing block, and is delivered
in two steppings. A0 is the frozen design. B0 adds beat skipping as an ECO on
A0's routed database, which keeps the macros, clock tree, power grid and pins
and adds or moves at most 400 cells. The outline, pin order, supply pins, port
budgets and clocking below are therefore the same for both, and the level
above can take either stepping without changing its floorplan, power grid
or port constraints.

Views
-----

Every view is built by ``make`` from the repository, in ``build/tulear_sfu/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - Layout
     - ``6_final.gds`` (KLayout stream with the platform's layer map)
     - ``make gds``
   * - Routed database and DEF
     - ``6_final.odb``, ``6_final.def``
     - ``make final``
   * - Netlist
     - ``6_final.v`` (no tap, fill or decap cells)
     - ``make final``
   * - Abstract
     - ``tulear_sfu.lef``
     - ``make views``
   * - Timing models, functional mode (``clk``)
     - ``tulear_sfu_func_slow.lib``, ``tulear_sfu_func_fast.lib``
     - ``make views``
   * - Timing models, scan shift (``tclk``)
     - ``tulear_sfu_shift_slow.lib``, ``tulear_sfu_shift_fast.lib``
     - ``make views``
   * - Parasitics
     - ``tulear_sfu.spef``
     - ``make views``
   * - Constraints, one file a mode
     - ``tulear_sfu_func.sdc``, ``tulear_sfu_shift.sdc`` (resolved on the
       built tree, with the port delays as numbers)
     - ``make views``
   * - Pin order
     - ``tulear_sfu.pins.csv`` (every signal pin with edge, layer and centre)
     - ``make views``

Each timing model is written in a session that holds only its own mode and
corner, because with both corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the level above. The models are
written from a copy of their mode's constraints without its
``set_driving_cell``, so the level above adds its own drivers once. The shift
models carry the ``scan_in`` and ``scan_en`` checks and the ``scan_out``
arcs against ``tclk``, from which the level above times the hops between
the chained instances. Up to build r9's first views the models were
written with ``set_input_transition 0`` over the driving cell, which OpenSTA
does not undo: the clock port's BUFx4 stood in every arc. Against those
first models, build r9's slow model written again without the driver has
every clock-to-output arc 26.1 ps shorter, setup arcs 14 to 21 ps longer and
hold arcs 16 to 22 ps shorter (a comparison of the two files' tables, mean
of each table). The first models thus showed the outputs 26 ps late, which
hides hold misses at the receivers above, and asked for up to 22 ps more
hold at the inputs than the block needs. A0's models of build r9
were written again with the corrected script.

These are A0's views, built from build r13 (``runs/closure_r13.rst``),
whose whole sign-off run passes. The B0 views are built by the same rules in
the B0 folder (``make b0_views``) from B0's own final database, the ECO on
A0's final database: the ECO on build r13 (``runs/b0_r13.rst``), whose
whole sign-off run passes as well, with Liberty for both modes at both
corners. B0's abstract (LEF) and pin-order view are byte for byte A0's, as
a comparison of the two files of build r13 and its B0 showed; its netlist,
layout, parasitics and timing models are its own.

Pin order
---------

Pins lie on the M4 to M7 track grids, 0.288 um deep, and none lies on a
supply strap's track of its own layer. The west edge runs north to south,
the south edges west to east, and the FMA control runs north from the
notch's inner corner. Each ``fma_data`` bit stands on the notch's south edge
directly above the ``wp_data`` bit of the same index, on the same layer, so
the FMA pipe and the register file see one bit order at one x.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Layers
     - Pitch
   * - West
     - ``disp_*``, ``sbr_*``, ``clk``, ``tclk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (122 pins from
       y = 180.1 um down)
     - M4, M6 alternating
     - 0.54 um
   * - South, west part
     - ``rfreq_*`` by bank and the return's control from x = 1.5 um (59
       pins), then ``rfret_data`` in two groups of 256 bits under the two
       columns of collector macros (x = 11.6 to 42.2 um and 46.3 to 76.9 um)
     - M5, M7 alternating
     - 0.144 um, then 0.12 um
   * - South, east part
     - ``wp_valid``, ``wp_warp``, ``wp_reg``, ``wp_half``, ``wp_mask`` ending
       at x = 136.0 um, then ``wp_data`` from x = 136.2 to 251.7 um
     - M5, M7 alternating
     - 0.2 um, then 0.226 um
   * - Notch south
     - ``fma_data``, each bit at the x of its ``wp_data`` bit
     - M5, M7 as ``wp_data``
     - 0.226 um
   * - Notch west
     - ``fma_valid``, ``fma_warp``, ``fma_reg``, ``fma_half``, ``fma_mask``
       (29 pins from 1.5 um above the inner corner, northward)
     - M4, M6 alternating
     - 0.216 um

Within a bus the bits rise along the order above. The pitches are nominal:
a slot whose layer falls on a strap takes the other layer or is skipped.
The full list with coordinates is the pin-order view, written from the
routed database by ``scripts/pin_order.tcl``.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, and
each budget is the part of the 1,250 ps cycle that is used outside the
block. Both steppings are held to the same budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside
   * - ``disp_*`` (``disp_ready`` included)
     - in, out
     - 650 ps
   * - ``rfret_*``, ``fma_*``
     - in
     - 500 ps
   * - ``wp_*``
     - out
     - 560 ps
   * - ``rfreq_*``, ``sbr_*``
     - out
     - 600 ps
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``tclk``, ``scan_out``
     - in, out
     - 650 ps
   * - Every pin in shift mode, against ``tclk``
     - in, out
     - 3,000 ps

Every minimum delay is 0. The constraints drive each input from a
``BUFx4_ASAP7_75t_R`` and load each output with 4 fF. Every port is
registered next to its pins, so no path runs from an input to an output
inside the block. The time left inside after each budget is derived in the
specification's timing budget.

Clock
-----

``clk`` (800 MHz) and ``tclk`` (100 MHz scan shift) meet at the clock mux at
the west edge, selected by ``test_mode``, and one tree runs from its output.
In functional use ``test_mode`` and ``scan_en`` are held at 0 and ``tclk``
may be left idle. The tree is balanced at the leaves, so that the registers
on port paths arrive within 5% of the period (62.5 ps) of the mean arrival at
every corner, as sign-off's clocks check holds them. Port delays in the
constraints count from that mean, so the level above times the block's ports
against its own clock at the ``clk`` pin plus the block's mean insertion
delay, which the timing models carry.

A port register's offset from the mean moves the time its path has inside
the block by the same amount. The budgets leave 565 to 715 ps inside for a
register and its wire to the pin, and sign-off times setup and hold at each
port register at every corner, so the budgets call for no skew figure
tighter than sign-off's.

Build r9's sign-off (``runs/closure_r9.rst``) measured the port registers
within 25.4 ps of the mean at SS, 24.6 ps at TT and 24.3 ps at FF, and a mean
clock arrival of 423.7 ps at SS, 310.9 ps at TT and 247.7 ps at FF. Build
r8's read 16.6, 19.4 and 21.5 ps around 423.4, 310.7 and 247.6 ps. The
furthest port register is ``sbr_valid`` in both, 9 ps later at SS on build
r9; that was read from the two runs and not traced further. A later
build's insertion delay is in its own timing models.

B0 keeps A0's tree. The flops that it adds join existing clock leaves.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, with the 650 ps input
budget of the test pins. The block has one functional clock domain and one
reset, so no part of it can be reset alone. ``rst_n`` must be held low for
at least 2 edges and must reset the warp scheduler, the register file and
the FMA pipe together with the block, because a register-file return for a
request made before reset must not reach the block after it. What the ports
do during and after reset is given in the interface note, and is the same
in B0.

Power
-----

The block's supply pins are its M7 straps: 0.544 um wide, in pairs of VSS and
VDD 0.48 um apart, one pair every 10.8 um. The strap centres lie at
x = 3.080 + 10.8 k um (VSS) and x = 4.104 + 10.8 k um (VDD), 24 of each, and
run north to south over the whole block. East of the notch's west edge
(x = 128.9 um) they end at the notch's south edge (y = 92.1 um). The level
above must cross them with M8 straps, VDD and VSS alternating, and via down
at every crossing.

We have assumed M8 straps every 21.6 um (VDD at y = 5.4 + 21.6 k um, VSS at
y = 16.2 + 21.6 k um), so each rail is fed every 10.8 um along x and every
21.6 um along y. ``flow/feed_points.tcl`` finds the crossings (168 on VDD
and 144 on VSS), and both ``flow/ir_drop.tcl`` and the sign-off configuration
(``signoff/tulear_sfu.sources.toml``, written by ``make power_sources``) feed
the grid there. The static drop is computed at the typical corner (0.70 V)
with 1.5 mW for each collector macro and 2.5 mW for each result macro. The
block's own drop must stay within 3% of the supply on each rail, and the
level above has to fit its own drop in what the chip allows on top of that.

.. list-table::
   :header-rows: 1

   * - Run
     - Activity
     - Power
     - VDD drop
     - VSS drop
   * - Build r7, sign-off ``ir`` check (``runs/closure_r7.rst``)
     - ``test=workload``
     - 104.1 mW
     - 1.97%
     - 1.92%
   * - Build r6, sign-off ``ir`` check (``runs/closure_rebuild.rst``)
     - ``test=workload``
     - 105.7 mW
     - 1.97%
     - 1.92%
   * - Last whole sign-off, ``ir`` check (flow 68d0c06,
       ``runs/signoff_second_full.rst``)
     - ``test=workload``
     - 110.2 mW
     - 2.04%
     - 1.82%
   * - ``flow/ir_drop.tcl`` on the 68d0c06 database
     - 0.2 at the inputs
     - 55.4 mW
     - 1.04%
     - 1.00%

The sign-off figure is the one to plan with, because the own script's
activity gives half the workload's power. On the first clock-tree database
(``runs/backend_first_pass.rst``) halving the M8 pitch to 10.8 um lowered the
VDD drop only from 3.69% to 3.19%, so most of the drop lies in the block's
grid below M7 and denser M8 straps buy little. B0 keeps A0's grid, and its
drop has not been analysed.

Typical-only SRAM views
-----------------------

The platform gives the two SRAMs (``fakeregfile_64x64`` and
``fakeram7_64x256``) as LEF abstracts with one Liberty view at typical
conditions and no layout. The following rest on those views:

- Every setup and hold figure of a path into or out of an SRAM, at SS and at
  FF. The constraints derate the SRAM arcs by 10% either way and their
  checks by 10%, and the figures are estimates.
- The SRAM clock lead (specification, Clocking), which is set against the
  SRAMs' derated hold of about 55 ps.
- Power and static drop. The views carry no useful power, so each macro is
  given the specification's figure, and the drop figures above are
  estimates.
- The layout. The SRAMs are empty cells in the GDS.

The port arcs of the timing models start or end at port registers, so they
do not pass through an SRAM.

Scan
----

There are 16 chains of 813 or 814 flops from ``scan_in[k]`` to
``scan_out[k]``. They are stitched by location after placement and
restitched after the clock tree, leaf by leaf, so that neighbours on a chain
share a clock leaf net wherever they can (about 90 leaf crossings a chain).
Every scan flop inverts (SDFH has only QN), so a chain of odd length returns
the shifted data inverted. Lengths and inversions are written with the
tree's database in ``scan_chains.tsv``, which the shift simulation reads. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
every clock gate is open and ``tclk`` clocks every register. ``scan_en`` is
timed in the shift constraints like every other pin, so a change at the pin
up to 3 ns after a ``tclk`` edge reaches every scan flop and clock gate before
the next edge.

In B0 the flops that the change adds join A0's chains, so B0's chain lengths
and inversions are written with its own database.

B0 stepping
-----------

B0 differs from A0 at the ports only in issue timing, pick order and the data
of threads that it skips. A beat (four threads) with no active thread is
skipped. The rules are in the interface note, and this table gives the
figures from a pick at cycle p of an operation with n live beats.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Beats read per operation
     - 8
     - n, from 0 to 8
   * - ``sbr_free_valid``, single source and scaled
     - p+9, p+17
     - p+n+1, p+2n+1 (p+2 when n = 0)
   * - Earliest next pick, single source and scaled
     - p+8, p+16
     - p+max(n, 2), p+max(2n, 2)
   * - Pick order
     - Round robin among the ready collectors that fit, and a collector
       passed over four times blocks the others
     - Round robin, and only the first ready collector can be picked
   * - ``wp_data`` of the threads of a skipped beat
     - The function of each thread's source
     - Not defined, with ``wp_mask`` bits 0
   * - Bank requests, ``wp_mask``, ``sbr_valid`` rule, FMA pass-through,
       reset, configuration registers
     - As in the interface note
     - As A0

A0 sustains one single-source instruction every 8 cycles whatever the masks.
B0 picks faster when beats are inactive. On B0's RTL, ``make b0_bench``
measures 7.519 cycles per instruction in ``test=workload`` and 7.804 in
``test=fma75``, the same figures as the sign-off run on B0's final database
of build r13 (``runs/b0_r13.rst``). Both runs are made as below and differ
only in the FMA results:

- 1,140 single-source operations (none scaled), each of the six functions
  equally likely, each dispatched to a free warp chosen at random as soon as
  one is free, with CREDIT at its reset value of 8;
- every thread active with probability one half, so that a beat is skipped
  with probability 1/16;
- each bank request due for return from 1 to 24 cycles after it (uniform),
  and one due request, chosen at random, returned a cycle;
- FMA results in each cycle with probability one half (``test=workload``) or
  in three cycles of four (``test=fma75``);
- the figure is the number of cycles from the 100th to the 1,100th
  ``sbr_free`` pulse, divided by 1,000.

Skipping cannot be turned off in B0, so variable occupancy is the warp
scheduler's to enable by taking that stepping. The dispatch rule (a new
operation for a warp only after that warp's ``sbr_free`` pulse) is the same in
both.
