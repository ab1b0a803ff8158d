==================================
Azulite-HLE Design Specification
==================================

Azulite-HLE is the session lookup slice of a carrier-grade NAT. The chip
carries eight slices, one per 400G pipeline, and each slice keeps a chained
hash table of 2,048 entries (1,024 buckets and 1,024 overflow nodes) keyed by
the IPv4 five-tuple. A slice accepts one request per core cycle and answers
each request in request order. A miss is answered and left to the slow path
outside the block. The behaviour at the ports and registers is given in the
Azulite-HLE Interface, and this specification describes how the slice
produces it.

The slice is built flat as one level, ``azulite_hle``, on ASAP7 with routing
on M1 to M7. Release 2.0 is the 1.0 GHz core speed grade. It has the function
of release 1.2, update lock included, and replaces the 850 MHz block in the
same outline and with the same pin plan.

Data flow
=========

A request enters on the packet clock, passes the request FIFO into the core
clock domain and is hashed by the front end. Dispatch gives it a reorder slot,
checks it against earlier requests on the same bucket and issues one bucket
read per cycle, in request order, to the bucket bank that the hash selects.
The bucket response settles most requests at once. A LOOKUP or PROBE that
hits in its bucket, an INSERT that finds its key in the bucket, and a LOOKUP,
PROBE or DELETE that misses in a bucket without a chain are written to the
reorder buffer straight from the bucket pipeline. Any other table request is
handed to a free walker context, which follows the chain through the node
banks and performs the insert or delete. The reorder buffer releases results
in order into the response FIFO, and the packet interface adds the tag and
sends the response.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Frequency
     - Period in the SDC
     - Logic
   * - clk_core
     - 1.0 GHz
     - 1000 ps
     - front end, dispatch, walkers, banks, free lists, reorder buffer, core
       side of both FIFOs
   * - clk_pkt
     - 1.0 GHz
     - 1000 ps
     - request and response ports, credit counter, tag FIFO, packet side of
       both FIFOs

The clocks run at the same nominal rate but are asynchronous. A signal crosses
between them only through one of the two asynchronous FIFOs or a two-flop
synchronizer. Each crossing path is bounded by ``set_max_delay`` of at most
1000 ps with its hold check removed. The Gray pointer bits of both FIFOs are
bounded to 500 ps, counted from the launching register's clock pin
(``-ignore_clock_latency``). Both pointers can change every 1000 ps, and a
whole period would let the bits of two successive changes arrive out of order
and read as a wrong pointer. Clock groups and blanket false paths are not
used.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Mode
     - Clocks
     - scan_en
     - test_mode
   * - func
     - both 1000 ps (1.0 GHz)
     - 0
     - 0
   * - shift
     - both 10 ns (100 MHz)
     - 1
     - 1

Setup uncertainty is 35 ps on clk_core and 30 ps on clk_pkt, and hold
uncertainty is 10 ps, in both modes. Setup is signed off at SS (0.63 V,
100 C), and hold at SS and FF.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - packet interface
     - clk_pkt
     - Registers both ports, counts 64 credits, keeps the tags of outstanding
       requests in a 64-entry tag FIFO and replays ABORT after a core reset
   * - request FIFO
     - both
     - Asynchronous FIFO of 16 words of 155 bits (opcode, translation, key)
       with 5-bit Gray pointers
   * - response FIFO
     - both
     - Asynchronous FIFO of 8 words of 59 bits (status, nodes, data) with
       4-bit Gray pointers
   * - front end
     - clk_core
     - Decodes the opcode, computes the CRC-32 bucket in one register stage
       as balanced XOR trees, holds the configuration registers, the epoch and
       the ten counters, and runs the init sequencer
   * - dispatch and bucket pipeline
     - clk_core
     - Allocates reorder slots, applies the ordering rules, holds the update
       lock, issues one bucket read per cycle into B0 to B3, settles bucket
       outcomes and hands the remaining requests to contexts
   * - walker pool
     - clk_core
     - WALKERS contexts, each holding key, translation, bucket, chain head,
       node pointer, predecessor, reorder slot, opcode and state, for node
       walks, inserts and deletes
   * - node crossbar
     - clk_core
     - One round-robin arbiter per node bank over all contexts, and a
       WALKERS-to-4 crossbar that carries key, row, refresh flag and context
       number
   * - update bus
     - clk_core
     - Takes one update per cycle from any context to any bank (node and
       bucket writes, clears, pointer rewrites and the head-node copy)
   * - banks B0 to B3 and N0 to N3
     - clk_core
     - Request register, key and result macros, 104-bit comparator,
       next-pointer select, read-modify-write and age write-back, response
       register
   * - response paths
     - clk_core
     - Carry bucket responses to dispatch and the reorder buffer, and node
       responses and update acknowledges to the contexts
   * - free lists F0 to F3
     - clk_core
     - One per node bank, 256 node numbers in a 64x64 two-port macro with
       four 16-bit slots per word and a one-word prefetch
   * - reorder buffer
     - clk_core
     - 32 entries, one write port from the bucket pipeline and two completion
       ports from the contexts, in-order release into the response FIFO

The tag stays in the packet domain. The packet interface pushes each accepted
tag into its tag FIFO and pops it onto the matching response.

Dispatch issues a bucket read only when the free contexts outnumber the
requests already in the bucket pipeline, so a handoff does not wait for
a context. CFG_WRITE, CNT_READ and reserved opcodes pass through the bucket
pipeline without a bank access.

Chain hop pipeline
==================

A bank read, bucket or node, takes four stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 1
     - REQ
     - The context requests its node bank, the arbiter grants and the
       crossbar loads the bank request register. For a bucket read, dispatch
       loads it.
   * - 2
     - MEM
     - The request register drives the macro pins directly, and the macro
       captures the address.
   * - 3
     - CMP
     - Read data, 104-bit compare and next-pointer select, into the bank
       response register.
   * - 4
     - RSP
     - The response reaches the context, which loads its next node address.

A hop therefore takes 4 cycles from one node-address register to the next
when nothing contends. A bank accepts one access per cycle. It serves a
read-modify-write or age write-back already started first, then the update
bus, then reads. A read-modify-write holds the bank for 2 cycles and an age
write-back for 1. Updates are rare, so this order costs little read bandwidth
and keeps an update from waiting behind a stream of reads.

Pointer rewrites are read-modify-write operations inside the bank, and the
head-node copy of a DELETE is a read of the node followed by a write of the
bucket on the update bus. The key therefore does not travel back to a context.
Each context keeps its bucket's chain head from the bucket response, because
a new node takes it as its next pointer.

Ordering
========

Dispatch compares the bucket of the request at its head with all requests
in the bucket pipeline and in the contexts, and holds the request when one of
these rules applies:

* A LOOKUP waits for earlier INSERT, DELETE and PROBE requests on its bucket,
  and runs alongside earlier LOOKUPs.
* An INSERT, DELETE or PROBE waits for every earlier request on its bucket.
* While fewer than WALKERS nodes are free, an INSERT or DELETE also waits for
  every earlier INSERT and DELETE.
* A CFG_WRITE or CNT_READ waits until the reorder buffer is empty, and holds
  dispatch until its own response has left the core.

The LOOKUP rule against PROBE exists because a later LOOKUP could otherwise
write back an age that an earlier PROBE, delayed by bank contention, reads.
The exhaustion rule makes node allocation follow request order, so FULL is
decided as the interface requires. With WALKERS or more nodes free, every
active INSERT is sure to get a node.

A freed node can be reused at once. Any walk that could reach it belongs to
its bucket, so it either ended before the DELETE started or starts after the
DELETE completed. Concurrent LOOKUPs of one entry may leave the age written
by the earlier hit rather than the later, which the interface allows.

A CFG_WRITE stops the front end at decode, so no later request is hashed
before the write completes. A HASH_SEED or TABLE_CLEAR write then runs the
init sequencer before its response is released.

Table clear
===========

The init sequencer clears the valid and next-valid bits of all 256 rows of
the eight banks in 256 cycles, writing a zero key word through each bank's
init port. Meanwhile each free list is refilled with its 256 node numbers,
one word of four per cycle, in 64 cycles. The sequence runs after a core
reset, a TABLE_CLEAR and a HASH_SEED write, and dispatch is held until it
ends, about 258 cycles in all. The clear is needed after reset because the
macros power up with random contents. Result words are not cleared, because
no result word is used unless its key word is valid.

Packet interface and FIFOs
==========================

.. list-table::
   :header-rows: 1
   :widths: 20 10 44 26

   * - Register
     - Width
     - Loaded when
     - Reset
   * - input word
     - 160
     - a request is accepted
     - none
   * - input valid
     - 1
     - the held word has not yet entered the request FIFO
     - packet reset
   * - tag FIFO
     - 64 x 5
     - one cycle after acceptance
     - pointers only
   * - credit counter
     - 7
     - up at acceptance, down when a response is taken
     - packet reset
   * - output word
     - 64
     - a response or an ABORT is loaded
     - none
   * - output valid
     - 1
     - a response is offered
     - packet reset
   * - req_ready
     - 1
     - every cycle, from the next state
     - packet reset

The input and output words sit behind clock gates, so the late handshake
inputs (req_valid 450 ps and resp_ready 500 ps into the cycle) each drive one
gate enable rather than 160 or 64 multiplexers. The tag is therefore written
one cycle after acceptance, which is early enough because no response returns
that fast. req_ready is high only when the packet side is open, the credit
counter will be below 64 after the edge, and the word in the input register
finds room in the request FIFO at the next edge. With the input register the
request path holds 17 words.

Both FIFOs are instances of hle_async_fifo. The request FIFO has 16 words and
5-bit binary and Gray pointers, and the response FIFO has 8 words and 4-bit
pointers. Only the Gray register crosses. The write pointer passes three flops
into the reader's clock and the read pointer two flops into the writer's
clock. The third stage makes sure that the reader learns of a reset
of the writer, which arrives through a catch flop and two synchronizer flops,
no later than it could see a word written after that reset. Each FIFO word is
behind its own clock gate and has no reset, and its gate enable leaves the
reset out, so a reset cannot change a word that the other side may still
take.

FIFO loops at a 1:1 clock ratio
===============================

With both clocks at 1.0 GHz, the request FIFO, the response FIFO, the credit
counter and the tag FIFO must each pass one word per cycle without a bubble.
A word is busy from the edge that writes it until the writer sees the read
pointer that frees it. Each depth must cover this loop at the worst phase of
the two clocks, with one more cycle for a synchronizer flop that resolves
late.

At the worst phase the edges of the two clocks coincide, so the first
synchronizer flop takes the old pointer and the new value waits a whole cycle
in each direction. At any other phase the two waits add up to one cycle, and
each loop below is one cycle shorter. The tables count each loop in cycles of
1.0 ns from edge w, which writes the word.

Request FIFO
------------

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Edge
     - Cycles
   * - The packet side writes the word and advances write_gray
     - w
     - 0
   * - The first clk_core synchronizer flop takes write_gray
     - w+1
     - 1
   * - The third flop passes it on, and read_valid rises
     - w+3
     - 2
   * - The front end pops the word and advances read_gray
     - w+4
     - 1
   * - Two clk_pkt flops bring read_gray over, and write_used drops
     - w+6
     - 2
   * - A synchronizer flop resolves late
     - w+7
     - 1
   * - Loop
     -
     - 7

ready_q is loaded at edge k+1 from the state after edge k, and a request
accepted at edge k+2 needs the input register, so the word held there must
find room in the FIFO at edge k+2. At one word per cycle, write_used after
edge k counts the words of the last L edges, and one more word is written at
edge k+1. A loop of L cycles therefore needs L + 2 words, and the loop of 7
cycles needs 9. The request FIFO has 16 words, the next power of two for its
Gray pointers, and covers a loop of up to 14 cycles. With 8 words, req_ready
falls for a cycle whenever a synchronizer resolves late at the worst phase.

Response FIFO
-------------

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Edge
     - Cycles
   * - The reorder buffer releases the response and advances write_gray
     - w
     - 0
   * - The first clk_pkt synchronizer flop takes write_gray
     - w+1
     - 1
   * - The third flop passes it on, and response_valid rises
     - w+3
     - 2
   * - The packet side loads the output register and advances read_gray
     - w+4
     - 1
   * - Two clk_core flops bring read_gray over, and write_used drops
     - w+6
     - 2
   * - A synchronizer flop resolves late
     - w+7
     - 1
   * - Loop
     -
     - 7

The reorder buffer reads the full flag without a register, and releases a
response at edge k+1 whenever write_used after edge k is below 8. At one word
per cycle write_used holds L words, so 8 words cover a loop of up to 7 cycles.
The response FIFO keeps its 8 words, with no word to spare at the worst
phase.

Credit counter and tag FIFO
---------------------------

Both stay in clk_pkt, but the credit loop spans the whole slice. A credit is
taken at the edge that accepts a request and returned at the edge at which
its response is taken. The table counts the loop of a request answered in its
bucket, at the worst phase and with resp_ready held high. Edge a accepts the
request, and the pop at a+5 is cycle p of the request latency.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Edge
     - Cycles
   * - The input register takes the request, and the count goes up
     - a
     - 0
   * - The word enters the request FIFO, and the tag enters the tag FIFO
     - a+1
     - 1
   * - The front end pops the word
     - a+5
     - 4
   * - The reorder buffer releases the response at p+6
     - a+11
     - 6
   * - The output register takes the response and its tag
     - a+15
     - 4
   * - The response is taken, and the count goes down
     - a+16
     - 1
   * - A synchronizer flop resolves late
     - a+17
     - 1
   * - Loop
     -
     - 17

A credit returned at an edge serves the request accepted at the edge after
it, so full rate holds while the loop is at most 63 cycles. A walk of k nodes
adds at most 4k + 2 core cycles, so the 64 credits cover a request that walks
up to 11 nodes, and a two-node walk of the workload returns its credit after
27 cycles. Requests waiting in the request FIFO count as outstanding too, and
the workload peaks at 40.

The tag FIFO writes a tag one cycle after acceptance and reads it when the
response enters the output register, before the credit comes back. It never
holds more tags than there are outstanding requests, so its 64 entries cover
every count that the credits allow. It has no synchronizer and no flow
control of its own, and it can't limit the rate.

Throughput check
----------------

The throughput check (``make throughput``) runs the workload of the testbench
three times side by side. Each run must reach the rate of the slower clock
less 0.5%, and a run that ends without BENCH PASS or without its figure fails.

.. list-table::
   :header-rows: 1
   :widths: 40 14 26 20

   * - Figure
     - clk_core
     - Synchronizers
     - Limit (M/s)
   * - lookup_mlps_at_990ps
     - 0.99 ns
     - as in the RTL
     - 995.0
   * - lookup_mlps_at_1010ps
     - 1.01 ns
     - as in the RTL
     - 985.1
   * - lookup_mlps_late_sync_at_1000ps
     - 1.00 ns
     - one flop longer
     - 995.0

In the first two runs the phase of the clocks sweeps about once every 100
cycles, but their edges come no closer than 5 ps, and the simulated flops
have no setup window. Every crossing therefore resolves on the early side,
each loop is two cycles shorter than in the tables, and a FIFO one word short
passes.

The third run covers the worst phase. It uses a copy of the RTL, made at build
time, in which every hle_sync instance has one flop more than it asks for.
The testbench starts clk_pkt with its rising edges 300 ps after those of
clk_core, and only the core period can be set, so the edges never coincide at
a 1:1 ratio. The two crossings of a loop then wait 0.3 and 0.7 cycles, one
cycle between them, and the two extra flops add two more. Every loop is
therefore exactly as long as in the tables above. Note that coincident edges
with the extra flops would give each loop two late cycles, one more than the
rule counts, and the response FIFO has no word for that case.

The bad input of the check (``make fail-short-request-fifo``) cuts the
request FIFO back to 8 words. The third run then gives 900.0 M/s and fails,
while the first two still give 1000.0 and 990.1 M/s.

Resets
======

Each domain has an active-low reset, ``rst_core_n`` and ``rst_pkt_n``.
All flops other than the reset synchronizers use synchronized resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The eight
reset synchronizer flops use DFFASRHQNx1_ASAP7_75t_L. Each clock gate enable
of a reset register includes the reset of its domain, so gated registers are
reset too.

The 24 memory clock gates (section Memories) are the one exception. A macro
has no reset state to take, and its enable is either a register that the core
reset clears on the free-running clock (ce of the key and result macros) or
logic of such registers that is low in reset (ren and wen of the free lists).
No macro is therefore clocked while the core is in reset, and an enable that
included the reset would clock all 24 macros in every reset cycle with their
enables low. Each gate keeps its enable in a latch that is unknown at power-up
and known from the first reset cycle on.

.. list-table::
   :header-rows: 1
   :widths: 38 12 18 32

   * - Instance
     - Clock
     - Input
     - Output
   * - u_pkt_reset_sync
     - clk_pkt
     - rst_pkt_n
     - packet reset, asserted at once, released at the second edge
   * - u_core_reset_sync
     - clk_core
     - rst_core_n
     - core reset, the same
   * - u_core_reset_catch, u_core_reset_seen
     - clk_pkt
     - rst_core_n
     - core reset seen by the packet side
   * - u_pkt_reset_catch, u_pkt_reset_seen
     - clk_core
     - rst_pkt_n
     - packet reset seen by the core side
   * - u_pkt_reset_echo
     - clk_pkt
     - packet reset seen by the core
     - echo of the packet reset
   * - u_core_reset_echo
     - clk_core
     - core reset seen by the packet side
     - echo of the core reset

The catch stage is a reset synchronizer of its own, so it stretches even a
short reset pulse over two edges, and the two flops behind it give a clean
level to synchronous logic. With ``test_mode`` high each reset synchronizer
passes its reset pin straight through, so the scan test controls the resets.

The ports are driven from clk_pkt flops only. The packet reset clears
req_ready and resp_valid at once through its synchronizer flop, and the core
reset reaches them only through a synchronizer.

Flush handshake
---------------

A reset of either domain starts a flush of both FIFOs, led by the packet side.
Each side publishes flags from flops, which the other side reads through a
two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 40 24

   * - Side
     - State
     - Flag
     - FIFO access
     - Pointer clear
   * - packet
     - Closed
     - request
     - none, remaining tags answered with ABORT
     - no
   * - packet
     - Flush
     - request
     - none
     - one cycle
   * - packet
     - Release
     - none
     - none, ABORTs go on
     - no
   * - packet
     - Open
     - none
     - normal, req_ready may rise
     - no
   * - core
     - Closed
     - none
     - no intake, responses dropped
     - no
   * - core
     - Flush
     - flush
     - no intake, responses dropped
     - while in the state
   * - core
     - Open
     - open
     - normal
     - no

The packet side goes to Closed on a packet reset, on a core reset it has
seen, or when, being Open, it sees the core side closed. From Closed it moves
to Flush when it sees the core side in Flush, stays there one cycle, and then
waits in Release until the core side is Open and the credit counter is zero.
The core side goes to Closed on a core reset, and from Open when it sees a
packet reset or the packet side's request. It moves to Flush when it sees the
request, and to Open when the request is withdrawn, no packet reset is seen,
and core_idle and init_done are high.

A side acts on the other side's flags only after it has settled, which means
that its own last reset has come back from the other domain as an echo that
rose and fell. Without this, a short packet reset near the end of an earlier
flush let the packet side act on flags from before its reset, open for a few
cycles and answer the requests it had just accepted with ABORT, although a
packet reset alone must not produce ABORT.

The handshake keeps these properties by construction:

* A side clears its pointers only while the other side is closed and has
  stopped using the FIFOs. The packet side waits for the core side's Flush,
  and the core side waits for the packet side's request.
* A side opens only after the other side's pointers are zero, so both leave
  the flush with empty FIFOs.
* The core side opens before the packet side, so req_ready opens only when
  the core can take requests.

Reset sequences
---------------

After a core reset alone, the core side closes at the next clk_core edge. The
packet side sees the reset 2 to 4 clk_pkt edges later, closes req_ready,
keeps an offered response until it is taken and answers the remaining tags
with ABORT. After the release and the table clear of about 260 core cycles the
core side opens, and the packet side opens 2 to 3 clk_pkt edges later, once
the last ABORT has been taken. A request accepted before the reset or in the
first four clk_pkt edges after it can be answered either way, normally or
with ABORT, depending on whether its response reached the packet side first.

After a packet reset alone, req_ready and resp_valid fall at once, and the
tag FIFO and credit counter clear. The core sees the reset 2 to 4 clk_core
edges later, stops its intake and finishes what it has taken, dropping the
responses. The packet side settles about 6 clk_pkt edges after the release and
flushes, and it opens 2 to 3 clk_pkt edges after the core side, which opens
once core_idle is high. When the core is already idle, req_ready rises about
13 clk_pkt cycles after the release.

Both resets need no order between them. Each side stays Closed while its own
reset lasts, and the flush runs once both are released and the core is idle
and initialized. After power-up req_ready rises about 262 clk_pkt cycles
after both resets are released. These cycle counts come from RTL simulation
and vary by a cycle with the phase of the clocks.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 8 24 18 18 16

   * - Use
     - Count
     - Kit macro
     - Size (um)
     - Area (um2)
     - Wrapper
   * - key words
     - 8
     - fakeram_256x128
     - 16.72 x 84.0
     - 11,236
     - hle_sram_key
   * - result words
     - 8
     - fakeram_256x64
     - 16.72 x 42.0
     - 5,618
     - hle_sram_result
   * - free lists
     - 4
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 936
     - hle_sram_free

The 20 macros cover 17,790 um2. They have typical timing views only, so
sign-off derates them by 10%, and the figures that rest on them are
estimates. Read data appears 218 ps after the clock, and the input pins need
50 ps of setup and hold. All pins lie on one long edge as M4 shapes.

The project has its own simulation models of the three macros, because the
kit's register file model has the wrong ports and its RAM model ORs writes
together. Each macro is reached only through its wrapper.

Each macro clock pin has a clock gate of its own, placed behind
hle_memory_clock_gate inside the wrapper. The key and result wrappers gate clk
with their registered ce, and the free-list wrapper gates wclk with wen and
rclk with ren. The test enable is scan_en, so every macro is clocked in shift
mode. The macro still receives ce, we, ren and wen on its own pins, so it sees
a rising edge in exactly the cycles in which it was enabled before the gates,
its reads and writes keep their cycles, and its read data holds between
accesses as it does with ce low. A macro clock pin loads its gate with 25 fF
and allows a 227 ps transition. Into that load ICGx1 takes about 141 ps at SS
with a 291 ps edge, ICGx2 about 81 ps and ICGx4 about 55 ps, so the wrapper
uses ICGx4, which the clock tree stage swaps to its SLVT flavour.

A gate held open changes only power, so each wrapper asserts that the macro
clock rises in exactly the cycles in which the enable or scan_en is high: an
edge must find the enable high, and an enable must give an edge before the
clock falls. The enable is taken at the rising edge, where the gate's latch
closes, because scan_en is a port on clk_pkt and can change while clk_core is
low. The assertions hold from the first cycle whose enable is known, which the
first reset ensures, and run in every testbench run.

Internal unit operation
=======================

This section gives the cycle-level behaviour of each unit inside the core.

Request latency
---------------

Cycle p is the cycle in which the core pops a request from the request FIFO.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Cycle
     - Unit
     - Work
   * - p
     - front end
     - FIFO word loaded into the pop register
   * - p+1
     - front end
     - CRC-32 of the key with the stored seed term, bucket and opcode loaded
       into the hash register
   * - p+2
     - dispatch
     - ordering check, reorder slot allocated, bucket read accepted (REQ)
   * - p+3, p+4
     - bucket pipeline
     - bank MEM and CMP
   * - p+5
     - bucket pipeline
     - bank RSP, outcome written to the reorder buffer or handoff
   * - p+6
     - reorder buffer
     - in-order release into the response FIFO

A request answered in its bucket leaves the core at p+6. A walk of n nodes
starts its first node request at p+6, spends 4 cycles per node and one cycle
in DONE, so it leaves at p+7+4n at the earliest. Every stage takes one request
per cycle, including while other requests walk chains.

Front end
---------

The front end holds a pop register and a hash register, which is the head of
dispatch. It pops the FIFO when a word is present, stop_intake is low, and the
pop register is empty or moves on in the same cycle. stop_intake blocks the
pop in the cycle it rises, and a request already in the pop register is still
executed. A request moves into the hash register unless a CFG_WRITE is in
flight, the init sequencer is running, or dispatch has not taken the request
ahead of it.

When a CFG_WRITE enters the hash register, no later request leaves the pop
register until the CFG_WRITE's response has left the core, so the request
after a HASH_SEED write is hashed with the new seed. The registers are written
in the cycle in which dispatch takes the CFG_WRITE. A HASH_SEED or TABLE_CLEAR
write starts the init sequencer, and an AGE_TICK write restarts the epoch's
cycle counter at 0.

The bucket is bits 9:0 of the CRC-32 of the key, seeded with HASH_SEED. The
CRC is linear in the key and in the seed, so each bucket bit is the XOR of a
fixed set of key bits and of one seed term. The key sets are constant masks
that the package function ``crc_key_mask`` derives from the CRC's definition
at elaboration, so each bucket bit is one balanced XOR tree. The ten seed
terms, from ``crc_seed_mask``, are computed once when HASH_SEED is written and
kept in a 10-bit register (``seed_bucket``), whose reset value follows from
the seed's reset value. The 32-bit seed itself is not kept, because nothing
reads it back. An earlier version of the RTL used the bit-serial loop of the
definition, which was synthesized as a long chain of selects and missed the
clock at the first placement, as section Timing at placement shows.

The init sequencer leaves a core reset already running. It drives the init
port of all eight banks for rows 0 to 255 and starts the free lists' refill in
its first cycle. While it is busy, no request enters the hash register and the
reorder buffer releases nothing, so a CFG_WRITE is answered after the clear.
init_done rises when the first sequence after a core reset ends, about 258
cycles after the reset, and stays high until the next core reset.

Dispatch
--------

Dispatch issues the request in the hash register when all conditions that
apply to it hold:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Condition
     - Applies to
   * - no issued CFG_WRITE or CNT_READ whose response is still in the core
     - every request
   * - no active request on the same bucket (for a LOOKUP, no active INSERT,
       DELETE or PROBE)
     - table requests
   * - while fewer than WALKERS nodes are free, no active INSERT or DELETE
     - INSERT, DELETE
   * - reorder buffer empty
     - CFG_WRITE, CNT_READ
   * - free contexts outnumber the table requests in the three pipeline
       stages
     - table requests
   * - rd_ready of the bucket bank
     - table requests
   * - reorder buffer not full
     - every request

A slot is active from issue until its outcome is written to the reorder
buffer. For each of the 32 slots dispatch keeps the active flag, the bucket
and two class bits, and the head bucket is compared with all of them in one
cycle. A stream of LOOKUPs keeps three requests in the pipeline, so four free
contexts are needed to issue. Counter 9 counts each cycle in which a table
request at the head is not issued, whatever the reason.

A CNT_READ reads its counter in the issue cycle. It issues only with the
reorder buffer empty, and a counter is updated at the clock edge at which the
buffer's count drops, so the value includes every earlier request. CFG_WRITE,
CNT_READ and the reserved opcodes take a reorder slot and pass the three
stages without a bank access.

The bank response arrives in the third stage, which writes the outcome with
nodes 0 or hands the request to the lowest idle context:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Request
     - Bucket hit
     - Miss, no chain
     - Miss, chain
   * - LOOKUP
     - OK, translation
     - MISS
     - handoff
   * - PROBE
     - OK, age
     - MISS
     - handoff
   * - INSERT
     - EXISTS
     - handoff
     - handoff
   * - DELETE
     - handoff
     - MISS
     - handoff

The handoff carries the opcode, key, translation, bucket, slot, the bucket's
hit and valid bits and its chain head.

Update lock
-----------

Dispatch holds the update lock in ``update_lock``, a flop on the ungated core
clock that the core reset clears. A CFG_WRITE to address 3 is decoded one
cycle after it issues, from the first-stage registers s_valid, s_op and
s_key, and the lock takes bit 0 of fe_xlat then. The front end holds every
later request until the write has completed, so fe_xlat still holds the write
data. The assertion lock_data_held checks this in every simulation of the
RTL. The same decode clears the BAD_OP bit of the write's status in the
second stage, so the write is answered OK.

A locked INSERT or DELETE keeps every rule of issue. It waits for ordering,
takes a reorder slot and reads its bucket without refreshing an age. Only what
enters the first stage changes: pipe_table clears s_table, s_data is 0 and
s_status is LOCKED. At the last stage the request is answered from s_status
and s_data like a configuration request, so it never reaches a context and
the table is unchanged. The bank's read response for it is ignored. Because
the lock acts at the first stage alone, a locked request takes the same path
through the ordering check as any other update, and the ordering rules need
no case of their own. The counters count released responses by opcode and
status, so they need no change either.

Walkers
-------

A context loads its request fields once at handoff, and its walk state on a
second clock gate. Every context state resets to IDLE, so no context leaves a
core reset busy. The node pointer starts at the chain head and the
predecessor at the bucket.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Request
     - Condition at handoff
     - First state
   * - LOOKUP, PROBE
     - chain present
     - WALK_REQ
   * - INSERT
     - chain present
     - WALK_REQ, to look for the key
   * - INSERT
     - no chain, bucket valid
     - ALLOC
   * - INSERT
     - no chain, bucket empty
     - WRITE_BUCKET
   * - DELETE
     - bucket hit, chain present
     - PROMOTE, with nodes 1
   * - DELETE
     - bucket hit, no chain
     - CLEAR_BUCKET
   * - DELETE
     - bucket miss, chain present
     - WALK_REQ

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - State
     - Action
     - Next state
   * - WALK_REQ
     - node read request to the bank and row of the pointer
     - WALK_WAIT at the grant
   * - WALK_WAIT
     - waits for the node response, counts the node
     - see below
   * - ALLOC
     - asks the allocator for a node
     - WRITE_NODE, or DONE with FULL when no node is left
   * - WRITE_NODE
     - UP_WRITE of the new node, its next fields set to the chain head
     - LINK_BUCKET
   * - LINK_BUCKET
     - UP_SET_NEXT of the bucket to the new node
     - DONE with OK
   * - WRITE_BUCKET
     - UP_WRITE of the bucket, keeping the chain fields
     - DONE with OK
   * - UNLINK
     - UP_SET_NEXT of the predecessor to the deleted node's next fields
     - FREE_NODE
   * - CLEAR_BUCKET
     - UP_CLEAR of the bucket
     - DONE with OK
   * - PROMOTE
     - head-node copy into the bucket
     - FREE_NODE
   * - FREE_NODE
     - returns the node to its free list
     - DONE with OK
   * - DONE
     - completion request to the reorder buffer
     - IDLE

Each request line is held until its grant or acknowledge. In WALK_WAIT a hit
ends a LOOKUP or PROBE with OK and an INSERT with EXISTS, and sends a DELETE
to UNLINK. A miss with next valid moves the predecessor and pointer one node
on and returns to WALK_REQ. At the chain end a LOOKUP, PROBE or DELETE ends
with MISS, and an INSERT goes to ALLOC, or to WRITE_BUCKET when the bucket is
empty.

The pool gives each handoff to the lowest idle context and reports the idle
count to dispatch. Two completions leave per cycle, port 0 taking the lowest
context in DONE and port 1 the highest other one. A context in between can be
passed over, but the full reorder buffer stops dispatch, so it is served in
time.

Reorder buffer
--------------

The buffer has three write ports, from the bucket pipeline and two from the
contexts, which always name different slots. The head entry is released when
it is done, the response FIFO has room and the init sequencer is idle. The
done flags are plain flops cleared by reset, so no entry leaves a core reset
done. A bucket hit holds its entry for 4 cycles, and a walk of n nodes at the
head about 5 + 4n cycles, so dispatch stops only behind a head walk of 7 or
more nodes. core_idle is a flop that is high only when the front end,
pipeline, contexts, reorder buffer and init sequencer are all empty.

Banks
-----

The eight banks are one design. Cycle 0 below is the cycle in which the bank
accepts an access, so a read response is valid in cycle 3. The compare key of
a read rides in the unused write-data bits of the request register, which
saves a register in the MEM stage. Each cycle the bank picks one access in
this order:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Priority
     - Access
     - Macro use
   * - 1
     - init write
     - zero key word written to the init row
   * - 2
     - second half of a pointer rewrite whose read is in CMP
     - key word written
   * - 3
     - pending age write-back
     - result word written
   * - 4
     - update port
     - as the operation needs
   * - 5
     - read port
     - key and result word read

.. list-table::
   :header-rows: 1
   :widths: 18 8 52 22

   * - Update
     - Code
     - Macro accesses
     - Done in cycle
   * - UP_WRITE
     - 0
     - key and result word written in cycle 1
     - 2
   * - UP_SET_NEXT
     - 1
     - key word read in cycle 1, written in cycle 3 with the new next fields
     - 4
   * - UP_CLEAR
     - 2
     - key word read in cycle 1, written in cycle 3 with valid cleared
     - 4
   * - UP_READ
     - 3
     - key and result word read in cycle 1 and returned in cycle 2
     - 2

up_ready is low while an age write-back is pending or a pointer rewrite is in
MEM or CMP. rd_ready is low in the same cases, except that a read may enter
while a rewrite is in MEM, and it is also low when the update bus presents an
update that the bank can take. Both come from bank registers and from the
update bus flops, so no path runs from rd_valid to rd_ready. A read accepted
while a rewrite is in MEM sees the old key word. That is safe because dispatch
never lets a walk of a chain run alongside an INSERT or DELETE on it.

A refresh read that hits with an age other than the epoch sets a pending
write-back at the end of CMP. The bank takes nothing else in the next cycle
and writes the epoch and the translation to the result word, or does so one
cycle later when a pointer rewrite is in CMP. Reads accepted in the two cycles
before still see the old age, and anything accepted after the response reaches
the row only after the write. During init the bank writes only key words, and
drops a pending write-back.

Node crossbar and update bus
----------------------------

Each node bank has a round-robin arbiter over the contexts that request it,
and grants only while the bank's rd_ready is high. The grant reaches the
context in the REQ cycle, and a waiting context is passed over at most
WALKERS - 1 times. Node responses do not pass the crossbar. Each node bank's
response register is broadcast to all contexts, and the context whose number
matches the tag takes it.

The update bus has a single register, loaded round robin from the contexts
that request an update. The register is freed in the cycle the target bank
accepts it, so the bus carries one update per cycle to different banks. It
keeps one update in flight per bank and returns the acknowledge to its context
when the bank reports it done. The head-node copy (PROMOTE, code 4) holds the
bus for its whole run:

#. UP_READ of the node in its node bank.
#. The key word, with valid forced to 1 and the next fields kept, and the
   result word are loaded into the bus register.
#. UP_WRITE of both words to the bucket.
#. Acknowledge to the context when the bucket bank reports the write done.

Free lists and node allocation
------------------------------

Each free list is a FIFO of up to 256 node rows in its 64x64 two-port macro,
four 16-bit slots per word, tracked by head and tail pointers and a count.
The table clear refills a list one word per cycle, in 64 cycles. A push writes
one slot at the tail under a write mask. The list reads the head word ahead
when its prefetch register is about to empty, and serves that cycle's pop from
the macro output, so a pop is ready every cycle. A read is held back in a
cycle in which a push writes the same word, because the macro gives no defined
data then. This happens only when a list holds at most 5 or at least 253
nodes, and it can cost one pop cycle.

The node allocator grants at most one node per cycle, choosing the context
and the list round robin over the lists that can pop, so allocations spread
over the four node banks. When all four lists are empty and no push is on its
way, the grant carries a no-node flag and the context answers FULL. Freed
nodes pass one round-robin arbiter, one push per cycle for all lists. A
context asks for a free only after the update bus has acknowledged its unlink
or promote, and the bus issues one update per cycle, so no more than one
context is expected to ask in a cycle and the arbiter's order is never used.
This rests on every bank finishing an update a fixed number of cycles after
it takes it, and it is not proved. The assertion one_free_at_a_time beside the
arbiter checks it in every simulation of the RTL. The total free count is
registered. It drops in the cycle after an allocation and
rises two cycles after a free is accepted, so it never shows more nodes than
exist, which keeps the exhaustion rule of dispatch safe.

Data registers in the banks, the update bus and the prefetch register have no
reset value, because a reset control bit qualifies each of them.

Protocol models
===============

The ordering rules and the timing of the banks and the update bus are checked
by two Murphi models in ``model/murphi``, which ``make model`` runs with rumur
outside CI. Both are built at the smallest size at which requests collide: two
buckets, two nodes, two contexts (and three in a second run of the pipeline
model), three requests of any table opcode and key, and four start tables
from an empty table to a full one with a chain of two nodes. The exhaustion
threshold, WALKERS, is the model's context count.

The message model lets every unit take its messages in any order and after
any delay, and a message that its receiver does not expect in its present
state is an error. It checks the rules of section Ordering under every timing.
The pipeline model advances every unit one core cycle at a time, with the
dispatch conditions and the bucket outcome table of section Dispatch, the
access order, rewrite timing and write-back of section Banks, the bus register
and PROMOTE of section Node crossbar and update bus, and the free count of
section Free lists and node allocation. Both models compare every released
response with a sequential reference in request order. They check that a node
is free, in exactly one chain or held by the one context that links or unlinks
it, and that every request is answered.

Both models pass on the rules as specified, and they show why the two rules
that the design review added are needed. Without the rule that a LOOKUP waits for an earlier PROBE on its
bucket, the message model gives the PROBE the age written back by the later
LOOKUP. Without the exhaustion rule, the pipeline model answers FULL to an
INSERT that walks a chain while a later INSERT into a full bucket without a
chain takes the last node. The run script keeps both as runs that must fail,
and the testbench runs collide and fill_full cover the two cases. The
pipeline model reaches a read taken while a rewrite is in MEM and a write-back
held behind a rewrite in CMP, and neither changes a response.

Writing the pipeline model needed a few choices that this specification
leaves open. A freed node can be allocated three cycles after the free list
takes it, as for a list that holds no other node. The reorder buffer never
fills at this size. Every arbiter starts with the last context as its last
winner, because letting each start anywhere makes the state space too large
for the five-minute limit of a run.

The models leave out configuration writes, counter reads, the init sequencer,
resets, the packet side, a moving epoch, more than one bank of each kind,
chains longer than two nodes and more than three requests. The PROBE race
therefore appears only in the message model, because in the pipeline model it
needs a fourth request to keep the node bank busy.

Sizes and margins
=================

Cells and walker count
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Part
     - Flops, plan
     - Cells, plan
     - Cells, first synthesis
   * - packet interface, FIFOs, reset control
     - 2,300
     - 5,000
     - 5,055
   * - front end, CRC, counters, init
     - 1,000
     - 5,500
     - 2,833
   * - dispatch and bucket pipeline
     - 900
     - 3,000
     - 2,716
   * - walker pool, 16 contexts
     - 4,200
     - 7,500
     - 15,338
   * - node crossbar and update bus
     - 300
     - 7,000
     - 7,283
   * - 8 banks
     - 2,600
     - 6,500
     - 9,553
   * - response paths and glue logic
     - 0
     - 2,500
     - 2,993
   * - free lists and node allocator
     - 300
     - 800
     - 2,269
   * - reorder buffer
     - 1,900
     - 6,500
     - 5,755
   * - total
     - 13,500
     - 44,300
     - 53,795

A 16:1 one-hot multiplexer costs about 9 ASAP7 cells per bit, which is why
the node crossbar carries only about 120 bits and write data uses the single
update bus. WALKERS is set at the first synthesis, within 12 to 20, to the
value that brings the placed count nearest 50,000.

The last column comes from a synthesis with the units kept apart, at
WALKERS = 16 and without timing closure. A context costs about 960 cells, not
the planned 700. The flat syntheses and placements of the runs "First
synthesis and placement" and "Balanced CRC and 12 walkers" gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - WALKERS
     - Cells after synthesis
     - Cells after placement, besides taps
   * - 16
     - 51,797
     - 58,245
   * - 12
     - 46,193
     - 51,797

Twelve, the smallest count allowed, brings the placed count nearest 50,000,
so WALKERS is 12, a local parameter of ``azulite_hle``. The workload run
confirms the full lookup rate with 12 contexts, as section Throughput shows.

Throughput
----------

The bucket pipeline takes one request per cycle, and loses a cycle only when
an update or age write-back occupies the bucket bank it needs. In the stated
workload, 30% of lookups walk past their bucket with an average of 1.5 nodes.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Result
   * - contexts busy on average
     - 0.3 walks per cycle x (2 + 4 x 1.5) cycles
     - about 2.4
   * - node reads per node bank
     - 0.3 x 1.5 reads per cycle over 4 banks
     - about 0.11 per cycle
   * - longest chain the reorder buffer covers
     - 4 + 2 + 4n cycles within 32 entries
     - about 6 nodes

Twelve contexts therefore still cover bursts, bank conflicts and chain tails,
and a longer chain at the head of the reorder buffer stalls dispatch.

The workload run of the testbench sends lookups at the full source rate, 70%
of them bucket hits and the rest one or two nodes deep, for 1.5 nodes per
overflow walk. It reports ``lookup_mlps`` over the lookups in the middle of
the run, which must reach 1,000 at 1.0 GHz, one lookup per core cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 18 30

   * - Figure
     - clk_core
     - WALKERS
     - Commit
     - Result
   * - lookup_mlps
     - 850 MHz
     - 12
     - 4a3a115
     - 850.3
   * - lookup_mlps
     - 1.0 GHz
     - 12
     - b44ef31
     - 1000.0

The testbench runs both clocks at exactly 1000 ps, so the 1.0 GHz figure holds
for one fixed phase between them.

The workload run keeps AGE_TICK at 0, so it makes no age write-back.

An age write-back takes its bucket bank for one cycle. A LOOKUP hit whose
stored age differs from the epoch therefore costs one issue cycle whenever the
next request goes to the same bucket bank, about one time in four. The
testbench does not measure this loss, because its workload keeps AGE_TICK at 0.
The full rate is reached only while stored ages are at the current epoch,
which holds with AGE_TICK at 0 or with epochs much longer than the time in
which the hot sessions are looked up.
Moving the write-back out of the read slots would remove this loss, and is an
open design question.

Register-to-register paths
--------------------------

A clk_core path from one register to the next has the period, less the setup
uncertainty, for its data delay, the capture register's setup and the 5% OCV
derates at SS. A path's delay, setup and derates do not depend on the clock,
so on the same layout every path loses 176 ps of slack between 850 MHz and
1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ps)
     - 850 MHz
     - 1.0 GHz
   * - clk_core period
     - 1176
     - 1000
   * - setup uncertainty
     - -35
     - -35
   * - left for data, setup and derates
     - 1141
     - 965

The worst clk_core paths of the signed-off 850 MHz layouts then stand as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 16 14

   * - Worst clk_core path
     - Layout, run record
     - Slack at 850 MHz
     - Data, setup and derates
     - Slack at 1.0 GHz
   * - free list N3 read_pending to walker context 5 pointer[9]
     - release 1.0, "Closing"
     - +177.4
     - 963.6
     - +1.4
   * - front end tick_count[0] to epoch[8]
     - release 1.1 with the update lock, "Update lock ECO"
     - +119.5
     - 1021.5
     - -56.5

Release 1.1's worst path misses 1.0 GHz by 56.5 ps before any work, and every
path that had less than 176 ps of slack at 850 MHz, which is every path within
57 ps of that worst one, misses too. The 1.0 GHz trial through placement
therefore lists all of them by path group and unit, not only the worst. Each
is shortened in logic or in layout, with its timing report as the reason. No
path gets an extra cycle, because the cycle counts of this specification and
of the Azulite-HLE Interface stay those of release 1.2.

The trial placed release 1.2's function at 1000 ps (run record "Trial at 1.0
GHz"). With ideal clocks, the epoch increment behind the tick compare missed by
322.3 ps, because synthesis built it as a chain of OR gates. The end of an
epoch is now computed a cycle ahead in the flag tick_last, so the 32-bit
compare and the 16-bit increment no longer share a cycle, and the epoch still
advances on the same cycles. The update bus's worst path then ran from its
target register through the bank handshake and the arbiter's enable into the
12-to-1 select of the winner's fields. The select now follows the arbiter's
pick before its enable. At the RTL freeze of release 2.0 the placed worst
clk_core slack was -36.0 ps with ideal clocks, within 5% of the period, and the
routed layout passed the sign-off's setup checks with +90.6 ps on clk_core at SS (run record
"Closing 2.0").

Compare cycle
-------------

The CMP stage has the tightest budget of the core paths, because the macro
read, the 104-bit compare, the next-pointer select and the bank response
register share one cycle. The cycle starts at the memory clock pin, which
leads the bank registers by the lead that section Hold at the macro pins
describes.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ps, at SS)
     - 850 MHz
     - 1.0 GHz
   * - clk_core period
     - 1176
     - 1000
   * - setup uncertainty
     - -35
     - -35
   * - macro read, 218 ps with 10% derate
     - -240
     - -240
   * - response register setup, about
     - -15
     - -15
   * - left for wires, compare and select, before 5% OCV
     - 886
     - 710
   * - memory clock lead, mean at SS in "Closing 1.1"
     - +86
     - +86
   * - left with that lead
     - 972
     - 796

At 850 MHz the budget did not rely on the lead. At 1.0 GHz the compare and
select keep 710 ps without it. Note that the macros have typical views only,
which serve every corner, so the read takes 240 ps at FF too, where the lead
is smallest. The logic is much faster there, and SS still decides.

The request-register-to-macro path in the MEM stage pays for the lead. It has
the period less the uncertainty, the lead and the macro's 50 ps pin setup with
its 10% derate for clock-to-output and wire, which at the lead of "Closing
1.1" is 1000 - 35 - 86 - 55 = 824 ps (1000 ps at 850 MHz). Every picosecond of
lead moves from this path to the compare cycle. The lead of release 2.0 is
therefore chosen from the slacks of both paths in the 1.0 GHz trial, within
the bounds set by hold at FF and by the insertion delay limit (section Hold at
the macro pins), and not kept from release 1.1.

On the routed layout of release 2.0 (run record "Closing 2.0"), with the flow's
aim of 60 ps at SS and at least 30 ps at FF, ``make memory-leads`` read these
figures.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - memory clock lead, mean over the memory clock pins
     - 86.1
     - 55.6
     - 48.0
   * - compare cycle, worst setup slack
     - +230.0
     - +383.2
     - +468.6
   * - request register to memory, worst setup slack
     - +234.4
     - +449.0
     - +558.5
   * - memory input pins, worst hold slack
     - +73.2
     - +36.6
     - +15.2

At SS the two setup slacks lie within 5 ps of each other, so the lead already
splits the margin evenly between them, and a longer or shorter lead would only
take from one what it gives the other. Hold at the memory pins sets the lower
bound, 30 ps at FF. The lead of release 1.1 therefore stands for release 2.0,
and the flow keeps its aims.

Hold at the macro pins
----------------------

A macro input must hold for 50 ps after the macro clock, from the typical-only
view at every corner, plus 10 ps of hold uncertainty. The 10% derate of the
macros lengthens their delays and leaves this check as it is. A bank register
next to the macro launches about 30 ps after its clock at FF, so on a balanced
tree each of the 1,696 input pins of the 16 bank macros would need a delay cell
(568 more pins sit on the free-list macros). The macro clock pins are therefore
driven ahead of the registers, by about 60 ps at SS and at least 30 ps at FF.
Hold at FF decides whether this holds, because a clock tree's delays shrink at
FF and the lead shrinks with them.

Each memory clock gate stands just outside the macro edge that holds its
clock pin, level with the pin, so the gated net is one short wire. The clock
tree stage takes the gates' clock inputs off the tree, builds the register
tree, and feeds each gate from the deepest register tree net from which the
macro pin, gate delay included, leads its bank registers by at least 60 ps at
SS and at least 30 ps at FF, each lead taken over the registers' mean clock
arrival. The gate's clock input then leads the bank registers by about 130 ps
at SS. Release 2.2 drove each memory from a BUFx12 of its own and allowed 45
ps at SS. With the slower gate that allowance put the mean lead at 64.1 ps
and 114 hold buffers on memory pins after the tree, against 59 with the 60 ps
aim and SLVT gates, whose mean lead of 73.4 ps is release 2.2's. A feed whose tree net
is driven more than 100 um away gets a BUFx12 repeater halfway. An unbuffered
feed of that length is mostly wire RC, which barely shortens at FF, while the
registers' clock comes about 40% earlier, so the memory would keep its lead at
SS and lose most of it at FF (run record "Memory hold"). A larger lead at SS
hangs the memories' buffers higher in the tree, where they load the nets that
every register shares: a 90 ps lead took 61 ps of insertion delay over the
350 ps limit (run record "Hold at its cause").

In the run "Memory clock gating" the memory pins behind their gates led their
bank registers by 76.0 ps at SS, 49.5 ps at TT and 42.8 ps at FF on average,
and 15 hold buffers sat on memory pins, all added by the tree stage's repair
on the result memories of N2 and N3 and the key memory of B3, whose feeds
had reached the top of the tree. Every memory gate's enable met its gating
check with at least 245.9 ps of setup at SS and 129.8 ps of hold at FF. In
the run "Closing 1.1" the memories led their bank registers by 85.8 ps at
SS, 54.5 ps at TT and 46.4 ps at FF on average, and 48 hold buffers sat on
memory pins, against 526 in the run "Closing" and 191 in the run "Memory
hold", which was built without the pin plan and the spare cells. You can print the leads of the
newest database at SS, TT and FF with ``make memory-leads``.

Core area and outline
---------------------

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Item
     - Plan
     - Floorplan at WALKERS = 12
   * - macro area, 20 memories
     - 17,790 um2
     - 17,790 um2
   * - standard cell area
     - 7,500 um2, estimate
     - 8,229 um2, with scan flops
   * - core area at 48% utilization
     - 52,690 um2
     - 54,298 um2 (47.9%)
   * - core at 3:2, width x height
     - 281 x 187 um
     - 286.47 x 189.54 um
   * - die, with a 2.16 um margin
     -
     - 290.79 x 193.86 um

The die height is a whole number of row pairs. The outline was sized at RTL
freeze from the measured cell area at that time, and the floorplan has taken
the die and core above as set figures since. With the 16-word request FIFO of
release 2.0 the floorplan measures 8,811 um2 of cells with scan flops, 49.0% of
the same core.

Timing at placement
-------------------

With ideal clocks, placement parasitics, 5% OCV and 10% on the macros, two
placements at the 850 MHz clock of release 1.0 gave these slacks at SS. They
rest on typical-only macro views and are estimates. The first is the run
"First synthesis and placement", at WALKERS = 16 with the bit-serial CRC-32.
The second is the run "Balanced CRC and 12 walkers", at WALKERS = 12 with the
CRC-32 as balanced XOR trees.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group, WNS (ps)
     - First synthesis and placement
     - Balanced CRC and 12 walkers
   * - clk_core
     - -188.2
     - +50.7
   * - clk_pkt
     - +81.6
     - +84.9
   * - clock crossings
     - +98.5
     - +79.7

At the first placement every failing clk_core path ran from the seed and key
registers of the front end into its bucket register, with a TNS of
-1,974.9 ps. Synthesis had kept the 104 steps of the bit-serial CRC as a chain
of selects. With the hash written as described in section Front end, the
second placement has no failing path in either clock or in the crossings.
Neither run built the clock tree, checked hold or routed the block.

Floorplan
=========

Data flows from west to east. The packet interface, the FIFOs, the front end,
dispatch and the reorder buffer sit in a strip along the west edge, next to
the request and response pins.

The macros stay upright, in R0 or MY, because their pins are M4 shapes and M4
runs horizontally. Each bank's key macro and result macro stand in one column
126 um tall. Two columns face each other across a channel that holds both
banks' logic, with the key macros at the channel mouth. The four pairs stand
side by side against the north core edge, bucket pairs to the west.
In the floorplan each column has the result macro above the key macro,
the west column of a pair in MY and the east one in R0, with a 22 um channel.
The pairs stand back to back, flush with the east core edge. Eight columns
take 8 x 16.72 = 134 um of the 286.47 um core width, the channels 88 um, and
the west strip the remaining width of about 64 um. Macros have a 2 um halo,
and rows shorter than 14 um beside them are dropped, because they would get
no taps.

The band of about 63 um south of the columns holds dispatch and the bucket
pipeline under the bucket pairs, and the walker pool, node crossbar and update
bus under the node pairs, where every channel opens. Each free list stands in
that band centred on a feed point of the chip's supply grid, because its
current is the densest in the block (section Power grid). The free lists of
N0 and N1 stand at the top of the band under their own banks, on the feed
columns at x 180 and 220 um. No feed column lies under N2 or N3, so their free
lists stand lower in the band, centred on the points (220, 20) and (260, 20),
clear of the channel mouths. Each free list faces its pins toward the middle
of its pair's channel, with 5 um kept free of cells in front of them.

Pins
====

The 266 signal pins stand where a fixed plan puts them, so that the chip can
route eight slices to the same places in every release. The plan gives each
group of ports an edge, a layer, the centre of its first pin, a pitch and an
order, and every bus runs in bit order. Centres snap to the tracks of their
layer (48 nm on M4 and M5). The Integration Guide lists every group with its
first and last position.

Packet side
-----------

A request enters the input register behind its pin, waits in the request FIFO
and leaves it eastward into the front end. A response leaves the reorder
buffer, crosses the response FIFO and reaches the output register behind its
pin. The reorder buffer fills the north half of the west strip, so the
request path lies south of the response path. In the release 1.0 build, the
request FIFO and the input registers lay at y 50 to 89 um, centred at
66.4 um, and the output registers and the response FIFO at y 121 to 155 um,
centred at 137.5 um (tenth to ninetieth percentile of the placed cells).
The request band is centred on the first figure and the response band on the
second.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Group
     - Order
     - Position on the west edge (M4)
   * - request
     - req_valid, req_ready, req_data[0] to req_data[159]
     - y 89.580 down to 43.212 um, 0.288 um pitch
   * - packet clock
     - clk_pkt, rst_pkt_n
     - y 91.500 and 92.076 um
   * - response
     - resp_valid, resp_ready, resp_data[0] to resp_data[63]
     - y 128.124 up to 146.844 um, 0.288 um pitch

Each band starts with its handshake pins at the end that faces the other
band. The ready register, the input clock gate, the tag FIFO and the output
valid register sit between the two data paths, and the handshakes have the
longest paths behind their pins, because req_valid enables the input clock
gate and resp_ready advances the tag FIFO. clk_pkt and rst_pkt_n stand
between the bands. In the release 1.0 build the packet clock's registers
were centred at y 70 um, inside the request band, and the north end of that
band is the nearest place outside both bands.

The data pitch is six M4 tracks (0.288 um) for these reasons:

* It is a whole number of tracks, so every pin of a band sits on a track
  when the first one does.
* It is just over the 0.27 um row height, so each bit's port buffer and
  register can stand in a row of their own behind the pin. The request band
  is then 46.4 um long, about as tall as the request FIFO behind it.
* The block is covered by obstructions on M1 to M7, so the chip routes the
  eight slices' buses around the blocks and turns each bit onto its pin. With
  five free tracks between two pins, a bit can come down from M5 or M6 next
  to its neighbours' vias, and the chip can space or shield the long response
  buses to the rewrite stage. The two bands still take only 65 um of the
  193.86 um edge.

Horizontal pins use M4 and vertical pins M5, as in release 1.0. They lie
above the M2 and M3 wiring that the cell pins crowd, and below M6 and M7,
which the signals share with the power straps.

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Group
     - Order
     - Position on the south edge (M5)
   * - packet test
     - test_mode, scan_in[14], scan_out[14], scan_in[15], scan_out[15]
     - x 2.988 to 20.268 um, 4.320 um pitch
   * - packet scan
     - scan_in[0], scan_out[0], scan_in[1], scan_out[1]
     - x 24.012 to 45.612 um, 7.200 um pitch
   * - core scan west
     - scan_in[2], scan_out[2] to scan_in[6], scan_out[6]
     - x 52.812 to 117.612 um, 7.200 um pitch
   * - core clock
     - scan_en, clk_core, rst_core_n
     - x 143.388 to 147.420 um, 2.016 um pitch
   * - core scan east
     - scan_in[7], scan_out[7] to scan_in[13], scan_out[13]
     - x 149.964 to 268.524 um, 9.120 um pitch

clk_core stays at the middle of the south edge, as in release 1.0, below the
root buffer of the core tree. In release 1.0 that tree had 31.5 ps of room
under the insertion limit, and its latest register lay in the east half.
scan_en drives the test enable of every scan flop through a buffer tree, so
it stands beside the clock. test_mode stands at the west end, because its
heaviest path runs through the packet reset bypass to the port gates of
req_ready and resp_valid on the west edge. With test_mode beside scan_en,
that path missed the output budget of resp_valid by 72 ps at placement in a
trial build (run record "Closing 1.1").

Each chain's scan_in and scan_out stand under its stripe of flops (section
Scan), scan_in to the west. The stripes hold equal flop counts, and the west
strip is dense with the FIFOs and the reorder buffer, so the stripes of
chains 0 to 6 are narrower than those of chains 7 to 13 and their pins
stand closer together. Chains 14 and 15 belong to the packet side and stand
at the west end. From release 2.2 chains 0 and 1 belong to the packet side
too, and their pins keep their places beside those of chains 14 and 15, at
the foot of the west strip. The pin groups packet scan and core scan west
were one group before, at the same positions.

Distances in the layout
-----------------------

The distances below are between pin and cell centres, along plus across the
edge, on the routed databases of the runs "Closing" (release 1.0) and
"Closing 1.1" (release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - From, to
     - Release 1.0
     - Release 1.1
   * - req_data pin to its input register, mean and most
     - 8.7 and 20.8 um
     - 7.5 and 17.2 um
   * - output register to its resp_data pin, mean and most
     - 12.8 and 22.3 um
     - 14.3 and 39.1 um
   * - req_valid to the input clock gate
     - 16.6 um
     - 27.4 um
   * - output valid register to resp_valid
     - 20.1 um
     - 52.1 um
   * - clk_pkt to the root buffer of its tree
     - 7.3 um
     - 29.6 um
   * - clk_core to the root buffer of its tree
     - 87.8 um
     - 81.5 um
   * - scan_in to the first flop, chains 7 to 13
     - 121 to 295 um
     - 9 to 16 um
   * - last flop to scan_out, chains 7 to 13
     - 74 to 224 um
     - 9 to 41 um
   * - scan pins to the chain ends, chains 0 to 6, 14 and 15
     - 59 to 334 um
     - 33 to 84 um

The bands hold each bus in bit order at about the distance that the pin
placer reached without order. The handshake registers sit between the bands,
so resp_valid and req_valid are further from their registers than before.
The west strip holds no scan flops south of about y 38 um, so chains 0 to 6,
14 and 15 cannot start or end closer to the south edge than that.

Timing with the plan
--------------------

The port paths keep their budgets with room to spare. The flow's timer gave
these worst slacks in functional mode on the final parasitics of both runs
named above, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port
     - Setup, release 1.0
     - Setup, release 1.1
     - Hold, release 1.0
     - Hold, release 1.1
   * - req_valid
     - +213.6
     - +206.4
     - +15.9
     - +21.4
   * - req_data
     - +363.1
     - +346.7
     - +14.7
     - +15.4
   * - req_ready
     - +320.1
     - +300.6
     - +49.0
     - +57.3
   * - resp_valid
     - +287.8
     - +262.2
     - +55.3
     - +67.2
   * - resp_data
     - +287.6
     - +273.6
     - +39.4
     - +40.2
   * - resp_ready
     - +150.4
     - +133.1
     - +18.1
     - +18.9

The sign-off of the run "Closing 1.1" read its worst clk_pkt setup at SS,
+135.4 ps, on the path from resp_ready to the tag FIFO's read index, as in
release 1.0, and its worst output hold at FF, +49.4 ps, at resp_data[28].

Clocking
========

Each clock is built as one tree with an insertion delay of at most 350 ps, to
match the neighbouring pipelines. The macro clock pins hang on the register
tree one level early, each behind its own clock gate (section Memories).
Clock gates are placed behind the wrapper hle_clock_gate on context, reorder
entry, FIFO word and bank request registers, with scan_en on the test enable.

After global placement each clock gate moves to the centre of the registers
that it clocks, so that its gated branch does not run out to the gate and
back. The memory-stage registers of each bank copy their key, row, tag and
refresh straight into the compare-stage registers, so the request and compare
gates' branches of a bank must arrive together. In release 2.0 the compare
gates of B3 and N0 to N3 stood up to 29 um from their registers below one
branch net that read up to 26 ps later routed than when the tree was
balanced, and 1,687 hold cells were added after routing. With the gates at
their registers the routed design missed hold at one endpoint (run record
"Clock gates at their registers"). The tree builder can also copy a gate
whose registers stand in two places, but its 395 copies raised the clock
network's power by 1.1 mW, so the flow makes none.

The trees are built of SLVT BUFx12 and BUFx16f buffers and routed on M4 to
M7. With BUFx8 allowed too, the tree put it on branch nets of about 34 fF,
each 40 ps at SS, and the latest register came 0.9 ps over the 350 ps limit
(run record "Closing"). In the run "Closing 1.1" the latest register of
clk_core saw its clock 311.5 ps after the pin at SS (on the falling edge,
296.9 ps on the rising one) and the mean register 263.1 ps. clk_pkt's latest
register saw it 139.8 ps after the pin and the mean register 129.7 ps.
clk_core's registers spread from 234.0 to 296.9 ps at SS. The tree builder's own model
puts the spread of the register tree at about 18 ps, and no setting of the
builder narrowed the timer's figure (run record "Hold at its cause"), so the
data-pin hold buffers pay for it.

Extraction and the hold margin
------------------------------

The flow times routed wires on the extraction that the sign-off makes. Each
stage that times routed wires (route, ECO, final, and every check on a routed
database) writes its DEF, extracts it in a separate OpenROAD session with the
seven-layer LEF and rules of the kit set-up and the cut resistances of the
flow, and reads the one SPEF file back for every corner. On release 2.4's final
DEF that file equals the sign-off's line for line. The layout tool's own
engines were seen to read long wires apart from the sign-off by up to 7 ps
(run record "Extraction correlation"), so the open tool stands in for this
step. The flow never reads the sign-off's output, and ``make correlation``
compares the two readings.

A stage fails when its file leaves a signal net out or reaches only part of
its pins, because the timer would fall back to an estimate for that net
without a word. Nets of one pin have nothing to annotate. A check of the
final database reads the final stage's file once the MD5 sum noted beside it
matches the final DEF.

The ECO stage judges hold at FF in a session of the fast corner alone, with
the constraints read after the parasitics, in the flow, functional and shift
constraints, as the sign-off times each mode at FF alone. It gives a delay
cell to each endpoint whose hold slack, which already holds the 10 ps hold
uncertainty, is under its margin, extracts again after each round that
changed the database, and judges again after its routing fixes. It fails on
any endpoint still under the margin.

The margin is the hold target at sign-off, +7.3 ps, plus the remainder: the
most that the ECO's hold session reads an endpoint above the sign-off's own
reading, among the endpoints that it reads under 15 ps at FF, matched by name.
On release 2.4's final database that is 0.850 ps, at eight data pins of B1's
result memory, so the margin is 8.2 ps. Flops differ by 0.083 ps at most, and
paths launched from ports by 0.043 ps. ``make remainder`` measures it again on
each final database against a sign-off run, and fails when the margin no
longer holds it.

Power grid
==========

The grid uses M1 and M2 followpins, M5 vertical straps, M6 horizontal straps
and M7 vertical straps. Memory power pins are M4 stripes reached from M5. The
chip feeds the block at M7 points of its 40 um grid, starting 20 um inside
the south-west corner of the die, which gives 35 feed points per rail.

The M6 straps come in VDD and VSS pairs seven times in 40 um and the M7 straps
six times, so that one pair of each layer crosses at every feed point, with
its two straps either side of the point. A feed's current then spreads into
both layers at once. On a pitch that did not divide 40 um, the nearest M6
crossing of a feed's rail could lie 6 um away, and that one M7 segment took
about 10 mV (run record "Grid on the feed points").

M6 and M7 straps may take at most 25% of their layer's tracks over the
standard cells. Both layers have a 64 nm track pitch, and a least-width wire
must keep 72 nm from a wide strap, so a strap of width w closes about
(w + 0.176 um) / 0.064 um tracks. A VDD and VSS pair repeated every P um then
takes about 2 (w + 0.176) / P of the tracks. The deck allows M6 and M7 straps
of at most 0.64 um, which leaves 0.544 um on the kit's width steps, and M5
straps come in steps of 0.096 um. M7 pairs seven times in 40 um would take
more than 25% of the M7 tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Layer
     - Strap width, spacing
     - Pair pitch
     - Share of the tracks over the standard cells
   * - M5
     - 0.216, 0.072 um
     - 5.4 um
     -
   * - M6
     - 0.544, 0.096 um
     - 5.714 um (40/7)
     - 23.68%
   * - M7
     - 0.544, 0.192 um
     - 6.667 um (40/6)
     - 21.86%

Over each memory a grid of its own places dense M5 straps across the M4 supply
stripes: 0.408 um at 1.536 um over the key and result memories, and 0.600 um
at 1.536 um over the free lists. The core's M6 runs on over the memories, so
these grids stop at M5. The grid script prints the share and the M7 strap of
each rail at every feed point, and the project's check measures the share
again on the routed layout.

The static drop must stay within 3% on each rail, which is 21 mV at the
0.7 V of the typical corner at which the power is analysed. The block is flat,
so it owns the whole 3% that the specification allows. The sign-off analysis
draws each memory's timing-view power plus an estimate for each memory, and
the standard cells' power from the workload run's activity at the signed-off
period. The estimates of 3.0, 2.0 and 1.0 mW hold at 850 MHz. Each memory is
accessed at most once a core cycle, so for 1.0 GHz each is scaled by 1000/850
and rounded up.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Memory
     - Count
     - mW each, 850 MHz
     - mW each, 1.0 GHz
     - mW in all, 1.0 GHz
   * - key (fakeram_256x128)
     - 8
     - 3.0
     - 3.53
     - 28.24
   * - result (fakeram_256x64)
     - 8
     - 2.0
     - 2.36
     - 18.88
   * - free list (fakeregfile_64x64)
     - 4
     - 1.0
     - 1.18
     - 4.72
   * - all
     - 20
     -
     -
     - 51.84 (44.0 at 850 MHz)

At 850 MHz the timing views added 57.6 mW, so the analysis drew 101.7 mW in
the memories (run record "First whole sign-off"). Apart from 0.13 mW of
leakage a memory, that part is energy per clock edge and access, so it grows
with the clock to about 67 mW. At 1.0 GHz the analysis is therefore expected
to draw about 119 mW in the memories. A free list then draws about 6.7 mW (5.7
mW at 850 MHz) from 234 um2, the densest current in the block, and the
analysis takes a memory's current at the middle of each of its M4 supply
stripes. For that reason each free list stands on a feed point (section
Floorplan).

In the run "Closing 1.1" the sign-off's static analysis read 15.0 mV (2.14%)
on VDD and 15.9 mV (2.27%) on VSS, as in the run "Closing", both at the
result memory of bank N3 at the east edge of the block, 20 um east of the last
feed column, with 115.6 mW drawn in all. The free lists, which set the worst
drop before they stood on feed points, are no longer the worst. The run
records "Grid on the feed points" and "Closing" give the steps and the
figures.

A static drop grows in proportion to the currents. At 1.0 GHz the memories
and the standard cells both draw about 1.17 times their 850 MHz power on the
same workload, so the grid of "Closing 1.1" would read about 17.6 mV (2.5%) on
VDD and 18.6 mV (2.7%) on VSS, within the 21 mV.

The sign-off's analysis of the release 2.0 layout, with the scaled estimates
and the activity of the workload at 1.0 GHz, drew 119.2 mW in the memories and
136.1 mW in all, and read 17.6 mV (2.51%) on VDD and 18.6 mV (2.66%) on VSS,
again at the result memory of N3 (run record "Closing 2.0"). The grid is that
of release 1.1, unchanged.

Memory clock power
------------------

Of the 119.2 mW that the analysis of release 2.2 drew in the memories, 51.84
mW are the estimates and 2.58 mW the timing views' leakage (0.129 mW a
macro). Nearly all of the rest is clock pin energy: 1.345 pJ on each edge of a
macro clock pin, 2.69 mW a pin at 1.0 GHz, and 64.56 mW over the 24 pins, paid
on every cycle while the clocks ran free. With the gates a pin toggles only in
the cycles in which its macro is enabled, so its power is 2.69 pJ times its
enabled edges over the run's length.

The duties below are counted on the RTL run of the workload that gives the
sign-off its activity, over the whole run (9,369 clk_core cycles at 1000 ps),
by ``make memory-duty``. A bucket bank's macros are enabled by a quarter of
the lookups and by the age write-backs, a node bank's by the walks that reach
it, and a free list's ports by the fill after reset (64 writes) and the
prefetch of the nodes that the workload's inserts take.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Clock pins
     - Pins
     - Duty, mean
     - mW, gated
     - mW, free-running
   * - bucket bank key
     - 4
     - 0.241
     - 2.60
     - 10.76
   * - bucket bank result
     - 4
     - 0.207
     - 2.23
     - 10.76
   * - node bank key
     - 4
     - 0.117
     - 1.25
     - 10.76
   * - node bank result
     - 4
     - 0.089
     - 0.96
     - 10.76
   * - free list read (rclk)
     - 4
     - 0.001
     - 0.01
     - 10.76
   * - free list write (wclk)
     - 4
     - 0.007
     - 0.07
     - 10.76
   * - all
     - 24
     -
     - 7.13
     - 64.56

The memories are therefore expected to draw 33.1 mW in the key macros
(28.24 mW of estimates, 1.03 mW of leakage and 3.85 mW of clock pin energy),
23.1 mW in the result macros (18.88, 1.03 and 3.19 mW) and 5.3 mW in the free
lists (4.72, 0.52 and 0.08 mW), 61.6 mW in all against 119.2 mW. The block is
expected at about 78.5 mW at TT (135.89 - 64.56 + 7.13 mW). The clock network
group stays about as it was, because the tree still runs every cycle up to
each gate and only the 25 fF macro pins behind the gates are gated, about 0.29
mW at 1.0 GHz. The static drop falls with the memory current.

The sign-off's analysis of release 2.3 (run record "Memory clock gating")
drew 33.27 mW in the key memories, 23.17 mW in the result memories and 5.32
mW in the free lists, 61.76 mW in all, within 0.2 mW of each figure above,
and 78.38 mW in the block. The clock network group fell from 5.35 to 5.23
mW, because the 20 memory clock buffers of release 2.2 are gone and the 24
gates draw 0.07 mW. The static drop fell to 9.9 mV (1.42%) on VDD and 10.4
mV (1.49%) on VSS, still worst at the result memory of N3.

Spare cells
===========

Groups of spare cells let a fix after tape-out change the metal layers only.
Release 1.2 connected 30 of them to add the update lock to the layout of
release 1.1 (run record "Update lock ECO"). Release 2.0 has the lock in its
RTL and uses no spare cell. The flow places the groups again, so that a later
fix can still be made in the metal layers. Each group holds the gates of a
typical small fix and one flop, all LVT so that the SLVT share does not move:

=====================  =====  ==========================================
Cell                   Count  Inputs tied to
=====================  =====  ==========================================
NAND2x1_ASAP7_75t_L    1      TIELOx1_ASAP7_75t_L
NOR2x1_ASAP7_75t_L     1      TIEHIx1_ASAP7_75t_L
INVx1_ASAP7_75t_L      2      TIELOx1_ASAP7_75t_L
AOI21x1_ASAP7_75t_L    1      TIELOx1_ASAP7_75t_L
AOI22x1_ASAP7_75t_L    1      TIELOx1_ASAP7_75t_L
OAI21x1_ASAP7_75t_L    1      TIEHIx1_ASAP7_75t_L
OAI22x1_ASAP7_75t_L    1      TIEHIx1_ASAP7_75t_L
AO22x1_ASAP7_75t_L     1      TIELOx1_ASAP7_75t_L
SDFHx1_ASAP7_75t_L     1      TIELOx1_ASAP7_75t_L (CLK, D, SI and SE)
TIELOx1_ASAP7_75t_L    1
TIEHIx1_ASAP7_75t_L    1
=====================  =====  ==========================================

The kit has no 2:1 multiplexer, so the AO22 with one of the inverters on its
select stands in for it. Outputs are left open. Both tie cells are wired
through the group, so a fix can also take a constant from it.

A spare gate inserted into a path adds its own delay and a detour of twice
its distance d from the path. The flow's signal wire model gives 0.173 fF and
32 ohm per um, and an x1 LVT gate at SS takes about 25 ps plus 5.1 ps per fF
(AO22x1). The detour then costs about 25 + 0.88 (2d) + 0.0028 (2d)^2 ps.
The grid below was sized at 850 MHz, where this stays within a tenth of the
clk_core period (118 ps) up to d = 40 um. At 1.0 GHz a tenth of the period
(100 ps) is reached at d = 35 um. A fix of a few gates and maybe a flop fits
in one group, and every cell should have at least two groups within reach, so
that a fix can take a second flop or more gates.

The grid has a column every 27.82 um, half the pitch of the bank pairs
(2 x 16.72 + 22 + 0.2 um), anchored on the middle of the westmost channel.
Every other column therefore runs up the middle of a channel, and the columns
between them stand on the back-to-back memory columns, where only the band
under the pairs has room. Five rows share the core height at 37.908 um. A
point of the west strip or the band is then at most 13.91 + 18.95 = 32.9 um
from a group, and a point in a channel at most 11 + 18.95 = 30 um. A group
that meets a memory, its 2 um halo or a free list's pin room moves along its
row by at most half a column pitch, and is left out otherwise. The column beside bank B0 moves about 4 um west, out
of its halo, in the three rows above the band, which keeps the east edge of
the west strip within reach.

This gives 43 groups of 12 cells, 516 cells in all (about 1% of the block),
of 59 um2. Seven groups moved along their row, and 12 grid points on the
memories were left out. Measured on the placed layout of the trial build of
the spare cells on release 1.0 (run record "Closing 1.1"), every point of the
standard-cell area lies within 36.3 um of a group (under the free list of N3,
where a group moved 11 um east), and 92% of the area has a second group
within 40 um. The rest lies along the core edges and at the north ends of the
channels, where the second group is up to 66 um away. The groups are placed after global placement and
scan stitching and legalized with the rest, and then fixed (FIRM), so later
legalizations leave them where they are. Their gates, tie cells and tie nets
are marked dont_touch, so the optimizer neither removes nor resizes them. The
flops are left free, because the tree builder stops on a flop that it may
not touch (ODB-0370). A spare flop's clock is tied low, so it is no clock
tree sink, and the clock tree stage leaves spare flops out of the scan
chains by name. The project's checks hold every spare cell of the newest
database to the cell, place and nets that placement gave it, and fail on a
spare flop in a chain. On an ECO's build they take the spares that the ECO
connected, with their new nets, as the expected values.

Note that the clock tree reacts to the groups, although they are no sinks.
Legalizing them moves a few hundred logic cells by less than a micrometre,
and the tree builder then builds a different tree. In the run "Closing 1.1"
the latest clk_core register saw its clock 311.5 ps after the pin at SS,
within the specification's 350 ps, and the run record "Closing 1.1" gives the
trial builds that led there.

Threshold voltage
=================

The base library is LVT. SLVT is used only on critical paths, and on at most
25% of instances, for the chip's leakage budget.

Scan
====

The design has full scan with 16 chains, and no chain crosses a clock
domain. After the floorplan, 12,859 flops are swapped for their scan twins,
keeping the inverted output, so the chains invert. The 62 synchronizer and
reset-synchronizer flops are not scanned, and no chain ends on a
synchronizer. Chain i always runs from scan_in[i] to scan_out[i], both on the
south edge.

The request FIFO holds 16 words of 155 bits from release 2.0, 2,480 storage
flops, so clk_pkt clocks 3,071 scan flops and clk_core 11,034. Release 2.2
gives clk_pkt four chains (14, 15, 0 and 1, from west to east) and clk_core
twelve (2 to 13), which is the split that makes the longest chain shortest,
at most 920 flops.

The chains are stitched twice. They are first stitched by location after the
first global placement, in vertical stripes of equal count, and CI holds them
on the placed design to one clock each and to at most 920 flops.
Each chain runs north through the west half of its stripe and back south
through the east half, so that it starts and ends near its own pins (section
Pins). The clock tree does not exist yet at that point, so
neighbours in a chain often hang on different leaf buffers, and each such link
would need hold delay cells.

The clock tree stage therefore stitches the chains again once the tree is
built and the memories hang on it, before timing repair. Each domain is cut
into stripes of equal flop count that take whole leaf clock nets in the order
of their mean x, and a leaf at the edge of two stripes is split between the
two chains. A net below a clock gate counts as a leaf. Within a chain the
leaves follow each other depth first through the tree, so that neighbouring
leaves share as much of the tree as the stripe allows, and the flops of one
leaf follow a nearest-neighbour walk from the previous flop. The chain starts
on the leaf nearest its scan_in and ends on the leaf nearest its scan_out,
whose flops are walked back from that pin. Between them it takes the west
half of its leaves, southern branches first, and then the east half,
northern branches first.

A link between two leaves whose hold slack before repair is under 10 ps gets a
lock-up latch (DLLx1_ASAP7_75t_L, named scan_lockup_N). The 10 ps are the
flow's 5 ps hold margin plus about 5 ps that global routing of the tree takes
from one such link in ten. The latch is placed beside the launching flop,
clocked from that flop's leaf net, and transparent while the clock is low. It
holds the launched bit through the high phase, so a capture flop whose clock
arrives later still takes the old bit. The latch adds no bit to the chain.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Chains
     - Flops per chain, after the tree
     - Lock-up latches
   * - clk_core
     - 12, index 2 to 13
     - 919 and 920
     - 116
   * - clk_pkt
     - 4, index 14, 15, 0 and 1
     - 767 and 768
     - 49

The figures are from the run "Balanced scan chains" (release 2.2), in which
756 links ran between leaves and 165 of them got a lock-up latch. After the
restitch the own scan checks of the sign-off build hold the traced chains to
one clock each and to at most 920 flops, and shift every chain end to end.
In the run "Closing 1.1" (release 1.1), 749 links ran between leaves and 184
of them got a lock-up latch, against 120 in the run "Closing", because the
chains then began to start and end at their own pins. That run's routed
database held 1,003 hold buffers, 111 of them on scan links, where the run
"Grid and ports", stitched at placement only, held 9,580 with 6,681 on scan
links. A load of the longest chain of release 2.2 takes 920 cycles, 9.2 us at
the 100 MHz shift clock, as in release 1.1, against 15.4 us in releases 2.0
and 2.1.
