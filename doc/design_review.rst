=========================
Azulite-HLE Design Review
=========================

Before the RTL was written, concrete cases were worked through the
architecture of the slice to find where it fails its requirements. Each
finding below was shown with a failing case, and the Azulite-HLE Design
Specification holds the fixed architecture. A second reading of the
specification found R12 to R14.

Each test named in the table is a run of the testbench, selected with
``+test=NAME``, and every one of these runs passes. In the run "First whole
sign-off" the sign-off passed the bench on the RTL, and on the synthesized and
the routed netlists from three random starts and from all ones, together with
coverage, the mutant check and the four-state reset check of the project. A
flow run is named by the title of its run record, and the last column gives
the state of each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A reset of one domain rewinds only its own FIFO pointers. After a core
       reset the core replays requests that had already been answered, and
       every later response carries a shifted tag.
     - serious
     - Both FIFOs and their pointer synchronizers are held in reset while
       either reset is asserted, and leave it only when both resets are
       released and the core is idle.
     - reset_core, reset_pkt (every tag and the response count)
     - passes
   * - R2
     - The registered req_ready stays high for a cycle after a packet reset,
       and for two to three cycles after a core reset, so the parser
       completes transfers that the slice drops.
     - serious
     - No port accepts a transfer while the logic behind it is in reset. The
       handshake timing is settled by R12.
     - reset_phase, and the first-cycle access in reset_core and reset_pkt
     - passes
   * - R3
     - An INSERT queued behind a HASH_SEED write is hashed with the old seed,
       is stored in the wrong bucket after the clear, and a later INSERT of
       the same key stores a duplicate.
     - serious
     - A CFG_WRITE stops the front end at decode until it has completed.
     - cfg (HASH_SEED followed at once by INSERT, LOOKUP, INSERT and DELETE
       of one key)
     - passes
   * - R4
     - A clock-gated context keeps its walk state through a core reset, so
       later requests on its bucket wait for it forever, and a reorder entry
       that powers up done is released.
     - serious
     - Every clock gate enable includes the reset of its domain.
     - reset_core (CFG_WRITE and a same-bucket INSERT after the reset), the
       gate-level runs from random and all-ones starts, and the four-state
       reset check
     - passes
   * - R5
     - With one node left, a later INSERT on a short chain takes the node
       before an earlier INSERT on a long chain, so the earlier one gets
       FULL against request order.
     - serious
     - While fewer than WALKERS nodes are free, INSERT and DELETE wait for
       every earlier INSERT and DELETE.
     - fill_full (every status against the reference model, and directed
       pairs with one node left: an INSERT walking a chain of 2 to 5 nodes
       followed at once by an INSERT into a full bucket, and a DELETE
       followed at once by an INSERT with no node free)
     - passes
   * - R6
     - A key can only use its own bucket or a node, so uniformly hashed keys
       reach FULL near 1,886 sessions, not 2,048.
     - serious
     - None, because the memory sizes are fixed by the requirements. The
       interface states the capacity and the expected first FULL, and FULL
       is an ordinary outcome.
     - fill_full (``sessions_at_first_full`` equal to the model's, 1,866)
     - passes
   * - R7
     - A wide request crossbar to all eight banks would push synthesis near
       53,700 cells, the sizing rule would pick 12 walkers, and the slice
       would fall just short of one lookup per cycle.
     - serious
     - Dispatch issues bucket reads itself. Only walks and updates take a
       context, the node crossbar carries about 120 bits and write data uses
       one update bus.
     - the runs "First synthesis and placement" (cells per unit at
       WALKERS = 16) and "Balanced CRC and 12 walkers" (46,193 cells after
       synthesis and 51,797 after placement at WALKERS = 12), and workload
       (``lookup_mlps`` 850.3 at WALKERS = 12)
     - passes
   * - R8
     - At FF a bank register next to its macro changes the macro inputs
       before the 65 ps hold time ends, so about 1,700 pins each need a
       delay cell.
     - minor
     - The macro clock pins are driven one tree level, about 60 ps, ahead of
       the bank registers.
     - hold at FF and the hold buffer count in the run "First whole
       sign-off": hold +7.0 ps at FF, 619 hold buffers on memory pins of
       8,471 in all
     - passes
   * - R9
     - While a HASH_SEED write holds dispatch, the credits still admit
       requests for which no buffer space is left, so one is lost and every
       later tag is shifted.
     - serious
     - req_ready is also low when the request FIFO has no room beyond the
       input register.
     - cfg (TABLE_CLEAR in traffic at the full source rate, every request
       answered with its own tag)
     - passes
   * - R10
     - An INSERT whose existence walk ended at the chain tail no longer holds
       the chain head, which the new node needs as its next pointer.
     - minor
     - Every context keeps the chain head from the bucket response.
     - chains (inserts into chains of 0 to 4 nodes, then a lookup of every
       key)
     - passes
   * - R11
     - A PROBE delayed by bank contention can read the age that a later
       LOOKUP of the same entry has just written back.
     - minor
     - A LOOKUP waits for an earlier PROBE on its bucket.
     - collide (PROBE then LOOKUP of one key with a short AGE_TICK)
     - passes
   * - R12
     - The core reset gated the port handshakes asynchronously, so the
       parser, 450 ps away, could count a transfer that the slice never took,
       or resend one that it took.
     - serious
     - Both handshakes come from clk_pkt flops. The packet side closes
       req_ready after it sees the core reset through a synchronizer, keeps
       an offered response until it is taken, and resets its FIFO pointers
       only after req_ready has closed.
     - reset_phase (core reset at several phases before a clk_pkt edge),
       reset_core
     - passes
   * - R13
     - A packet reset alone could clear the FIFO words while the core
       captured one, and the core would store a session that nobody
       requested.
     - serious
     - The core's copy of the packet reset is synchronized before it stops
       the intake, the FIFO words are not reset, and the pointers are reset
       only after the core reports that it has stopped taking requests.
     - reset_pkt (keys in flight are probed for a torn key)
     - passes
   * - R14
     - Under churn the table reached its first FULL at about 1,657 sessions
       instead of the 1,835 that the fixed design holds, because DELETE of a
       bucket entry left its chain behind an empty bucket.
     - serious
     - DELETE of a bucket entry that has a chain copies the head node into
       the bucket and frees the node.
     - churn (every status against the reference model,
       ``sessions_at_first_full_churn`` 1,835), chains (delete of the bucket
       entry)
     - passes

Release 1.2 change review
=========================

Release 1.2 adds the update lock as a metal-only change on the release 1.1
layout (Azulite-HLE Interface, section Update lock). Its change
plan was read against the requirements, the interface document and the RTL
of release 1.1 by reviewers who had no part in the change. A first reading
found R12 to R15 below, and a second one R16 to R20. These IDs belong to the
change review, apart from R12 to R14 of the table above.

The runs named here are those of the run record "Update lock ECO". The bench
runs are those of the patched testbench, on the patched RTL, on its
resynthesized netlist and on the ECO's routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R12
     - The lock flop is clocked from the nearest leaf, which in the west
       strip often sits behind a reorder entry or dispatch slot clock gate.
       That gate is closed when the write to address 3 issues, so the lock
       is never set.
     - serious
     - The flop takes a leaf that reaches clk_core through buffers alone,
       with no clock gate and no memory on it, the same leaf as the two
       chain neighbours that it joins.
     - lock, on the routed netlist in the sign-off's gate simulation, and
       the equivalence of the routed netlist with the resynthesized patched
       RTL
     - passes
   * - R13
     - The nearest chain may be a clk_pkt chain, and a flop on another leaf
       makes two links between leaves, each needing a lock-up latch that a
       metal-only change cannot add. The spare and chain checks then fail by
       design.
     - serious
     - The flop joins a clk_core chain between two flops of its own leaf.
       The spare and chain checks take the ECO's used spares as their
       expected values on its build. The integration guide is corrected.
     - scan shift simulation of every chain of the ECO layout, hold in shift
       mode at FF in the ECO's sign-off, the spare and chain checks on two
       bad copies of the ECO layout
     - passes
   * - R14
     - A lock write still in the request FIFO at a packet reset is dropped,
       and the testbench, which settles in-flight INSERTs from the table,
       cannot see a LOCKED INSERT that counter 2 still counts.
     - serious
     - The specification states that after a packet reset the lock is as
       the completed requests left it. The testbench settles in-flight
       LOCKED requests from counter 2, and takes the lock from the first
       INSERT or DELETE after the ports reopen.
     - lock (five packet resets, one with a lock write dropped and three
       with one carried out), reset_pkt
     - passes
   * - R15
     - The flow's routed database comes before the hold repair, whose cells
       are in the taped-out layout. An ECO on it misses them, and a frozen
       table on the wrong database fails the goal of no added cell.
     - serious
     - The ECO reads the final database of release 1.1 and writes its own
       build folder. Its frozen table starts from the DEF written from that
       database, because the sign-off's layout tool cannot read the database
       itself.
     - frozen check of the ECO's sign-off (cells added, removed, resized and
       moved all 0), comparison of the two GDS files layer by layer
     - passes
   * - R16
     - The plan changes neither model nor testbench, so the lock is never
       tested, and release 1.1's testbench fails on a CFG_WRITE to
       address 3.
     - serious
     - The model and testbench are patched beside the RTL, with a run of
       their own for the lock. The scan shift simulation and the four-state
       reset check run on the ECO's layout.
     - lock, misc, and the patched testbench on release 1.1's RTL, which
       fails the lock run with five misses as it should
     - passes
   * - R17
     - Moving the select pins of the 48 first-stage data muxes is right only
       for some mappings of release 1.1. Where the counter term has no
       opcode bit 2 in it, a LOCKED INSERT could return a counter or all
       ones.
     - minor
     - The connected netlist is proved equal to the resynthesized patched
       RTL before the router runs, and the build stops if it is not.
     - equivalence of the connected netlist, then the sign-off's equiv and
       rtl checks on the routed one
     - passes
   * - R18
     - A LOCKED INSERT or DELETE still waits at dispatch behind earlier
       requests on its bucket, so counter 9 counts its stall cycles, which
       the plan's counter rule did not say.
     - minor
     - The specification says that counter 9 counts those cycles like any
       other.
     - lock (counters 0 to 8 against the model, counter 9 left out as for
       every run)
     - specified
   * - R19
     - The specification section left release 1.1 sentences standing that
       are false for release 1.2, among them the BAD_OP row and the FULL
       rule, and stated the ordering rule only for a lock that was clear.
     - minor
     - The section names each statement that changes and gives the ordering
       rule with the lock clear and after a core reset.
     - not testable, a text change
     - fixed
   * - R20
     - The lock flop keeps its spare name, as the frozen check requires, so a
       check that pairs registers by name finds no partner for update_lock.
     - minor
     - None needed: both equivalence checks pair registers by behaviour and
       matched the flop.
     - the sign-off's equiv and rtl checks, and the proof of the connected
       netlist
     - passes

Release 2.0 change review
=========================

Release 2.0 runs clk_core at 1.0 GHz, the rate of clk_pkt, with the function
of release 1.2, in the same outline and pin plan. Its change plan was read
against the requirements alone by reviewers who had no part in the change.
A first reading found R21 to R23 and raised R24, which rested on a misreading
of the plan's figures. A second reading found R25 to R27.

The runs named here are the trial "Trial at 1.0 GHz" and the closing run
"Closing 2.0". The throughput check is ``make throughput``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R21
     - With both clocks at 1.0 GHz and coincident edges, each pointer
       synchronizer waits a whole cycle in both directions. With a
       synchronizer that resolves a cycle late as well, the request FIFO's
       loop from a write to the freed word takes 7 cycles, and req_ready's
       room for a word beyond the input register then needs 9 words of the
       8. The bench sees one fixed phase only.
     - serious
     - The Design Specification derives each loop cycle by cycle (section
       FIFO loops at a 1:1 clock ratio). The request FIFO has 16 words; the
       response FIFO's loop of 7 cycles fits its 8 words.
     - workload at 1.0 ns; the throughput check at 0.99 and 1.01 ns, and at
       1.00 ns with coincident edges and one more synchronizer stage
     - passes
   * - R22
     - The pointers change every 1.0 ns, and a crossing bound of 1.0 ns that
       counts clock latency lets bit 0 of one change land after bit 1 of the
       next, so a full FIFO reads a wrong pointer and overwrites a word.
     - serious
     - Each Gray pointer bit's crossing path is bounded to 500 ps from the
       launching clock pin (``-ignore_clock_latency``). The other crossings
       keep their 1.0 ns bound.
     - the sign-off's crossings, exceptions and slack checks, with the
       pointer paths' worst slack in "Closing 2.0"
     - passes
   * - R23
     - The plan gated resp_valid with the packet-side copies of both resets,
       so a core reset could withdraw an offered response without a
       transfer.
     - serious
     - None in the design: the Azulite-HLE Interface already keeps an
       offered response through a core reset, and resp_valid is gated by
       the packet reset alone. The plan was corrected.
     - reset_core (its second core reset arrives with resp_ready held low)
     - passes
   * - R24
     - Raised: release 1.1's worst path would miss 1.0 GHz by 91 ps. The
       figure counted the uncertainty twice, and the path misses by 56.5 ps.
     - none
     - The Design Specification states both paths on one basis (section
       Register-to-register paths), and the trial lists every path within
       57 ps of the worst.
     - "Trial at 1.0 GHz"
     - not a fault
   * - R25
     - In zero-delay simulation at 0.99 and 1.01 ns the clock edges never
       coincide and every crossing resolves early, so a request FIFO one
       word too short passes the throughput check at full rate while
       silicon loses about 6% at the worst phases.
     - serious
     - The throughput check also runs the workload at 1.00 ns on a copy of
       the RTL whose synchronizers take one more stage each. At the bench's
       fixed phase of 300 ps that makes every FIFO loop as long as at the
       worst phase with one late cycle, and the run must reach 995.0 M/s.
     - the throughput check, and its bad input with the request FIFO at
       8 words, which must fail
     - passes
   * - R26
     - AGE_TICK counts core cycles, so a setting written for the 850 MHz
       grade gives epochs 15% shorter at 1.0 GHz, and the longest epoch
       falls from 5.05 s to 4.29 s.
     - minor
     - None in the design, since the interface counts in core cycles. The
       Azulite-HLE Integration Guide gives the setting of a 1 s epoch for
       each grade.
     - not testable, a text change
     - fixed
   * - R27
     - Release 1.2's pointers launched by clk_pkt already change every
       1.0 ns under the 1.0 ns bound, so the hazard of R22 would apply to
       the 850 MHz grade too.
     - minor
     - None: release 1.2 stays as released. Its layout, rebuilt from its
       commit and timed with the 500 ps bound added, keeps every pointer
       bit at least 366.3 ps inside it.
     - the pointer report on release 1.2's ECO layout rebuilt from its
       commit (run record "Closing 2.0")
     - passes

Release 2.2 change review
=========================

Release 2.2 moves scan chains 0 and 1 to clk_pkt and hands off one
constraint file for each mode and corner, with every port budget written as
a number. Its change plan was read against the requirements by a reviewer
who had no part in the change, and worked through at its limits and against
its budgets. The chain arithmetic (twelve clk_core chains of 919 and 920
flops and four clk_pkt chains of 767 and 768, the best split of the two
domains), the pin positions, the lock-up latches, none of which sees two
clocks, and the scan port budgets held. Four faults were found, and all
four stand.

The sign-off build of release 2.2 is recorded in the run record "Balanced
scan chains", and every test and run named below was made in it or in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R28
     - A port budget counts from the mean clock arrival at the port
       registers, about 273.6 ps at SS and about 146 ps at FF on clk_core.
       With one hand-off file per mode and the SS arrival written in, the
       minimum input delay of 0 reads 273.6 ps, so at FF every input's hold
       is judged with data about 127 ps later than its budget allows, and
       every output shows a false hold miss of 80 to 120 ps. A comparison of
       the block with its model can't see it, because both read the same
       wrong file.
     - serious
     - One hand-off file for each mode and corner, with that corner's mean
       arrival, read from the signed-off database, folded into every budget
       and named in a comment.
     - ``make check-views``, which times the block at each corner with the
       project's constraints and with that corner's hand-off file (port
       slacks within 1 ps at SS, TT and FF), and its fail case with another
       corner's file, in the run record "Balanced scan chains"
     - passes: every hand-off file within 0.001 ps of the project's
       constraints over 3,120 timed figures; the SS file on the FF block failed
       by up to 95.2 ps
   * - R29
     - The timing model has boundary pins only, so a ``-reference_pin`` on
       an internal clock pin matches nothing when the model is loaded, and
       the budgets are dropped on that side. One reference pin also can't
       stand for the mean arrival at the registers of scan_en and
       test_mode, which reach every scan flop, and the choice of register
       moves it by up to 38 ps at SS.
     - serious
     - The numeric files of R28 serve both the netlist and the model, and
       name no internal pin.
     - ``make check-views`` on the model side, which fails on a constraint
       that matches nothing, in the run record "Balanced scan chains"
     - passes: no name unmatched on the model side at any corner; the
       internal file read with the model failed on 7 names
   * - R30
     - A request FIFO word holds 155 bits, because the tag stays in the
       packet domain, so the 16 words hold 2,480 flops, not the 2,560 that
       the change plan gave. Only 2,480 reproduces the 9.2 us load of release
       1.x from the 3,071 clk_pkt flops of release 2.1.
     - minor
     - The change plan gives 2,480. The Azulite-HLE Design Specification
       gives 16 words of 155 bits (section Units) and the 2,480 flops
       (section Scan).
     - none needed, because the chain lengths traced from the sign-off
       build give the real counts (run record "Balanced scan chains")
     - passes: the sign-off build traced 3,071 clk_pkt flops in four
       chains of 767 and 768
   * - R31
     - The change plan said that the chains are stitched after the first
       global placement, while the flow stitches there and again by clock
       tree leaf after the tree is built. CI stops at global placement, so
       a check in CI alone can't see the final lengths, which sit at
       exactly the limit of 920 flops.
     - minor
     - The change plan states both stitches, as the Azulite-HLE Design
       Specification does (section Scan). The chain length target is held at
       placement in CI and after the restitch in the sign-off build, and
       the hold buffer and cell targets keep 150 for the restitched links
       and latches instead of about 100.
     - the project's scan checks in CI and in ``make signoff``, each with
       the longest chain at most 920 flops, in the run record "Balanced
       scan chains"
     - passes: 920 at placement in CI and 920 after the restitch; each
       check failed on a chain of 921 and on a chain of both clocks

Release 2.3 change review
=========================

Release 2.3 gates each memory clock pin with the enable that the macro
samples at that edge, to recover the clock pin energy that the memories'
timing views charge on every cycle. Its change plan was read against the
requirements by a reviewer who had no part in the change, and worked through
in ordinary operation, at resets, scan and power-up, and against its budgets.
Reads, both halves of a read-modify-write, age write-backs, update bus writes,
the clear and fill after reset, and the free-list pushes and prefetch reads
keep their cycles with a gate on the macro's own enable. The power arithmetic,
the cell target, the gating hold and the insertion delay limit held. Three
faults were found, and all three stand.

The sign-off build of release 2.3 is recorded in the run record "Memory
clock gating", and every test and run named below was made in it, in the
run record "Memory clock gate trials" or in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R32
     - The reset rule puts the domain's reset into every gate enable. In
       the memory gates it would clock all 24 macro pins in every reset
       cycle with their enables low, so an assertion that fails on an edge
       without an access fails in the first cycle of the locked bench's
       core reset runs. The same assertion fails whenever scan_en is high,
       and at power-up, where the gate's latch is unknown until the enable
       register is reset.
     - major
     - The 24 memory gates are the one exception to the reset rule, with
       the macro's own enable alone (section Resets of the Azulite-HLE
       Design Specification). The assertions require an edge in exactly the
       cycles in which the enable or scan_en is high, from the first cycle
       whose enable is known.
     - the assertions in every run of the locked bench, the reset_core and
       lock runs included, and ``make fail-memory-gate-open``, which holds
       a key gate's enable high
     - passes: 16 of 16 bench items in the sign-off and 12 of 12 runs in
       the simulator with every assertion holding; the held-open gate fails
       its assertion
   * - R33
     - A macro clock pin is 25 fF with a 227 ps transition limit. At SS
       ICGx1 takes about 141 ps into it with a 291 ps edge, ICGx2 about
       81 ps and ICGx4 about 55 ps, against the 20 to 30 ps that the plan
       assumed. The lead step would hang each gate too low in the tree, and
       with ICGx1 the gating setup would keep about 109 ps.
     - major
     - The memory wrappers use ICGx4, which the tree stage swaps to SLVT.
       Each feed moves up the tree until the lead at the macro pin, gate
       delay included, reaches 60 ps at SS and 30 ps at FF. All 24 gating
       checks are listed, and an enable with less than 50 ps would be
       loaded a cycle earlier.
     - ``make memory-leads`` after the tree and on the routed database, at
       SS, TT and FF
     - passes: mean lead 76.0 ps at SS and 42.8 ps at FF, worst gating
       setup +245.9 ps at SS and hold +129.8 ps at FF, so no enable moved;
       15 hold buffers on memory pins against 57 (run record "Memory clock
       gating")
   * - R34
     - Each gate stands beside its macro pin, so the tree still toggles
       every cycle up to the gate, and only the 24 macro pins of 25 fF
       (about 0.29 mW at 1.0 GHz) are gated. The plan's claim of a clock
       network saving can't hold, and the gates add clock pins of their own.
     - minor
     - The clock network group is expected to stay as in release 2.2, and
       the claim is removed. The expected block figure does not rest on it.
     - the sign-off's power by group before and after, in the run record
       "Memory clock gating"
     - passes: the clock network group 5.23 mW against 5.35 mW, and the
       block 78.38 mW against the 78.5 mW expected

Release 2.4 change review
=========================

Release 2.4 makes the flow's extraction of routed wires read as the
sign-off's does, and sets the ECO stage's hold margin from what remains
between the two. No RTL changes. Its change plan was read against the
requirements and release 2.3's measured figures by a reviewer who had no
part in the change, together with the sign-off's description of its own
extraction and the flow's stages. Four faults were found, and all four
stand.

The sign-off build of release 2.4 is recorded in the run record "Extraction
correlation", and every run named below was made in it or in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R35
     - The ECO stage compares each endpoint's slack with its margin, and
       that slack already holds the 10 ps hold uncertainty. A margin of the
       remainder plus 10 ps comes out at 10 to 11 ps, release 2.3's own, so
       no cell is recovered. With the extraction corrected, the three
       endpoints that the sign-off read at 4.7, 6.2 and 7.1 ps each get a
       cell, which gives 615 hold buffers and 54,128 cells against caps of
       612 and 54,125.
     - major
     - The margin is the sign-off hold target plus the measured remainder,
       and the uncertainty is not added again. The remainder measured on
       release 2.3's database is 2.8 ps, on N3's response registers, so
       the margin is 10.1 ps (Azulite-HLE Design Specification, section
       Extraction and the hold margin).
     - the release 2.4 sign-off build, with hold at FF, the hold buffer
       count and the cell count against the targets
     - passes: hold at FF +8.8 ps, 599 hold buffers with 15 on memory
       pins as before, and 54,112 cells
   * - R36
     - The sign-off's reading of each endpoint exists only in its own
       output, made from the final DEF after the ECO stage has run. Reading
       it into the ECO stage reads the sign-off's output into the flow, and
       it would be stale after every delay cell.
     - major
     - Where a second reading is needed, the flow extracts both ways with
       its own command and mends each endpoint to the lower slack. The
       sign-off's output is only compared with, in the record.
     - the ECO stage of the release 2.4 sign-off build, which extracts
       with the flow's ``extract_wires`` only
     - passes: the corrected extraction reads as the sign-off does at
       every corner within the remainder above, so one reading was enough,
       and no stage reads the sign-off's output
   * - R37
     - The sign-off extracts afresh and keeps its paths, its constraints as
       read, and the clock latency and skew figures, not an arrival at
       each pin or a parasitics file. A comparison at 14,100 flops, 157
       latches and 24 memory pins at three corners would need the
       sign-off's parasitics in a session of the project's own.
     - major
     - The agreement is stated on what the sign-off reports: worst setup
       and hold by mode and corner within 1.0 ps, and each clock's latency
       and skew figures and each clock stage of its listed paths within
       2.0 ps. ``make correlation`` compares them, and fails when a
       figure is missing.
     - ``make correlation`` on release 2.3's database and on the release
       2.4 build, in the run record "Extraction correlation"
     - open: 169 of 175 figures within their limits, against 163 in
       release 2.3. Worst setup at SS is 2.40 ps apart (1.19 in shift),
       at TT 1.00 ps, worst hold at FF 1.29 ps, and one clock stage at TT
       2.64 ps. Each stands in tb/pending with its cause.
   * - R38
     - The sign-off configuration reads the seven-layer LEF and extraction
       rules that the kit set-up writes, as the flow's extraction does, so
       an edit to the kit set-up moves the sign-off's reading as well and
       leaves the gap. The settings that differ lie in the flow.
     - minor
     - The kit set-up is unchanged. The extraction setting is applied just
       before extraction, after the routed database is saved, and the
       route, ECO and final stages and the checks extract with one set of
       options.
     - the release 2.4 sign-off build and the own checks, compared with
       release 2.3's figures
     - passes: the placed, tree and routed DEF files and the abstract are
       release 2.3's files, byte for byte; the own figures moved by at
       most 5.2 ps (clk_core's insertion delay at SS, 306.2 ps), and
       every one is met

Release 2.5 change review
=========================

Release 2.5 extracts routed wires with OpenROAD's extraction in place of the
layout tool's, which missed the agreement with the sign-off on 6 of 175
figures in release 2.4. The layout tool still times the result, and the ECO
stage's hold margin stays the sign-off hold target plus the remainder, now
taken endpoint by endpoint. No RTL changes. Its change plan was read against
the requirements, release 2.4's run record, the ECO stage and the flow's
settings by two reviewers who had no part in the change. The placed, tree and
routed DEF files were checked and found sound as release 2.4's own, because
the route stage writes them before it extracts. One SPEF file for every
corner, a lower margin that can only remove delay cells, the memory pins'
hold of about 10 ps against a margin near 7.5 ps, and the power and static
drop targets also held. Six faults were found, and all six stand. The
run-time case of the second reading is part of R41.

The sign-off build of release 2.5 is recorded in the run record "Sign-off
extraction", and every run named below was made in it or in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R39
     - With a margin near 7.5 ps and a hold target of +7.3 ps, the ECO
       stage has 0.2 ps to spare. Its routing-fix rounds run after the hold
       rounds. Each round routes again, moves the cells of marked nets by
       two sites with detailed placement and reroutes every net whose pins
       moved, and the database is then written with no extraction or hold
       check in between. Release 1.0 needed a third round. The stage's log
       counts only endpoints below zero, and the locked hold limit is zero,
       so an endpoint left at +7.0 ps reaches the sign-off unnoticed.
     - major
     - After the routing-fix rounds the stage extracts again, lists every
       endpoint under the margin in each mode's constraints, mends and
       routes those, and stops with an error if any is still under the
       margin. The log counts the endpoints under the margin.
     - the ECO stage's log with the count after the routing-fix rounds,
       and worst hold at FF of the run "Sign-off extraction"
     - fixed in release 2.5
   * - R40
     - Release 2.2's record read scan_in[5] to u_front_end.pop_key[19] at
       +5.6 ps in the flow and +3.8 ps at sign-off. The flow loads both
       corners in one session, and a port budget counts from the reference
       register that the loaded corners select, while the sign-off times FF
       alone. A new extraction does not change that. A scan input that the
       ECO leaves at 7.5 ps and the sign-off reads 1.8 ps lower ends at
       +5.7 ps. A remainder measured in the one-corner sessions of ``make
       correlation`` can't contain that difference.
     - major
     - The remainder is taken from the ECO stage's own session, with the
       endpoints launched from ports listed apart. Where the two sessions
       differ, the ECO judges hold at FF as the sign-off does, with the
       fast corner alone and the constraints read after the parasitics.
     - the remainder table of the run record "Sign-off extraction", with
       port-launched endpoints apart, and worst input hold at FF at
       sign-off in that run
     - fixed in release 2.5
   * - R41
     - On the same design ``make signoff`` took 27.2, 51.3 and 43.9 minutes
       in releases 2.4, 2.3 and 2.2, most of it in the sign-off itself
       (22.3, 39.4 and 39.8 minutes). The load on the machine alone can
       decide whether the target of about 35 minutes is met. The new
       extraction adds at least 18 OpenROAD sessions (one in the route
       stage, five or more in the ECO stage, one in the final stage and
       eleven in the project's own checks), and those checks all extract
       the final DEF that the final stage has already extracted.
     - minor
     - One OpenROAD extraction and one layout tool extraction of release
       2.4's final database are timed, and the added minutes are given for
       each stage. Every own check that times the final database reads the
       final stage's SPEF file, once it has confirmed that the file was
       made from the final DEF. The ECO stage extracts again only after a
       round has changed the database. The record gives the time of ``make
       signoff`` beside the sign-off's own time in the same run.
     - the run-time table of the run record "Sign-off extraction"
     - fixed in release 2.5
   * - R42
     - The ECO stage mends hold in the flow constraints and then in the
       functional mode's, and never reads the shift mode's constraints,
       whose port budgets count from the shift mode's own port registers.
       The stage's own comment warns that such a reference can pass a scan
       input in one mode and miss it by a picosecond in another. The 2.8 ps
       of remainder in release 2.4's margin covered that. With a margin near
       7.5 ps, a scan input left at 7.5 ps in the flow can read near 6.5 ps
       at FF in shift mode, which is below +7.3 ps and outside the
       correlation limit for shift hold.
     - major
     - The ECO stage mends hold in the shift mode's constraints as well,
       and the remainder covers the shift mode's endpoints.
     - the ECO stage's log by mode, and worst hold at FF in shift mode at
       sign-off, in the run "Sign-off extraction"
     - fixed in release 2.5
   * - R43
     - Release 2.4 gave its remainder as 1.29 ps, from the flow's worst
       endpoint (+10.11 ps) against the sign-off's worst (+8.82 ps, N3's
       rsp_row[6]). The flow read rsp_row[6] itself at +11.09 ps, which is
       2.27 ps from the sign-off. A worst-against-worst figure can
       understate the difference at one endpoint, here by about 1 ps, and
       the margin would then be set too low.
     - major
     - The remainder is taken for each endpoint, matched by name between
       the flow's session and the sign-off's reading. The sign-off's side
       comes from its listed paths, or from its parasitics timed in a
       session of the project's own for the record only and never in a
       stage. The record gives the number of matched endpoints and the
       largest difference, and the margin is derived from that difference.
     - the remainder table of the run record "Sign-off extraction", with
       the number of matched endpoints
     - fixed in release 2.5
   * - R44
     - The record shows the layout tool and OpenROAD timing the flow's SPEF
       file alike (+11.42 ps), and OpenROAD timing its own SPEF file at the
       sign-off's +4.66 ps. No SPEF file written by OpenROAD had been read
       into the layout tool. A net whose network misses a pin is only
       partly annotated, and a check that looks only for unannotated nets
       passes it.
     - major
     - Before the margin is derived, OpenROAD's SPEF file of release 2.4's
       final DEF is read into the layout tool with no unannotated and no
       partly annotated net, and the layout tool must time the N0 to N1
       link at +4.66 ps from it. The stage check fails on either kind of
       gap, and is shown to fail on a file with one net removed and on one
       with the branch to one pin removed.
     - that first read of release 2.4's final DEF in the run record
       "Sign-off extraction", and the bad-input targets in CI
     - fixed in release 2.5
