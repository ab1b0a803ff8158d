Signing off 2.0
===============

Release 2.0 failed its first sign-off only on the locked testbench's lock run (run record "Closing
2.0"). The lock has since been corrected: at its second core reset with the lock set, the lock run now
waits for the stall, as the reset_core run does at its own first event, instead of waiting for 30 to 89
accepted requests while resp_ready is held low. The slice buffers at most 60 requests with responses
held, so that wait could not end for most draws, on any design once the draw reached 35. Nothing else
in the bench changed. Commit f375304 takes the lock and removes the five pending rows that the old wait
caused, and tb/pending is now empty. The RTL, constraints and flow of release 2.0 are unchanged.

Runs
----

Three sign-off runs were made, each from a clean clone with build/ linked to an empty folder.

* ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at f375304: SIGNOFF PASS, 28 checks, and every own
  check passed, in 59.0 minutes. Its mutant check left seven survivors, and commit d6ad6f4 then added
  three assertions for them (below), which changes rtl/ but no synthesized cell.
* ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at d6ad6f4, the run of record: SIGNOFF PASS, 28
  checks, with every own check passing, in 55.6 minutes. The recorded figures equal those of
  runs/signoff.csv, so the file did not change.
* ``signoff run signoff/azulite_hle.toml --release`` on the same build: SIGNOFF PASS, 29 checks, the
  record check among them (18 of 18 figures within their bars), in 52.0 minutes with another build
  beside it.

The layout of both record runs is that of the run "Closing 2.0", cell for cell: the flow rebuilt the
same synthesized netlist, and every figure of the layout below equals that run's.

::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  size, structure, design, placement, crossings, grid, lvs, macros, electrical, parasitics,
        corners, slack (39 of 39), equiv, drc, power, ir, routing, exceptions, constrained, clocks, sdc,
        rtl, goals
  N/A   frozen, antenna, rebuilt, levels, faults, record (written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage and mutants
--------------------

Coverage reached 99.76% of lines and 98.49% of branches, against 90% for each. The mutant check caught
26 of 30 mutants over all modules (86.7%, at least 26 needed) and 17 of 20 in control logic (85.0%, at
least 14). Two more in control logic were set aside by the check's own rule (91 and 93: a memory's idle
pins, unused reads or word order, or scan mode).

Every survivor was worked through. Three of them change the design only in a state that no run
reaches, and commit d6ad6f4 adds an assertion that every bench run checks for each such state. One was
proved equal to the RTL at its bank's ports with the project's equivalence checker. For three no
assertion or proof could be made, and the reason below rests on reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Answer
   * - 2
     - credit check of the packet interface: the accept-only arm never taken, so an accept at 63
       outstanding requests keeps the port open
     - Assertion ``credits_spare``: an accept without a take never meets 63 outstanding requests. The
       slice holds at most 60 (input register, 16 request FIFO words, 2 in the front end, 32 reorder
       entries, 8 response FIFO words, output register), so the 64 credits never close the port.
   * - 25
     - bit 0 of the request FIFO's word count in the packet interface stuck at 0
     - Assertion ``request_count_bound``: with the packet side open, the count never exceeds 16. The
       bit only decides whether a count of 17 reads as 16.
   * - 109
     - walker of context 9: the LOOKUP match of its translation register stuck at 1, so an INSERT or
       DELETE that matches an entry loads the entry's translation
     - Assertion ``result_write_after_miss``: a walker writes its translation only for an INSERT that
       matched no entry, and an INSERT that matches ends with EXISTS. A DELETE's later updates
       (pointer rewrite, promote) carry no result word of the walker: the update bus replaces it with the
       node's own before a promote writes. That last step rests on reading the RTL.
   * - 99
     - bucket bank B1: the core reset inverted in the compare gate's enable, so the compare-stage
       registers load in every cycle out of reset and not in reset
     - Proved. ``make mutant-proof`` synthesizes a copy of the bank with the reset inverted there and
       proves it equal to the RTL, from four cycles of reset with free registers, at the ports of
       tests/bank_response_check.sv, which passes the bank's response data only with rsp_valid, as every
       reader of a bank takes it. The same job on an enable that opens only in reset answers not equal.
       At the top level the checker gave no answer within its 1,144 s share (7,213 registers
       undecided).
   * - 5
     - front end: one bit of the seed's share of the bucket index held at 0 where the reset loads it
     - Neither. The CRC is linear, so the seed adds the same constant to every key's bucket index, and a
       bit held at a constant relabels the buckets by a fixed XOR. Every collision, chain, bank conflict
       and FULL stays the same, and a HASH_SEED write clears the table. No input can show it, and no
       equivalence check can prove it, because the memories then hold the same entries at other rows.
   * - 10, 103
     - release arbiter of the node allocator: one bit of its priority inverted (10), or its priority
       updated on the wrong condition (103)
     - Neither. The arbiter only orders contexts that return nodes at the same time, one a cycle. Another
       order can end a DELETE's context a cycle or two later and leaves a free list with the same nodes
       in another order. Nodes of one bank are interchangeable, so no response changes, only the cycle in
       which a response may leave, which the bench does not check. No equivalence check can prove it,
       because the free lists' contents differ.

Each assertion was seen to fail on a bad input in the project's simulator: a copy with a 32-word
request FIFO failed ``credits_spare`` in the backpressure run, a copy whose packet interface pushed with
no room check failed ``request_count_bound`` there, and a copy whose INSERT went on to write the bucket
after a match failed ``result_write_after_miss`` in the collide run. With the assertions, all twelve runs
passed in the four-state simulator and in the sign-off's own runs.

The equivalence checker was also started at the top level on the mutants 2 and 25, in the same mode.
Both were still searching after ten minutes when the assertions were chosen, and were stopped; they
gave no answer.

Figures
-------

=========================================  ================================  ================================
Figure                                     "Closing 2.0"                     This run
=========================================  ================================  ================================
verdict                                    FAIL on gatesim; bench,           SIGNOFF PASS, the release run
                                           coverage, mutants open            too
bench runs passing                         11 of 12                          12 of 12
gate-level runs passing                    22 of 24                          24 of 24
coverage, lines / branches                 not judged                        99.76% / 98.49%
mutants, all / control                     not judged                        26 of 30 / 17 of 20
setup, func, SS, clk_core                  +90.6 ps                          +90.6 ps
hold, FF                                   +8.9 ps                           +8.9 ps
IR drop, VDD / VSS                         2.51% / 2.66%                     2.51% / 2.66%
power at TT on the workload                136.11 mW                         136.11 mW
standard cells                             55,920                            55,920
=========================================  ================================  ================================

Not run or not checked
----------------------

* The DRC deck ran on 120 of the die's 600 windows, and ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins only.
* Memory timing rests on typical-only views, memory power on the view plus the specification's
  estimate, and the power analysis leaves out glitch power.
* The hold buffers of bank N3's compare stage, the scan chain lengths on clk_pkt and the cell count
  over 50,000 stay as listed in the README. Release 2.1 addresses the hold buffers.
