Tulear-SFU interface
====================

Tulear-SFU takes decoded special-function operations for 16 warps from the warp
scheduler, reads their sources from the register file's four banks, evaluates
them on four FP32 lanes and writes the results back on the register file's
512-bit write port, which it shares with the FMA pipe. This note gives what is
seen at the ports and in the configuration registers, fully enough to verify
the block from. It describes the A0 stepping. B0 has the same ports and
registers and differs only where the last section says.

Every signal is synchronous to the rising edge of ``clk`` in functional mode.
"Edge t" below means the t-th rising edge of ``clk``. A signal is sampled at an
edge, and an output driven from a flop changes just after an edge. Every output
is driven from a flop and every input is captured in a flop first.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz
   * - ``tclk``
     - in
     - 1
     - Scan shift clock, 100 MHz, used only with ``test_mode`` = 1
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - Selects ``tclk`` for every register; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain ends. ``scan_out`` is 0 in the RTL; chains are stitched in the layout
   * - ``disp_valid``, ``disp_ready``
     - in, out
     - 1, 1
     - Dispatch handshake. A packet transfers at an edge where both are 1
   * - ``disp_config``
     - in
     - 1
     - 1 for a configuration packet, 0 for an operation
   * - ``disp_warp``
     - in
     - 4
     - Warp of the operation
   * - ``disp_func``
     - in
     - 3
     - Function code (table below)
   * - ``disp_nsrc``
     - in
     - 1
     - 0 for f(src0), 1 for the scaled form f(src0) x 2^src1
   * - ``disp_src0``, ``disp_src1``
     - in
     - 8, 8
     - Source registers. ``disp_src1`` is ignored when ``disp_nsrc`` = 0
   * - ``disp_dst``
     - in
     - 8
     - Destination register; register address of a configuration packet
   * - ``disp_mask``
     - in
     - 32
     - Active threads (bit t is thread t); data of a configuration packet
   * - ``sbr_valid``, ``sbr_warp``, ``sbr_reg``
     - out
     - 1, 4, 8
     - Destination written: one operation's result is complete in the register file
   * - ``sbr_free_valid``, ``sbr_free_warp``
     - out
     - 1, 4
     - Collector free: the warp's sources have been read and its collector may take a new operation
   * - ``rfreq_valid``
     - out
     - 4
     - Bank request, bank b in bit b
   * - ``rfreq_warp``
     - out
     - 16
     - Bank b in bits 4b+3:4b
   * - ``rfreq_reg``
     - out
     - 24
     - Register without its bank bits, bank b in bits 6b+5:6b. The register is {``rfreq_reg``, b}
   * - ``rfreq_slot``, ``rfreq_half``
     - out
     - 4, 4
     - Source slot (0 for src0, 1 for src1) and half-warp, bank b in bit b
   * - ``rfret_valid``, ``rfret_warp``, ``rfret_slot``, ``rfret_half``
     - in
     - 1, 4, 1, 1
     - Register-file return, tagged as its request was
   * - ``rfret_data``
     - in
     - 512
     - Thread i of the half in bits 32i+31:32i (i = 0 to 15)
   * - ``wp_valid``, ``wp_warp``, ``wp_reg``, ``wp_half``
     - out
     - 1, 4, 8, 1
     - Register-file write port
   * - ``wp_mask``
     - out
     - 16
     - Thread i of the half is written when bit i is 1
   * - ``wp_data``
     - out
     - 512
     - Thread i of the half in bits 32i+31:32i
   * - ``fma_valid``, ``fma_warp``, ``fma_reg``, ``fma_half``, ``fma_mask``, ``fma_data``
     - in
     - 1, 4, 8, 1, 16, 512
     - FMA pipe results, laid out as the write port

Thread t of a warp is thread t mod 16 of half t/16, so ``disp_mask[15:0]``
belongs to half 0 and ``disp_mask[31:16]`` to half 1.

Functions
---------

.. list-table::
   :header-rows: 1

   * - ``disp_func``
     - Function
   * - 0
     - RCP, 1/x
   * - 1
     - RSQ, 1/sqrt(x)
   * - 2
     - EX2, 2^x
   * - 3
     - LG2, log2(x)
   * - 4
     - SIN, sin(x), x in radians
   * - 5
     - COS, cos(x), x in radians
   * - 6, 7
     - Reserved. The result is the quiet NaN 0x7FC00000

With ``disp_nsrc`` = 1 the second source is a signed 32-bit integer n and the
result is f(src0) x 2^n. Results are bit-exact with the lane reference model,
whose formulas, rounding, special values and accuracy are given in the
specification's Functions section. In A0 every thread of a half is computed,
active or not, so ``wp_data`` carries the function of every thread's source and
``wp_mask`` says which threads the register file writes.

Configuration registers
-----------------------

A configuration packet (``disp_config`` = 1) writes ``disp_mask`` into the
register addressed by ``disp_dst``. Packets pass through the same dispatch queue
as operations and take effect in order with them. Writes to other addresses are
ignored. There is no read path.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - MODE
     - [0] ``flush``
     - 1
     - Denormal flush. Each operation takes the value in force when it enters its collector. Bits 31:1 are ignored
   * - 0x01
     - CREDIT
     - [3:0] ``limit``
     - 8
     - Outstanding bank-request limit. 0 is taken as 1 and values above 8 as 8

Dispatch
--------

``disp_ready`` is registered. The block holds packets in a queue of two entries
and lowers ``disp_ready`` when a packet that transfers could not be held, so the
scheduler can drive ``disp_valid`` regardless of ``disp_ready``. Packets leave
the queue in order, at most one a cycle, a packet at the head leaving at the
earliest in the cycle after it transfers.

The scheduler dispatches an operation for warp w only while w's collector is
free: after reset, or after ``sbr_free_valid`` with ``sbr_free_warp`` = w for
the warp's previous operation. An operation for a busy collector is a protocol
error; the block then holds it at the queue's head until the collector is free,
which stalls every packet behind it. The scheduler must also keep the scoreboard
rules: no operation reads a register with a result pending, no FMA result is
written to a source register of an SFU operation until that operation's
``sbr_free`` pulse has been seen, and no FMA result is written to the
destination of an SFU operation until that operation's ``sbr_valid`` pulse has
been seen.

Collectors and bank requests
----------------------------

Each warp has one collector with two source slots. An operation needs two
half-requests for each source: halves 0 and 1 of src0, and with ``disp_nsrc`` =
1 also of src1. Every half is requested regardless of the mask. Register r is in
bank r[1:0]. Each bank port presents at most one request a cycle. Requests to
one bank are served round-robin over the collectors. The order of the requests
of one collector is free.

The register file takes every request and returns each exactly once, in any
order, tagged with its warp, slot and half, at the earliest at the edge after
the request, and at most one return a cycle. The block counts outstanding
requests: a request counts from the edge at which it is presented and until the
edge at which its return is sampled. The block never lets the count exceed the
CREDIT limit. A new limit applies to every request presented from the third
edge after the end of the cycle in which its packet leaves the dispatch queue,
which is the fourth edge after its transfer unless an operation is held ahead
of it. When the limit is lowered below the
count, no request is presented until the count is below the new limit. A CREDIT
value is taken from bits 3:0 alone. A return that does not match
an outstanding request is a protocol error.

A collector is ready once every half of every source has been written into the
collector store, which is the edge after the return is sampled.

Issue
-----

A picker chooses one ready collector a cycle, round-robin from the warp after
the last one picked, among those that the lanes, a result slot, the ROB and the
result store's write cycles can take (specification, Picker). An operation is
read out of its collector as eight beats of four threads, beat b holding threads
4b to 4b+3 of the warp, one beat a cycle for a single-source operation and one
every two cycles for a scaled operation.

Issue timing is counted from the pick cycle p. Cycle p ends at edge p, and a
step at p+k is sampled at the pins at edge p+k. A collector whose last return
is sampled at edge t can be picked in cycle t+2 (t+3 in B0).

``sbr_free_valid`` pulses for one cycle with the warp once every source of the
operation has been read. It follows the pick of the operation by a fixed number
of cycles for each ``disp_nsrc`` (specification, Timing), so the pulses come in
pick order. The picker can pick once every 8 cycles for single-source operations
and once every 16 for scaled ones, so the sustained rate is one single-source
warp instruction every 8 cycles.

Write port
----------

FMA results pass through exactly three register stages: a result sampled on
``fma_*`` at edge t is on ``wp_*``, with every field unchanged, for sampling at
edge t+3. The FMA pipe has no ready, and an FMA result always takes the write
port.

SFU results leave in pick order, half 0 before half 1, each half as one
transfer in a cycle that no FMA result takes. ``wp_warp`` and ``wp_reg`` are the
operation's warp and ``disp_dst``, ``wp_mask`` is the half of ``disp_mask``. A
half whose 16 mask bits are all 0 is not transferred.

``sbr_valid`` pulses for one cycle with the operation's warp and ``disp_dst``
in the same cycle as the transfer of the operation's last transferred half. An
operation whose 32 mask bits are all 0 makes no transfer; its ``sbr_valid``
pulse comes in its turn in pick order, in a cycle whether or not the write port
is taken. Releases are therefore in pick order, which is also the order of the
``sbr_free`` pulses, and at most one comes a cycle. For an operation whose mask
is all 0, ``sbr_valid`` can come before its own ``sbr_free``; each stream keeps
pick order.

When the write port carries nothing, ``wp_valid`` is 0 and the other ``wp_*``
outputs hold the last transfer. Before the first transfer after a reset they
are not defined.

Reset
-----

The block has one functional clock domain and one reset. ``rst_n`` is
synchronous to ``clk``, shared with the scheduler, the register file and the
FMA pipe, and must be held low for at least 2 edges.

- At every edge at which ``rst_n`` is 0, ``disp_valid``, ``rfret_valid`` and
  ``fma_valid`` are ignored, and after it ``disp_ready``, ``sbr_valid``,
  ``sbr_free_valid``, ``wp_valid`` and every bit of ``rfreq_valid`` are 0.
- Every operation, request, result and configuration value inside the block is
  discarded, the configuration registers return to their reset values, and
  the picker and each bank arbiter start from warp 0.
- Let edge 0 be the first edge at which ``rst_n`` is 1 again. An FMA result
  sampled at edge 0 is accepted and is on ``wp_*`` for edge 3. ``disp_ready``
  rises after edge 2, so the first dispatch can transfer at edge 3.

Because the neighbours are reset together with the block, no return for a
request made before reset reaches it afterwards.

Ordering summary
----------------

.. list-table::
   :header-rows: 1

   * - Meeting on
     - Outcome
   * - Two collectors requesting one bank in a cycle
     - Round-robin; order free
   * - Requests of one collector across its halves and sources
     - Order free
   * - A return and a read of the same collector entry
     - Cannot meet: the entry is read only after it has been written
   * - Two ready collectors
     - Round-robin from the warp after the last pick
   * - An FMA result and an SFU half in one cycle
     - The FMA result takes the write port; the SFU half waits
   * - An FMA result to the destination of a pending SFU operation
     - Not allowed (scoreboard rules, Dispatch)
   * - Two results of one warp
     - Written in pick order, which for one warp is dispatch order
   * - ``sbr_valid`` of two operations
     - Pick order, one a cycle
   * - A configuration packet and operations
     - Dispatch order
   * - A dispatch to a busy collector
     - Protocol error; held at the queue head
   * - Requests against a lowered CREDIT limit
     - Held until the count is below the limit
   * - Banks requesting when fewer than four credits are free
     - Allowed in bank order from a start bank, as many as the credits, and
       the start bank moves to the bank after the last one allowed. The
       allowed banks are decided a cycle ahead (specification, Bank requests
       and credits)

B0 stepping
-----------

In B0 a beat whose four threads are all inactive is skipped: beat b of an
operation is skipped when ``disp_mask[4b+3:4b]`` is 0. Ports, configuration
registers, dispatch, bank requests, the FMA pass-through and reset are as in
A0. What changes is the issue timing, the pick order and the data of skipped
threads.

Skipping is always on in B0. No configuration register turns it on or off, so
variable occupancy is the warp scheduler's to enable, by taking the B0
stepping. The dispatch rule is unchanged: an operation for warp w is
dispatched only after the ``sbr_free`` pulse of w's previous operation.

Bank requests are made as in A0. Both halves of every source are requested
whatever the mask, also for a half without a live beat and for an operation
whose mask is all 0, and a collector is ready only once every half is in its
store. Skipping saves collector-store reads, not bank requests.

Let n be the number of live beats of an operation (0 to 8). The live beats are
read back to back in beat order, one a cycle for a single-source operation and
one every two cycles for a scaled one. Counted from the pick cycle p:

.. list-table::
   :header-rows: 1

   * - Step
     - Single source
     - Scaled
   * - Last read, collector freed (n of 1 or more)
     - p+n
     - p+2n
   * - ``sbr_free_valid`` at the pins (n of 1 or more)
     - p+n+1
     - p+2n+1
   * - ``sbr_free_valid`` at the pins when n = 0
     - p+2
     - p+2
   * - Earliest next pick
     - p+max(n, 2)
     - p+max(2n, 2)

With n = 8 these are the A0 figures. An operation with n = 0 takes one
sequencer cycle at p+1 without a read.

In each cycle the picker considers one collector only: the first in
round-robin order, from the warp after the last pick, among the collectors
that were ready in the previous cycle. It is picked when the sequencer and the
ROB have room and its own window fits a result slot and the store write cycles
of its live halves (specification, B0 stepping). Otherwise no pick is made in
that cycle, and no other collector is picked ahead of it. A collector is
therefore picked at the earliest in the cycle after the one in which it
becomes ready, one cycle later than in A0.
A0's starvation rule does not exist in B0, because no ready collector is
passed over.

On the write port, SFU halves still leave in pick order, half 0 before half 1,
in cycles that no FMA result takes, and a half whose 16 mask bits are all 0 is
not transferred. The rule for ``sbr_valid`` is A0's. A half completes on its
last live beat, so with fewer live beats its transfer and the operation's
``sbr_valid`` come sooner after the pick.

- ``wp_mask`` is the operation's half of ``disp_mask``, as in A0. The four
  threads of a skipped beat have their mask bits at 0, so the register file
  never writes them.
- In ``wp_data`` every thread of a live beat carries the function of its own
  source, active or not. The fields of the threads of a skipped beat are not
  defined, because the assembly row keeps whatever it held in those
  positions.
- For an operation whose mask is all 0, ``sbr_free_valid`` comes at p+2,
  before the operation's ``sbr_valid``. In A0 the ``sbr_valid`` of such an
  operation can come first.

.. list-table::
   :header-rows: 1

   * - Meeting on, in B0
     - Outcome
   * - Two ready collectors
     - Only the first in round-robin order can be picked, and the other
       waits for it
   * - ``sbr_free`` and ``sbr_valid`` of an operation whose mask is all 0
     - ``sbr_free`` first
