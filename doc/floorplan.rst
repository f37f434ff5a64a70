Floorplan
=========

Tulear-SFU is an L-shaped block of 257.796 x 184.140 um whose northeast
quarter is left to the FMA pipe's multiplier array. The eight collector
macros sit in mirrored pairs in the southwest quarter, the two result macros
face each other across a channel in the southeast quarter, and the register
file's three buses share the south edge. The scripts that build it are in
``flow/`` and run from ``make floorplan``. ``scripts/check_floorplan.tcl``
holds every placed database to the numbers below.

Size
----

The outline comes from the first synthesis of the full RTL (SEGMENTS = 64),
counted after the scan flops were swapped in, since every DFFHQN grows by a
quarter when it becomes an SDFH.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells at synthesis
     - 106,423 (97,780 without buffers, 87,523 without buffers and inverters)
   * - flops
     - 12,527, all SDFH after the swap
   * - standard-cell area at synthesis
     - 12,969 um2
   * - standard-cell area after the scan swap
     - 13,888 um2
   * - collector macros (8 x 8.36 x 28.0 um)
     - 1,873 um2
   * - result macros (2 x 33.25 x 46.8 um)
     - 3,112 um2
   * - macros with their 2 um halos
     - 6,949 um2
   * - core area needed at 50%
     - 2 x 13,888 + 6,949 = 34,725 um2

The plan expected 48,800 cells and about 6,500 um2 of cells. The lanes take
most of the difference (about 59,000 cells of datapath and 21,000 of tables
in a hierarchical synthesis, against 15,000 and 20,000 planned), so the
outline is about 1.35 times the plan's in each direction.

Outline
-------

With the width W = 1.4 H, a notch of W/2 x H/2 and a core inset of 1.08 um
(four rows) on every side, the core's L has the area
(W - 2.16)(H - 2.16) - (W/2)(H/2) = 1.05 H² - 5.18 H + 4.67 um2, which
reaches 34,725 um2 at H = 184.3 um. We round H to 4.32 + 0.54k, so that the
core's north edge and the notch's south edge both fall on row boundaries, and
W to 4.32 + 0.108k, so that the notch's west edge falls on the site grid:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die bounding box
     - 257.796 x 184.140 um
   * - notch
     - x > 128.898 um, y > 92.070 um
   * - die area (L)
     - 35,603 um2
   * - core area (L)
     - 34,653 um2
   * - area left by macros and halos
     - 27,704 um2
   * - starting utilization
     - 50.1% (13,888 um2 of cells)

The check allows the starting utilization 2 points either side of 50%. A
change of the RTL that moves it further needs the outline derived again.

Polygon die against a blocked rectangle
---------------------------------------

We built the floorplan both ways from the same netlist, with the same macro,
pin and grid scripts:

- a polygon die and core in the L shape (``initialize_floorplan`` with six
  vertices);
- a rectangular die of the same bounding box, with the notch covered by a
  hard placement blockage and by routing obstructions on M1 to M7.

The polygon die gave rows only inside the L, 5,462 tap and endcap cells,
and a grid that passed ``check_power_grid``. Every pin on the notch edges
lies on the die boundary, so the block's abstract shows the L that chip
integration needs.

The rectangle kept 341 rows running into the notch under the blockage, with
1,196 tap and endcap cells in it (6,312 in all). The obstructions cut the
rails of those rows off from the straps, and ``check_power_grid`` failed on
VDD (PSM-0069, over 1,000 unconnected M1 shapes). Its notch pins stood
inside the die, where an abstract shows them in the middle of a block that
claims the FMA array's area. We chose the polygon.

Macros
------

Each collector macro has its 210 pins on one long edge (M4). A pair is
placed as MY and R0, so that both pin edges face a shared 10 um channel; the
return register and write slicing lie between the macros and the south
edge, and the operand read at the channels' north ends. Macro k holds the
64-bit slice k of a half-row, and the pairs run west to east as the slices
do on the return bus.

The result macros have 523 pins on one 46.8 um edge. They face each other
across a 20 um channel, the low half of the row (MY) to the west over the
low half of the write port, and sit halfway between the south edge and the
notch, so that the write-port stage and the FMA capture stage each keep a
20 um strip. The east macro's halo meets the core edge, which leaves no
sliver of row behind it.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
   * - collector 0, 4
     - MY
     - (5.400, 15.120), (5.400, 51.840)
   * - collector 1, 5
     - R0
     - (23.760, 15.120), (23.760, 51.840)
   * - collector 2, 6
     - MY
     - (40.122, 15.120), (40.122, 51.840)
   * - collector 3, 7
     - R0
     - (58.482, 15.120), (58.482, 51.840)
   * - result 0
     - MY
     - (168.264, 21.600)
   * - result 1
     - R0
     - (221.508, 21.600)

Origins are on the site grid of the core, and their y values on the 0.048 um
grid, so that every macro pin lies on an M4 track.

Halos, taps and whitespace
--------------------------

Rows are cut 2 um around every macro, which is the keep-out; no cell is
placed in it. Taps (TAPCELL_ASAP7_75t_L) stand at both ends of every row
piece and every 25 um along it, inside the 30 um that the placement check
allows, so the short rows beside the macros stay tied.

Two partial blockages hold the cell density to 30% for the B0 change: one of
18 x 16 um beside the picker, where the first placement put it (near the
dispatch pins, west of the collectors' north row), and one of 30 x 16 um at
the north mouth of the result macros' channel, beside the assembly rows.

A third holds the strip from x = 66 to 114 um, below y = 24 um, to 40%
during global placement only. The return bus's pins enter there, east of the
collector macros, and the cells placed under them carried 300 to 375
signal pins in every 16 um2, against 200 to 300 further east. The first
detailed route left all of its last markers in that strip.

Pins
----

Pins are placed by ``flow/pin_place.tcl`` in a fixed order, each on a track
of its layer. Each group fills its edges with 1.5 um clear at every corner.

.. list-table::
   :header-rows: 1

   * - edge
     - groups, in order
     - pins
     - layers
     - pitch
   * - south
     - ``rfreq_`` by bank, ``rfret_``, ``wp_``, west to east
     - 1,113
     - M5 and M7 alternating
     - 0.229 um
   * - notch, west edge then south edge
     - ``fma_`` from the north end, round the inner corner, then east
     - 542 (225 and 317)
     - M4 and M6, then M5 and M7
     - 0.397 um
   * - west
     - ``disp_``, ``sbr_``, clocks, reset, test, north to south from
       4 um below the north edge
     - 122
     - M4 and M6 alternating
     - 0.540 um

Within a group the fields follow the port list and the bits rise along the
edge, so that ``rfret_data`` slices line up with the collector pairs, and
``fma_data`` bits meet ``wp_data`` bits in the same order. A bank request
group holds valid, warp, register, slot and half of bank 0, then bank 1 and
so on.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - straps
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps and the block's supply pins
     - 0.544 um
     - 10.8 um
   * - M5 over each macro
     - macro grid on the macro's M4 rails
     - 0.12 um
     - 2.7 um

The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um, because the default
arrays break the V6 spacing rule. The chip's M8 straps land on the M7 straps.
The static drop has not been analysed yet.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. No pin or supply shape
lies above M7.

Scan
----

After the power grid, every DFFHQN is rebuilt as the SDFH of the same drive
and threshold, because ``scan_replace`` fails on this platform. SE goes to
``scan_en``. Until the chains are stitched after placement, each SI is fed
from the flop's own QN, which loads the output as the chain will and needs
no tie cells. The check passes the chain item as skipped until then.
