Tulear-SFU specification
========================

Tulear-SFU is the special-function slice of one GPU processing block. It takes
decoded operations for 16 warps from the warp scheduler, collects each
operation's source registers from the register file's four banks, evaluates RCP,
RSQ, EX2, LG2, SIN and COS on four FP32 lanes by quadratic interpolation, and
writes the results back on the register file's write port, where the FMA pipe's
results always win. It runs at 800 MHz in ASAP7, is implemented flat with ten
SRAM macros on an L-shaped outline, and is placed 528 times on the chip.

The ports, registers and ordering rules are in the interface note. This note
gives the units, their sizes and the rules that verification needs.

Data flow
---------

::

   dispatch -> dispatch queue -> collectors (16) -> bank arbiters (4) -> rfreq_*
   rfret_* -> return register -> collector store (8 x 64x64, 1R1W)
   picker -> beat sequencer -> operand read (2 macros a beat) -> lanes (4)
   lanes -> result slots A and B -> assembly rows -> result store (2 x 64x256, 1RW)
   result store -> output queue -> write mux -> wp_*
   fma_* -> 3 register stages -> write mux
   output queue -> sbr_*

Dispatch and configuration
--------------------------

The dispatch queue holds two packets. ``disp_ready`` is a flop that is 1 while
the queue holds at most one packet, so a full queue takes no packet at the edge
at which its head leaves. At the queue head a
configuration packet updates its register and leaves; an operation loads its
warp's collector and leaves, or waits while that collector is busy. The MODE
flush bit is copied into the collector with the operation. The CREDIT limit is
one global value that takes effect as its packet leaves the queue.

Collectors
----------

Each collector holds its operation's function, ``nsrc``, flush bit, sources,
destination and mask, and four arrival bits, one for each source half. Its
states are free, collecting, ready and reading. The collector store address is
{warp, slot, half}, 16 x 2 x 2 = 64 entries. Macro k holds threads 2k and 2k+1
of a half-warp row, so a return row is written into all eight macros at one
address, a 64-bit slice each, and a beat of four threads is read from two
macros. A return is captured in the return register at the edge it is sampled,
written into the store in the next cycle, and the arrival bit is set with the
write, so the collector is ready only once the data is in the store.

Bank requests and credits
-------------------------

Bank b's arbiter chooses round-robin among the collectors with an unrequested
half in bank b. A collector offers its halves from the cycle after its
operation leaves the dispatch queue, and a half is no longer offered from the
cycle after its grant. A global counter holds the outstanding count. Requests
leave from flops, and a grant is counted in the same cycle that it is made, so
the count is never exceeded at the pins.

A bank is granted in a cycle when it is requesting and allowed. The allowed
banks are registered, so they are decided a cycle ahead, from the banks
requesting then, the room (the limit less the outstanding count after that
cycle's grants) and a start bank:

- With a room of 4 or more, every bank is allowed and the start bank stays.
- With less, the requesting banks are taken in bank order from the start bank,
  and as many are allowed as the room holds (none when it is 0 or less). The
  start bank then moves to the bank after the last one allowed, if any.

The start bank is 0 after reset. A bank passed over is nearer the front next
time, so no bank starves. Note that a bank allowed but no longer requesting
leaves its credit unused for a cycle, and that a bank that starts to request
while the room is below 4 waits a cycle even with credits free.

At the pins the rule reads as follows, for the requests presented at edge n
(``rfreq_valid`` sampled at edge n):

- A bank is requesting for edge n when a collector has a half in that bank,
  not presented at edge n-1 or earlier, of an operation that left the dispatch
  queue in a cycle ending at edge n-2 or earlier. A packet leaves in the first
  cycle after its transfer in which it is at the queue head and, for an
  operation, its collector is free. A collector is free again in the cycle
  that ends with the edge at which its ``sbr_free_valid`` pulse is sampled.
- The room for edge n is the limit, less the requests presented at edge n-1
  and earlier, plus the returns sampled at edge n-3 and earlier. A CREDIT
  value counts from the third edge after the end of the cycle in which its
  packet leaves the queue.
- With a room of 4 or more, every bank requesting for edge n presents at edge
  n.
- With less, the banks requesting for edge n-1 are taken in the order s, s+1,
  s+2, s+3 (mod 4) from the start bank s, and the first ones, as many as the
  room, are allowed. A bank presents at edge n when it is allowed and
  requesting for edge n. When any bank was allowed, s becomes the bank after
  the last one allowed.

Picker
------

Each cycle the picker chooses one ready collector round-robin, starting from the
warp after the last one picked. A collector is eligible when:

- the beat sequencer is free for the operation's first read cycle (a busy count
  is loaded with 8 or 16 at each pick);
- result slot A or B is free in every cycle in which the operation's beats leave
  the lanes (slot A is taken when both are free);
- two ROB entries are free;
- every half with live threads finds its result-store write cycle (below).

Select, reservation and pointer update close in one cycle. Eligibility is
computed first for each latency class, because only four classes exist
(latency L, L+2, L+2 for scaled, L+4), and a collector takes its class's
result. A collector that is ready but passed over because of a slot or write
conflict four times in a row blocks every other pick until it is picked, to
avoid starvation.

Each slot keeps a reservation shift register of D + Lmax + 16 bits, one bit
per cycle, where Lmax is the longest lane latency. The write reservation
register has D + Lmax + 18 bits, so that it reaches the staged write of a
scaled operation's half 1. A single-source operation picked in
cycle p sets bits p + D + b + lat for b = 0 to 7; a scaled one sets
p + D + 2b + 1 + lat, where D is the fixed distance from pick to the first
beat's lane entry and lat is the operation's lane latency.

Timing
------

Counted from the pick cycle p, with lat the lane latency of the operation
(Functions):

.. list-table::
   :header-rows: 1

   * - Step
     - Single source
     - Scaled
   * - First collector-store read
     - p+1
     - p+1
   * - Beat b enters the lanes
     - p+2+b
     - p+3+2b
   * - Last read issued, collector freed
     - p+8
     - p+16
   * - ``sbr_free_valid`` at the pins
     - p+9
     - p+17
   * - Store write of half 0 and half 1
     - p+6+lat and p+10+lat
     - p+10+lat and p+18+lat

The pick distance D of the reservation registers is therefore 2 (the
``PICK_TO_LANE`` constant), and the picker can pick again 8 cycles after a
single-source pick and 16 after a scaled one. The picker registers each latency
class's eligibility, the sequencer and ROB room flags and the starvation summary
one cycle ahead, which is exact because a pick leaves the sequencer busy for at
least 7 cycles.


Result-store write booking
--------------------------

The result store is one single-port row wide (512 bits over two macros), so at
most one half-row is written or read in a cycle. A half-row completes in its
slot's assembly row at the edge after its last beat arrives, and its write cycle
w is the cycle after that. The picker keeps a write reservation register, one
bit per future cycle. For each half with live threads, a pick books cycle w if
it is free (direct write from the assembly row), or else cycle w+1 if it is free
(the row is copied into the staging row at the end of cycle w and written from
it in w+1). A pick that would find neither is not made. At run time the staging
row writes first, then slot A, then slot B, and a row that loses goes to the
staging row; the booking guarantees that this never drops a row. Reads for the
write port use only cycles without a write.

Beat skipping in B0 shortens windows and makes half-rows complete faster than
the store takes them. Because the picker books every write, B0 changes only the
window and the beats, never the store.

ROB and output queue
--------------------

ROB entries are half-rows, allocated two per operation at pick time in pick
order: 64 entries for 32 operations. Each entry has a metadata word (warp,
destination, half, 16 mask bits, last-of-operation) and a complete bit. A half
with no live threads is complete at pick and has no data, although its beats
still pass the lanes and hold their slot cycles. The last entry of an operation
is its last live half, or half 1 when both halves are dead. Marking a dead half
1 as last would put ``sbr_valid`` one cycle after the operation's only transfer,
which the pipeline model showed with mask 0x0000FFFF.

The output queue takes ROB entries in order. A live, complete entry is read from
the store in a cycle without a write; its row arrives in the next cycle and is
sent at once if the write port is free then, or held in the prefetch row. A dead
entry needs no read. At most one entry is sent a cycle. The write mux loads the
write-port stage from the FMA stage 2 when it is valid, else from the output
queue's head (the row arriving from the store, or the prefetch row). A dead
entry leaves the queue without taking the write port. ``sbr_valid`` is set in
the same flop stage as the write-port stage, when the sent entry is its
operation's last, live or dead. Every release therefore passes through the same
path, in order, one a cycle.

The prefetch row decouples store reads from write-port slots, because with FMA
results in three cycles out of four the free slots come every fourth cycle and
some of them fall in store write cycles; the SFU must take every free slot to
keep one instruction in eight cycles.

FMA pass-through
----------------

FMA results pass three register stages: the capture stage at the notch edge, a
middle stage and the write-port stage at the south edge. The data flops of each
stage sit behind a clock gate enabled by the incoming valid; the valid flops are
not gated.

Reset
-----

``rst_n`` goes straight to the boundary valid flops: the captures of
``disp_valid``, ``rfret_valid`` and ``fma_valid``, the FMA stage valids, the
output valids and ``disp_ready``. The rest of the block resets from a two-stage
pipeline of ``rst_n``, and ``disp_ready`` rises only after that pipeline has
released.
Clocking
--------

``clk`` (800 MHz) and ``tclk`` (100 MHz scan shift) meet in the clock mux
wrapper at the west edge, selected by ``test_mode``, and one tree carries the
result to every register, clock gate and SRAM clock pin. There is no
asynchronous clock and no crossing between the two: ``tclk`` is used only with
``test_mode`` = 1, and the two modes are timed apart. Clock gates are
integrated gates with their test enable on ``scan_en``. They sit on the lane
stages, the collector metadata, the dispatch entries, the return register, the
assembly rows, the ROB metadata and each FMA stage.

The SRAMs are clocked ahead of the registers. Each SRAM's clock pins have a
buffer of their own beside the macro, fed from a tap buffer higher on the
ungated tree. The tap is chosen after the leaf balancing, whose delay buffers
move the registers but not the SRAMs. It is moved up one buffer at a time
until the SRAM clock leads the mean register arrival by at least 40 ps at FF
or at least 70 ps at SS, whichever comes first. That lead covers most of the
55 ps of derated hold at the SRAM inputs, which are written from registers
next to them. It costs the SRAM input paths the same lead in setup, up to
about 70 ps at SS, which they have to spare, and gives it to the read paths.

Timing budget
-------------

At SS the cycle of 1,250 ps loses 35 ps of setup uncertainty, about 55 ps to
the 5% derate and about 50 ps of flop clock-to-output and setup, which leaves
about 1,100 ps of logic and wire a stage. Every port is registered next to its pins, so the time left inside the
block after each port budget is:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside, after uncertainty
   * - Dispatch in, ``disp_ready`` out
     - 650 ps
     - 565 ps
   * - Register-file return, FMA results in
     - 500 ps
     - 715 ps
   * - Write port out
     - 560 ps
     - 655 ps
   * - Bank requests, scoreboard release out
     - 600 ps
     - 615 ps

The SRAM views are typical only and carry a 10% derate. Figures that rest on
them are estimates. The FMA pass-through crosses the block from the notch
edges to the south edge in three stages, at most about 230 um over its two
register-to-register cycles.

Size
----

The planned size is the measured one. A hierarchical synthesis of the RTL at
freeze (SEGMENTS = 64, ``SYNTH_HIERARCHICAL = 1``) counts the units below.
The flat synthesis that the flow builds merges logic across units and counts
106,004 cells (13,011 flops), 12,969 um2 before the scan swap. Clock tree,
repair and scan buffers bring the routed block to about 122,500 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - 4 lanes, datapath
     - 59,304
     - 7,160
   * - 4 lanes, coefficient tables
     - 21,093
     - 2,141
   * - Write port and FMA stages
     - 5,128
     - 749
   * - ROB
     - 4,978
     - 747
   * - Staging row
     - 4,035
     - 475
   * - 16 collectors
     - 4,000
     - 574
   * - Picker
     - 2,900
     - 328
   * - Other units (dispatch, bank arbiters, credits, return register,
       operand read, assembly, sequencer, window, output queue, reset)
     - 13,391
     - 1,798
   * - Total (hierarchical)
     - 114,829
     - 13,972

The tables move a lane by about 1,150 cells between 32 and 128 segments, and
32 segments misses the accuracy bars, so SEGMENTS stays 64. The lane
datapath is the candidate for area recovery.

Floorplan
---------

The block is an L of 257.8 x 184.1 um with the notch (x > 128.9 um,
y > 92.1 um) left to the FMA multiplier array. The outline was derived from
the first synthesis for a starting utilization of 50% of the area left by
macros and halos; the floorplan note gives the derivation, the macro and pin
placement, the power grid and the trial between a polygon die and a blocked
rectangle.

B0 stepping: beat skipping
--------------------------

In B0 a beat whose four threads are all inactive is skipped. The sequencer
reads only live beats, back to back, the picker reserves a window of n
consecutive beat cycles for an operation with n live beats, and each half
completes on its last live beat. Skipped threads are never written, because
their mask bits are 0. A0 already carries every beat's position and half in its
tag, places results by tag, completes halves on a tag bit and marks an all-dead
half complete at pick, so B0 changes only the sequencer, the window and the
picker's check of it. The ECO must add or move at most 400 cells. The estimate
below counts ASAP7 cells from the A0 structure (two-input gates, AOI and mux
cells, flops). It was made from the RTL, not from a synthesis, and is checked
when the ECO is built.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Cells
   * - Live bit of each of the 8 beats (OR of 4 mask bits)
     - sequencer
     - 16
   * - Next live beat after the current one, and last-live flags for the half
       and the operation (8-bit masked priority encoder)
     - sequencer
     - 45
   * - Beat register loads the next live beat; reads and ``free_valid`` end on
       the last live beat
     - sequencer
     - 20
   * - Live-beat counts of each half (two 4-bit population counts) for the
       round-robin-first ready collector, from a 16-to-1 selection of its 8
       live bits
     - picker
     - 130
   * - Window of n beats and the two write cycles from those counts, in place
       of the class windows for that one candidate, and its check against
       both slots and the write reservations
     - picker, window
     - 140
   * - Flops for the candidate's registered counts, one cycle ahead as the
       class eligibility is now
     - picker
     - 10
   * - The candidate's 8 live bits, registered with its counts, and the
       sequencer's copy loaded at the pick
     - picker, sequencer
     - 16
   * - Total
     -
     - 377

The picker keeps its one-cycle loop because the B0 candidate's selection and
live-beat counts are registered a cycle ahead, as the class eligibility is in
A0; the check itself (the window of the registered counts against both slots
and the write reservations) is computed in the pick cycle from those flops and
the reservation registers. It is the longest path of the B0 picker: the
counts' decode, the reservation check and the pick's fan-out to the sixteen
collectors. In B0 only the
round-robin-first ready collector is checked, with its own window, and only it
can be picked in that cycle. The class check cannot stand in for the others,
because a shorter window completes its halves earlier than the class's write
cycles, and the booking must name the real cycle. Because the picker books
every half-row's store write, short windows never complete half-rows faster
than the store takes them.

The sequencer reads the live bits of the picked operation from its own
register, loaded at the pick from the picker's registered copy, and never
through the collector mask multiplexer. A ready collector keeps its fields
until it is picked and its last read is over, so the copy equals the
collector's bits.

The candidate's counts are registered from the collector that was first in
round-robin order in the cycle before, so a collector that becomes ready while
the picker waits is picked one cycle later than in A0. The starvation rule is
left out of B0, because only the round-robin-first collector can be picked and
no ready collector is passed over.

With n live beats the sequencer reads for n cycles (2n for a scaled
operation), so the last read and the release of the collector come at p+n
(p+2n), and ``sbr_free_valid`` is at the pins one cycle later. An operation
with no live thread takes one sequencer cycle at p+1, which fills its ROB
entries and releases its collector without a read. The next pick can come
max(n, 2) cycles after a single-source pick and max(2n, 2) after a scaled one.

Two rules keep the booking exact when windows are short:

- A scaled operation's window also covers the gaps between its beats. A
  one-beat window would otherwise fit in a gap and put its beat into the
  slot's assembly row while a half of the scaled operation is still open.
- When half 0 is written one cycle late from the staging row and half 1 would
  be written directly in that same cycle, which happens for a single-source
  operation whose half 1 has one live beat, half 1 is booked one cycle later
  as well.

The assembly row keeps its old contents in the positions of skipped beats, so
in B0 ``wp_data`` is not defined for the threads of a skipped beat. Their
``wp_mask`` bits are 0.

.. include:: functions.rst
