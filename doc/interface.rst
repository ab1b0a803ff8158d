======================
Azulite-HLE Interface
======================

Azulite-HLE is one slice of the session lookup of a carrier-grade NAT. It
holds a chained hash table of up to 2,048 sessions, each an IPv4 five-tuple
key with a 48-bit translation and a 16-bit age. You send requests on a
160-bit valid/ready stream, and the slice answers each of them on a 64-bit
valid/ready stream, in request order. A miss is answered like any other
request and left to the slow path outside the slice. The same streams carry
configuration writes and counter reads. Everything below is seen at the ports,
and the testbench and the reference model are written from it.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 10 62

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - clk_pkt
     - in
     - 1
     -
     - Packet clock, 1.0 GHz
   * - rst_pkt_n
     - in
     - 1
     - async
     - Packet-side reset, active low
   * - req_valid
     - in
     - 1
     - clk_pkt
     - A request is offered on req_data
   * - req_data
     - in
     - 160
     - clk_pkt
     - Request word
   * - req_ready
     - out
     - 1
     - clk_pkt
     - The slice takes a request at the next rising edge
   * - resp_valid
     - out
     - 1
     - clk_pkt
     - A response is offered on resp_data
   * - resp_data
     - out
     - 64
     - clk_pkt
     - Response word
   * - resp_ready
     - in
     - 1
     - clk_pkt
     - The receiver takes the response at the next rising edge
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - test_mode
     - in
     - 1
     -
     - Scan test mode, 0 in functional operation
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs

Clocks and transfers
====================

clk_core and clk_pkt both run at 1.0 GHz (period 1000 ps). The two clocks
come from different sources and are asynchronous, and the slice makes no
assumption about their phase or about which of them is slightly faster. All
six stream signals belong to clk_pkt.

A transfer happens at a rising edge of clk_pkt at which valid and ready are
both high. The slice samples req_data only at a request transfer, so you may
change or withdraw an offered request before it is taken. req_ready is driven
by a register and never depends on req_valid in the same cycle.

Once resp_valid is high, it stays high and resp_data stays unchanged until the
response is taken. The only exception is a packet reset, which withdraws the
response (see `Packet reset alone`_).

Requests
========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - req_data bits
     - Field
   * - 159:155
     - tag, returned unchanged with the response
   * - 154:152
     - opcode
   * - 151:120
     - INSERT: new address of the translation
   * - 119:104
     - INSERT: new port of the translation
   * - 135:104
     - CFG_WRITE: write data
   * - 103:72
     - key: source address
   * - 71:40
     - key: destination address
   * - 39:24
     - key: source port
   * - 23:8
     - key: destination port
   * - 7:0
     - key: protocol, or the CFG_WRITE address, or the CNT_READ index

Bits that an opcode does not use are ignored. The tag is never interpreted,
so tags may repeat.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Opcode
     - Name
     - Action
   * - 0
     - LOOKUP
     - Find the key, return its translation and refresh its age
   * - 1
     - INSERT
     - Add the key with its translation
   * - 2
     - DELETE
     - Remove the key
   * - 3
     - PROBE
     - Find the key and return its age, without refreshing it
   * - 4
     - CFG_WRITE
     - Write a configuration register
   * - 5
     - CNT_READ
     - Read a counter
   * - 6, 7
     - reserved
     - Answered with BAD_OP, no effect

Responses
=========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - resp_data bits
     - Field
   * - 63:59
     - tag of the request
   * - 58:56
     - status
   * - 55:48
     - nodes, the number of overflow-node key words the request read,
       saturating at 255
   * - 47:0
     - data, zero unless the table of outcomes says otherwise

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The request did what it asked for (for LOOKUP and PROBE, a hit)
   * - 1
     - MISS
     - The key is not in the table
   * - 2
     - EXISTS
     - INSERT of a key that is already present
   * - 3
     - FULL
     - INSERT that needs a node when none is free
   * - 4
     - BAD_OP
     - Reserved opcode, unknown register address or counter index
   * - 5
     - ABORT
     - The request was dropped by a core reset
   * - 6
     - LOCKED
     - INSERT or DELETE while the update lock is set

Every accepted request gets exactly one response, in request order, with its
own tag. The only exception is a packet reset, after which the slice gives no
response for the requests that were outstanding.

Hash
====

The bucket of a key is taken from a CRC-32 of the 104-bit key with the
reflected polynomial 0xEDB88320. The register starts at HASH_SEED, the key is
fed from bit 0 upward, and there is no final inversion:

.. code-block:: text

   crc = HASH_SEED
   for i in 0 .. 103:
       feedback = crc[0] xor key[i]
       crc = crc >> 1
       if feedback:
           crc = crc xor 0xEDB88320
   bucket = crc[9:0]

With the reset seed 0xFFFFFFFF this equals the standard CRC-32 (as in zlib) of
the 13 key bytes, least significant byte first, with its final inversion
undone. Bucket bits 9:8 select the bucket bank and bits 7:0 the row. The
following values can be used to check a model.

.. list-table::
   :header-rows: 1
   :widths: 36 14 26 12 12

   * - Key (source, destination, protocol)
     - HASH_SEED
     - key as hex
     - crc
     - bucket
   * - all zero
     - 0xFFFFFFFF
     - 00000000000000000000000000
     - f08bb97d
     - 381
   * - 10.0.0.1:1234, 192.168.1.1:80, 6
     - 0xFFFFFFFF
     - 0a000001c0a8010104d2005006
     - 44f3ccdd
     - 221
   * - 172.16.5.9:53000, 8.8.8.8:53, 17
     - 0xFFFFFFFF
     - ac10050908080808cf08003511
     - b371e7d6
     - 982
   * - 10.0.0.1:1234, 192.168.1.1:80, 6
     - 0x00000000
     - 0a000001c0a8010104d2005006
     - b47875a0
     - 416
   * - 10.0.0.1:1234, 192.168.1.1:80, 6
     - 0x12345678
     - 0a000001c0a8010104d2005006
     - 3c214cee
     - 238

Table
=====

The table has 1,024 buckets and 1,024 overflow nodes, 2,048 entries in all. A
key is stored either in its own bucket or in a node on the chain that hangs
from that bucket. The buckets sit in four bucket banks of 256 rows, and the
nodes in four node banks of 256 rows. A node pointer is 10 bits wide, with the
node bank in bits 9:8 and the row in bits 7:0.

Each bucket and node has a key word and a result word.

.. list-table:: Key word
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Field
   * - 127
     - valid
   * - 126
     - next valid
   * - 125:116
     - next pointer
   * - 115:104
     - reserved, written as zero
   * - 103:0
     - key

.. list-table:: Result word
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Field
   * - 63:48
     - age
   * - 47:0
     - translation (new address in 47:16, new port in 15:0)

A chain is ordered from the newest node to the oldest, because INSERT adds its
node at the head. A bucket whose valid bit is clear never has a chain (see
DELETE below), so a LOOKUP of a key whose bucket is empty reads no node.
The nodes field of a table request therefore follows from the request order
alone, and the model can predict it.

Table operations
================

Each request sees the table as all earlier requests left it. The walk of a
request reads the bucket and then follows the chain while next valid is set,
until it finds the key or the chain ends. In the table below, k is the depth
of the node that holds the key (1 for the chain head) and n is the length of
the chain. The INSERT and DELETE rows other than LOCKED apply while the update
lock is clear (see `Update lock`_).

.. list-table::
   :header-rows: 1
   :widths: 11 25 9 8 17 30

   * - Request
     - Case
     - Status
     - nodes
     - data
     - Change to the table
   * - LOOKUP
     - key in the bucket
     - OK
     - 0
     - translation
     - age set to the epoch
   * - LOOKUP
     - key in node k
     - OK
     - k
     - translation
     - age set to the epoch
   * - LOOKUP
     - key absent
     - MISS
     - n
     - 0
     - none
   * - PROBE
     - key in the bucket or node k
     - OK
     - 0 or k
     - age in 15:0
     - none
   * - PROBE
     - key absent
     - MISS
     - n
     - 0
     - none
   * - INSERT
     - key present in the bucket or node k
     - EXISTS
     - 0 or k
     - 0
     - none, the stored translation and age are kept
   * - INSERT
     - key absent, bucket valid clear
     - OK
     - 0
     - 0
     - key stored in the bucket with age set to the epoch
   * - INSERT
     - key absent, bucket valid set, a node free
     - OK
     - n
     - 0
     - key stored in a new node at the chain head with age set to the epoch
   * - INSERT
     - key absent, bucket valid set, no node free
     - FULL
     - n
     - 0
     - none
   * - INSERT
     - lock set, any key
     - LOCKED
     - 0
     - 0
     - none
   * - DELETE
     - key in the bucket, no chain
     - OK
     - 0
     - 0
     - bucket valid cleared
   * - DELETE
     - key in the bucket, chain present
     - OK
     - 1
     - 0
     - head node (key, result and next pointer) copied into the bucket, head
       node freed
   * - DELETE
     - key in node k
     - OK
     - k
     - 0
     - node removed from the chain and freed
   * - DELETE
     - key absent
     - MISS
     - n
     - 0
     - none
   * - DELETE
     - lock set, any key
     - LOCKED
     - 0
     - 0
     - none
   * - CFG_WRITE
     - address 0 to 3
     - OK
     - 0
     - 0
     - see `Configuration registers`_
   * - CFG_WRITE
     - address above 3
     - BAD_OP
     - 0
     - 0
     - none
   * - CNT_READ
     - index 0 to 9
     - OK
     - 0
     - counter value
     - none
   * - CNT_READ
     - index above 9
     - BAD_OP
     - 0
     - 0
     - none
   * - 6, 7
     - any
     - BAD_OP
     - 0
     - 0
     - none

Which node bank supplies a new node, and which node, is left to the slice. It
is not visible at the ports.

DELETE of a bucket entry that has a chain moves the head node into the bucket.
The keys that were at depth 2 to n then sit at depth 1 to n-1, and the next
request that finds one of them reports one node less. Without this copy a
chain could hang from an empty bucket and hold nodes that no bucket entry
needs, so a table under steady insert and delete churn would reach FULL near
1,657 sessions instead of about 1,886.

Ages
----

The age of an entry is the epoch of its INSERT or of its last LOOKUP hit. The
epoch is a 16-bit counter that wraps. It is 0 after a core reset, and with
AGE_TICK set to N (not zero) it advances by one every N core cycles. A
LOOKUP hit writes the age only when it differs from the current epoch.

A write to AGE_TICK takes effect between its acceptance and its response.
Because the epoch moves with core cycles, a checker cannot know the exact
value that an INSERT or LOOKUP wrote. For a PROBE hit, allow every epoch from
the acceptance of the last earlier INSERT or LOOKUP hit of the entry to the
response of that INSERT or LOOKUP. When several LOOKUP hits of the entry were
in the slice at the same time, any of them may have written the age last, so
the range runs from the acceptance of the earliest of them to the response of
the last. Compare epochs modulo 65,536. With AGE_TICK at 0 the epoch stands
still and ages are exact.

Configuration registers
=======================

A CFG_WRITE writes bits 135:104 of the request to the register addressed by
bits 7:0. Registers cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - Register
     - Address
     - Reset value
     - Effect of a write
   * - HASH_SEED
     - 0
     - 0xFFFFFFFF
     - Sets the CRC-32 start value and clears the table
   * - AGE_TICK
     - 1
     - 0
     - Sets the number of core cycles per epoch (0 holds the epoch) and
       restarts the cycle count of the current epoch, whose value is kept
   * - TABLE_CLEAR
     - 2
     - none
     - Clears the table, the data is ignored
   * - UPDATE_LOCK
     - 3
     - 0
     - Bit 0 of the write data (req_data bit 104) sets the lock (1) or
       clears it (0), and bits 31:1 are ignored

Clearing the table empties all buckets and returns all nodes to the free
lists. It takes about 260 core cycles and completes before the CFG_WRITE is
answered. The configuration registers, the update lock among them, and the
counters survive a clear.

A CFG_WRITE takes effect after all earlier requests have been answered by the
core and before any later request is hashed. Later requests therefore use the
new seed and see the cleared table.

Update lock
-----------

The update lock freezes the table so that the control plane can copy it with
LOOKUP and PROBE, for example to a standby slice. While the lock is set:

* Every INSERT and every DELETE is answered LOCKED with nodes and data at 0,
  whatever the table holds, and leaves the table, the free lists and the ages
  unchanged. A DELETE of an absent key is answered LOCKED too, so its status
  shows the lock and not the table.
* LOOKUP, PROBE, CNT_READ and every CFG_WRITE behave as they do with the lock
  clear. A LOOKUP hit still refreshes the age of its entry.
* A write to HASH_SEED or TABLE_CLEAR still clears the table, and the lock
  stays set.

Like every CFG_WRITE, a write to UPDATE_LOCK is seen by every later request
and by no earlier one. With the lock clear, an INSERT accepted before a write
of 1 is therefore never answered LOCKED, and an INSERT accepted after the
response to that write always is, until a write of 0 or a core reset clears
the lock. A LOCKED INSERT or DELETE still waits at dispatch behind earlier
requests on its bucket, as every INSERT and DELETE does, and counter 9 counts
those cycles.

Counters
========

The ten counters are 48 bits wide, wrap, and are read with CNT_READ at the
index below. A table request is counted once, when the core releases its
response in order. A request that is answered with ABORT is never counted. A
request whose response is lost to a packet reset is still counted, because the
core released it.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Index
     - Counter
     - Counts
   * - 0
     - lookups
     - LOOKUP, any status
   * - 1
     - lookup hits
     - LOOKUP answered OK
   * - 2
     - inserts
     - INSERT, any status
   * - 3
     - insert EXISTS
     - INSERT answered EXISTS
   * - 4
     - insert FULL
     - INSERT answered FULL
   * - 5
     - deletes
     - DELETE, any status
   * - 6
     - delete misses
     - DELETE answered MISS
   * - 7
     - probes
     - PROBE, any status
   * - 8
     - overflow node reads
     - the sum of the nodes fields of released table responses
   * - 9
     - dispatch stall cycles
     - core cycles in which a table request waits at dispatch and cannot be
       issued

CFG_WRITE, CNT_READ and BAD_OP requests count nowhere. A LOCKED INSERT counts
in counter 2 only and a LOCKED DELETE in counter 5 only, and both add 0 to
counter 8. A CNT_READ returns the counter with all earlier requests included
and no later one. Counter 9 depends on timing, so a test can only check that
it grows under load. The counters are cleared by a core reset only.

Capacity and FULL
=================

The slice holds at most 2,048 sessions, but a key can only use its own bucket
or a node, so uniformly hashed keys reach FULL earlier. When you fill an empty
table with random keys, the first FULL is expected near 1,886 sessions, with
about 160 buckets still empty, and 200 random fills give a first FULL between
1,848 and 1,913 sessions. Under insert and delete churn the first FULL stays
near 1,886, because DELETE never leaves a chain behind an empty bucket. The
testbench compares each status with the reference model, so the exact count
of a run is the model's.

FULL is an ordinary outcome. An INSERT gets FULL exactly when, in request
order, the update lock is clear, the INSERT needs a node and all 1,024 nodes
are in use. A node freed by an earlier DELETE counts as free for all later
INSERTs.

Ordering
========

Responses leave in request order, and each outcome equals the outcome of
running the requests one at a time in that order. Inside the slice, requests
on different buckets run in any order, and LOOKUPs of one bucket run side by
side. The table below lists the places where requests meet and what you will
see.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Where they meet
     - Requests
     - Outcome at the ports
   * - one bucket
     - INSERT, DELETE or PROBE with any other request
     - as in request order
   * - one bucket
     - LOOKUP with LOOKUP
     - as in request order, they run together
   * - one entry
     - two LOOKUP hits in the slice at once
     - same translations as in request order, the age left is the one
       written by either hit
   * - one entry
     - PROBE before or after LOOKUP
     - as in request order, the PROBE returns the age the earlier requests
       left
   * - one node
     - DELETE that frees it, later INSERT that takes it
     - as in request order, the node can be reused at once
   * - the free lists
     - INSERTs and DELETEs on different buckets near exhaustion
     - FULL as in request order, which node is taken is free
   * - the counters
     - CNT_READ and table requests
     - as in request order, except counter 9
   * - the registers
     - CFG_WRITE and any request
     - earlier requests use the old value, later ones the new value
   * - the update lock
     - UPDATE_LOCK write and INSERT or DELETE
     - earlier requests use the old value, later ones the new value
   * - the update lock
     - UPDATE_LOCK write outstanding at a packet reset
     - the lock holds the old or the new value (see `Packet reset alone`_)
   * - the banks, contexts and update bus
     - requests on different buckets
     - order inside the slice is free, results as in request order

Throughput and latency
======================

The slice takes one request per core cycle. Only LOOKUP streams are held to
this rate. A PROBE, INSERT or DELETE waits for earlier requests on its bucket,
an update takes cycles of its bucket bank, and each CFG_WRITE and CNT_READ
waits until every earlier request has left the core, so streams of these run
slower. With resp_ready held high and a request offered at every clk_pkt edge,
it sustains 1,000 M lookups/s, one per core cycle, for a table in which 70% of
lookups hit in their bucket and an overflow walk reads 1.5 nodes on average.
The testbench workload run reports the measured rate as lookup_mlps, which
must be at least 1,000. The rate holds while the stored ages are at the
current epoch, as with AGE_TICK at 0. A LOOKUP hit that must write back its
age can cost one cycle.

A chain hop takes at most 4 core cycles when no other request contends for the
banks. You can check this at the ports on an otherwise idle slice, measuring
each LOOKUP from its acceptance to its response. Each node that a LOOKUP reads
adds at most 4 core cycles, and the handoff to a context and its completion
add at most 2 more. A LOOKUP that reads k nodes (k of 1 or more) is therefore
answered at most 4k + 2 core cycles later than a LOOKUP that hits in its
bucket. Allow one cycle of each clock for the two clock crossings.

Back-pressure
=============

A request is outstanding from its transfer until its response is taken. The
slice never has more than 64 requests outstanding. req_ready is low in these
cases:

* 64 requests are outstanding.
* The request buffer has no room for another word.
* Either reset is asserted.
* The core is clearing the table after a core reset.
* The core is finishing the requests it had taken before a packet reset.

req_ready can therefore close before 64 requests are outstanding, for example
when you hold resp_ready low and the buffers inside the slice fill. You may
hold resp_ready low for any time, and no response is lost or repeated.

Resets
======

Both resets are active low and asynchronous. At start-up you hold both low for
at least 10 cycles of each clock. After both are released, the core clears the
table, and then req_ready opens. The first request then sees an empty table,
HASH_SEED 0xFFFFFFFF, AGE_TICK 0, the update lock clear, epoch 0 and all
counters at 0. No port completes a transfer while the logic behind it is in
reset or clearing the table after a reset.

Core reset alone
----------------

When rst_core_n falls while rst_pkt_n stays high, the core drops everything
at once. The table, the counters and the configuration, the update lock
included, return to their reset state.

The packet side closes req_ready at a clk_pkt edge within 4 clk_pkt cycles
of the reset's assertion. A request taken before that edge is answered.
A response that is already offered on resp_data when the packet side sees the
reset stays offered, unchanged, until it is taken. All other outstanding
requests are answered with ABORT, in order and with their tags, with nodes and
data at 0. Once an ABORT has appeared, all later responses up to the
reopening of req_ready are ABORTs. Whether a request accepted before the
reset, or at one of the first four clk_pkt edges after it, gets its normal
response or ABORT depends on the phase of the clocks, and a checker must
accept either.

req_ready opens again after rst_core_n is released, the table clear has
finished, and the last ABORT has been taken. The first
request accepted then sees the same state as after start-up.

Packet reset alone
------------------

When rst_pkt_n falls while rst_core_n stays high, req_ready and resp_valid go
low at once. A transfer at an edge at which rst_pkt_n is low does not count on
either side, because the packet reset also resets the parser and the rewrite
stage. The slice forgets the outstanding requests and gives no response for
them.

The core stops taking requests, lets each request it has already taken finish,
and discards their responses. A request is either carried out whole or not at
all. The requests carried out are the oldest outstanding ones, in request
order, and how many they are is not visible at the ports. The table, the
configuration and the counters are kept.

The update lock is kept too, but an outstanding write to UPDATE_LOCK may have
been carried out or dropped, so the lock is as the completed requests left it.
Write UPDATE_LOCK again after the reset if you need a known value. A checker
that sent a lock write before the reset must accept either value and take it
from the first INSERT or DELETE after req_ready opens. A LOCKED INSERT leaves
no trace in the table but counts in counter 2, so a checker that settles the
outstanding INSERTs from the table must take the LOCKED ones from counter 2.

req_ready opens again after rst_pkt_n is released and the core is idle. The
first request accepted then sees the table as the completed requests left it,
and no earlier request counts as outstanding.

Scan and test inputs
====================

In functional operation you hold scan_en and test_mode at 0. scan_in is not
used by the RTL, and scan_out is 0 in the RTL. The 16 scan chains are inserted
during layout, so in the netlist scan_in and scan_out connect to the chains.
Scan shift runs at 100 MHz on both clocks with scan_en and test_mode at 1.
With test_mode at 1 the internal resets follow rst_core_n and rst_pkt_n
directly, so that the scan test controls them.

Changes from release 1.2
========================

Release 2.0 runs clk_core faster. The function, ports, formats, registers,
outcomes and cycle counts are those of release 1.2, so every latency given in
core cycles is shorter in time. The request buffer is deeper, so more requests
enter the slice before req_ready closes under back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 2.0
   * - clk_core
     - 850 MHz (1176 ps)
     - 1.0 GHz (1000 ps)
   * - sustained rate (lookup_mlps)
     - 850 M lookups/s
     - 1,000 M lookups/s
   * - requests accepted with resp_ready held low, at most
     - 52
     - 60, because the request buffer holds 16 words instead of 8
