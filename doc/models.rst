Tulear-SFU protocol models
==========================

We check the collector protocol and the issue and writeback pipeline of
Tulear-SFU with two Murphi models, run by Rumur. Both are small enough to
search exhaustively and are built and run by ``make model`` outside CI. The
verifiers are generated into ``build/murphi`` and compiled with
``cc -O2 -mcx16``. A model that finds an error, or runs past 300 s, fails the
target.

Message protocol
----------------

``model/murphi/protocol.m`` follows one operation's messages from the
scheduler to the release pulses at two warps, two banks, two registers a warp
and a ROB of four half-row entries. Each unit receives messages as its own
state machine, and a message that the receiving state does not expect is an
assertion. The events of one cycle are taken in a fixed order and each at most
once, and a clock edge rule ends the cycle, so at most one request a bank, one
return, one pick, one operand read and one released entry come in a cycle. The
edge also sends the ROB head when it is complete and no FMA result holds the
write port.

The model checks:

- ownership: an operation is loaded only into a free collector, and a ROB entry
  is allocated only when it is empty;
- data: a return comes only for an outstanding request, each source half is
  written into the collector store exactly once before it is read, and the
  value read is the one from before any later register write (the FMA pipe
  keeps the scoreboard rules of the interface note's Dispatch section);
- credits: a request is presented only while the count is below the CREDIT
  limit, including a limit lowered below the count, and the count always
  equals the requests that the register file holds;
- order: ``sbr_free`` and ``sbr_valid`` each come in pick order;
- deadlock: once the scheduler and the FMA pipe stop, the block returns to
  idle.

It leaves out the following, to stay within the time limit:

- the queue carries operations only, and a CREDIT write takes effect at an
  arbitrary cycle instead of in dispatch order;
- bank arbitration and picking are free choices, which covers round-robin but
  does not check its fairness;
- only warp 0 sends scaled operations and operations with dead halves, and
  every destination is register 1, which is not used again while its result
  is pending;
- the slots, write cycles and output queue are abstracted to a half-row that
  completes at any time after its operands are read, at most one a cycle (the
  pipeline model covers them).

Picker and writeback pipeline
-----------------------------

``model/murphi/pipeline.m`` runs the picker, beat sequencer, slot reservation,
result-store write booking with the staging row, ROB and output queue with its
prefetch row cycle by cycle, with the same tables as the specification. Each
cycle the environment decides whether FMA stage 2 holds a result and whether
one free collector turns ready, with any latency class and any pair of half
masks.

The model checks that no half-row is dropped or overwritten in the assembly
rows, the staging row or the result store, that the store never sees two
writes or a write and a read in one cycle, that every write falls in its booked
cycle, that no two beats enter the lanes or reach one slot in one cycle, that
rows leave in ROB order, and that ``sbr_valid`` and ``sbr_free`` come one a
cycle in pick order. ``sbr_valid`` must come in the cycle of the operation's
last transfer, or for an operation with no live thread in its turn. Once the
inputs stop, every operation must leave.

In both models, deadlock is checked by letting the environment stop for good
in any state. The block then runs alone, and a state that it cannot leave
before it is idle is reported by the verifier. Every event of that run moves an
operation forward, so the run cannot loop through other states instead.
Rumur's own liveness search was tried first and took far longer than the
limit.

The sizes are shrunk as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Warps
     - 16
     - 2
   * - Beats per operation
     - 8
     - 4
   * - Lane latencies (L, L+2, scaled L+2, L+4)
     - from the lanes
     - 1, 3, 3, 5
   * - Pick to first lane entry (D)
     - from the RTL
     - 2
   * - ROB entries
     - 64
     - 4
   * - Starvation limit
     - 4
     - 4

Results
-------

Both models were run on two threads with Rumur 2025.02.02. The first pipeline
run followed the specification as first written and failed. The specification
now takes the fix below, and ``make model`` runs the pipeline model with it.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - protocol
     - 2,357,860
     - 143 s
     - no error
   * - pipeline, first specification
     - 140,509 at the error
     - 5 s
     - fails: late ``sbr_valid``
   * - pipeline, last live half marked
     - 2,063,852
     - 104 s
     - no error

Counterexample: late ``sbr_valid``
----------------------------------

The specification marks the half-1 ROB entry as the last of its operation.
With ``disp_mask`` = 0x0000FFFF half 1 is dead. In the trace, half 0 is
written into the store in cycle w, read in w+1 and sent in w+2, so it is on
``wp_*`` with no ``sbr_valid``. The dead half-1 entry leaves in w+3, and
``sbr_valid`` comes one cycle after the transfer. The interface requires it
in the same cycle as the last transferred half.

The fix is to mark, at pick, the last live half as the operation's last entry
(half 1 when it is live, else half 0), and half 1 only when both halves are
dead. The constant ``LAST_ON_LIVE_HALF`` in the model selects this rule, and
with it the model finds no error. The specification now states the rule, and
the ROB's last-entry flag in the RTL already followed it. The bench should cover it with single-source
and scaled operations under mask 0x0000FFFF (and 0xFFFF0000 as the control),
with FMA results on the write port in the cycles around the transfer.

Decisions
---------

The specification leaves these open, and the models take them as follows:

- D is 2 in the model. The slot reservation register of the specification
  (longest latency plus 16 bits) reaches the last beat of a scaled operation at
  D + L + 17 only for D of at most 2, and the write reservation register must
  reach D + L + 19 to hold a staged write. The specification now states both
  lengths from D and the longest latency.
- A completed half-row with no live thread is not written. The beat tag or the
  assembly row must carry the half's live bit. Looking the bit up in the ROB is
  not safe, because the entry of a dead half may already have left and been
  allocated again (in the model's four-entry ROB this happens while the beats
  are still in the lanes).
- A dead half still reserves its result slot, because in A0 its beats pass the
  lanes into the assembly row.
- The output queue reads only the ROB head, only in a cycle without a booked
  write, and only when no other row is out of the store at the end of the
  cycle, that is, when none is out or the row out is sent in that cycle.
- A dead entry leaves only when no row is out of the store, one entry a cycle.
- A collector counts a pass-over only in a cycle in which another collector
  is picked and it was held only by a slot or write conflict.
- ``sbr_free`` is loaded at the end of the last operand read, and the
  collector is free at the same edge.

Observation for the interface
-----------------------------

An operation with all 32 mask bits 0 is complete at pick, so its ``sbr_valid``
can come several cycles before its own ``sbr_free``. Both streams stay in
pick order, and the scoreboard rules still hold, because the FMA pipe waits for
``sbr_free`` before writing the operation's sources. The interface now says
that the two pulses of one operation may come in either order. The bench should
send an all-zero operation whose destination is one of its sources, followed by
an FMA write to that register.
