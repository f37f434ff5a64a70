Bench, coverage and mutants
===========================

``signoff run signoff/tulear_sfu.toml --only lock,design,bench,coverage,mutants``
on the integrated RTL (commit 8ac9a0f) passed every group::

   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 206 s
   figures: bench_cycles_per_instruction=8 bench_cycles_per_instruction_fma75=8

Both throughput figures are exactly 8.000 cycles per instruction, with FMA
results in about half the cycles and in three cycles of every four.

The mutant draw left four survivors under the bars (26 of 30 and 14 of 20):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Answer
   * - 5, ``tulear_sfu_credit.sv:66``, bit 0 of ``last_position``
     - In one unrolled case of the rotation loop, the credit rotation restarts
       one bank off, so under a tight limit the grant order shifts
     - A new bench check bounds how long a bank with an unrequested half may be
       passed over (6 request edges). On a copy of the RTL with the constant
       inverted in every case of the loop, seven of the twelve runs fail on
       it (``test=credits``: "bank 2 passed over on 7 request edges"), and
       the clean RTL passes all twelve. The drawn mutant, which changes one
       case only, still survives the CI run on commit 831affd: it shifts the
       rotation without starving a bank, and the interface fixes no grant
       order beyond fairness, so no test of the specification can tell it
       apart
   * - 6, ``tulear_sfu_picker.sv:124``, ``!live1[w]`` stuck at 1
     - A dead half 1 still needs a free store write cycle to be picked
     - Not answered. It changes only which picks wait for a write conflict,
       and no such conflict was found among A0's latency classes by a search
       over pick sequences, so no A0 test can show it. B0's shorter windows
       make the conflict reachable
   * - 92, ``tulear_sfu_lanes.sv:64``, slot bit of the tag inverted
     - Beats leave on the other slot's output
     - Not answered. Slots A and B are alike apart from the write priority
       between them, and the booking counts writes, not slots, so exchanging
       them everywhere changes no output
   * - 100, ``tulear_sfu_picker.sv:220``, ``!starving[w]`` stuck at 0
     - A starving collector no longer blocks other picks
     - Not answered. Starvation needs repeated slot or write conflicts, which
       the same search did not find in A0

The mutant group ran again in CI after the fairness check was added (commit
831affd) and passed with the same four survivors.

Second look at 5 and 92
-----------------------

We went back to the two survivors that A0 keeps, to see whether the
specification fixes anything that the bench could check. The same two changes
now print as survivors 4 and 93.

For each one we made a copy of the RTL with exactly that change
(``last_position`` set to 3 instead of 2 in the case of two grants, and the
slot bit inverted where the tag enters the lanes' control pipeline). We ran
the bench's twelve runs on each copy and on the clean RTL with every output
printed at every edge, and compared them. Every run passes on all three.

- Mutant 92 gives the same outputs as the clean RTL at every edge of all
  twelve runs. The specification's Picker section does fix the slot (slot A
  when both are free), but the slot is not seen at the ports. When two rows
  complete together, one is written at once and the other from the staging
  row a cycle later, and no store read can fall between them, so which of the
  two goes first never shows. A check would have to read the lanes' slot
  outputs inside the design. Sign-off keeps the bench at the ports, and its
  runs are repeated on the netlists, where that hierarchy is gone. The RTL is
  frozen, so no assertion can go in beside the lanes' own slot checks either.
- Mutant 5 is seen at the ports. The bank requests part from the clean RTL's
  at edge 205 of ``test=backtoback`` and at edge 383 of ``test=zero_masks``,
  where the limit of 8 binds, and the other ten runs are unchanged. In every
  run the longest time a bank is passed over is the same on both copies (at
  most 5 request edges, against the check's 6). The interface note bounds
  only the outstanding count (Collectors and bank requests), and its Ordering
  summary does not list banks that meet on the last credits. The
  specification's Bank requests and credits section orders the grants from "a
  bank that rotates each cycle, so that no bank starves", which the clean RTL
  meets only as fairness, since its start bank moves only when the room runs
  out.

The test missing for mutant 5 is a prediction of ``rfreq_valid`` from the
requests the bench has seen and its own outstanding count. It needs a stated
rule: when fewer credits remain than banks requesting, grants go in bank order
from a start bank, the start moves to the bank after the last one granted, and
a bank allowed but no longer requesting leaves its credit unused for a cycle.
That rule is the RTL's, not the specification's, so we did not write the test.
For mutant 92 the missing test is an assertion on the lanes' slot outputs,
which has no place that sign-off runs. Both stay as survivors. The bench, the
B0 bench patch and the documents are unchanged, and B0's bench still passes
(``b0_bench: 23 passed, 0 failed``).

``signoff run signoff/tulear_sfu.toml --only lock,design,bench,coverage,mutants
-j 2`` on commit a7a7a10 gave::

   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 504 s
           note: survivor 4 (all): rtl/tulear_sfu_credit.sv:66: bit 0 of a constant inverted in 'last_position = 2'(i);', in the logic of u_collect.u_credit.start_after (Yosys's $mux, pin B, bit 0 of 2)
           note: survivor 6 (all): rtl/tulear_sfu_picker.sv:124: '!live1[w]' stuck at 1, in the logic of u_execute.u_picker.write_ok
           note: survivor 93 (control): rtl/tulear_sfu_lanes.sv:64: u_execute.u_lanes.tag_q[5] inverted
           note: survivor 100 (control): rtl/tulear_sfu_picker.sv:220: '!starving[w]' stuck at 0, in the logic of u_execute.u_picker.passed
   figures: bench_cycles_per_instruction=8 bench_cycles_per_instruction_fma75=8

The draws stand at 28 of 30 and 18 of 20 caught. The lock group had nothing
to compare in this checkout, so it was run on its own, and it passed.
Gate-level simulation and the other groups were not run.

Grant order written down and checked
------------------------------------

We then wrote the frozen RTL's grant rule into the specification's Bank
requests and credits section, edge by edge at the pins, and added a row for
banks meeting on the last credits to the interface note's Ordering summary.
The allowed banks are decided a cycle ahead from the banks requesting then, the
room and a start bank. With a room below 4 they are taken in bank order from the
start bank, and the start bank moves to the bank after the last one allowed.

The bench now predicts ``rfreq_valid`` at every edge from that text (the
operations it has seen leave the dispatch queue, the requests it has seen, its
returns and the CREDIT limit in force) and fails on any other set of requests.
It prints how many edges had fewer than four credits free with a bank
requesting, from 8 (``test=busy_head``) to 1,862 (``test=credits``). On a copy
of the RTL with exactly mutant 4's change (``last_position`` set to 3 for the
case of two grants and bank position 2) two of the twelve runs fail, at the
edges where the ports part::

   test=backtoback  BENCH FAIL: edge 205: bank requests 0010, where the credit grant rule allows 0001 (room 1, start bank 0, banks requesting 1011 then 0011)
   test=zero_masks  BENCH FAIL: edge 383: bank requests 0011, where the credit grant rule allows 1001 (room 2, start bank 3, banks requesting 1011 then 1011)

The clean RTL passes all twelve. B0 requests banks as A0 does, so the check
goes into the B0 bench unchanged. The B0 bench patch was regenerated with the
same edits at new line numbers, and ``make b0_bench`` gave ``b0_bench: 23
passed, 0 failed``. On a B0 copy with the same change, 9 of the 23 runs fail
on the check.

``signoff run signoff/tulear_sfu.toml --only design,bench,coverage,mutants -j
2`` on commit 94b1360 gave::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 461 s
           note: survivor 6 (all): rtl/tulear_sfu_picker.sv:124: '!live1[w]' stuck at 1, in the logic of u_execute.u_picker.write_ok
           note: survivor 93 (control): rtl/tulear_sfu_lanes.sv:64: u_execute.u_lanes.tag_q[5] inverted
           note: survivor 100 (control): rtl/tulear_sfu_picker.sv:220: '!starving[w]' stuck at 0, in the logic of u_execute.u_picker.passed
   figures: bench_cycles_per_instruction=8 bench_cycles_per_instruction_fma75=8

Mutant 4 is caught by ``test=backtoback``, and the draws stand at 29 of 30 and
18 of 20. ``signoff lock`` passed on its own. Gate-level simulation and the
other groups were not run, and the B0 sign-off configuration's mutant group was
not run either.

With the grant rule checked, ``signoff run signoff/tulear_sfu.toml --only
gatesim,bench,coverage -j 3`` on build r11's netlists (commit 98cb136)
gave::

   PASS  bench        16 of 16 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  gatesim      24 of 24 items passed, 402 s

B0's whole sign-off run on its build r11 database (``runs/b0_r11.rst``)
passed its mutant group on the same bench, with survivors 16
(``tulear_sfu_staging.sv:67``, bit 59 of ``a_row`` stuck at 1 in the
staged row's select), 92 (the slot bit) and 107 (``tulear_sfu_picker.sv:144``,
``|(slot_b & window)`` stuck at 1 in ``b_free``) of its own draw. Survivors
16 and 107 have not been studied.
