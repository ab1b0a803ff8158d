First synthesis and placement
=============================

The whole RTL was synthesized with 16 walkers and taken through placement to count cells by unit and to see
which paths set the clock.

Synthesis gave 51,797 cells (13,841 registers) and 25,682 um2, of which 17,790 um2 are macros. A build that keeps
the units apart counted:

==========================  ======
Unit                        Cells
==========================  ======
walker pool, 16 contexts    15,338
banks, 8                     9,553
reorder buffer               5,755
node crossbar                4,082
update bus                   3,201
front end                    2,833
dispatch                     2,716
FIFOs, both                  2,868
packet interface             2,104
free lists and allocator     2,269
==========================  ======

A context costs about 960 cells, not the planned 700. Placement brought the count to 58,245, so 12 walkers
(about 3,800 cells fewer) land nearest the planned 50,000.

Placed timing missed clk_core by 188 ps (TNS -1,975 ps). Every failing path ran from the popped key and the
hash seed into the bucket register of the front end::

  u_core.u_front_end.hash_seed[*] -> u_core.u_front_end.fe_bucket[*]   slack -188.2 ps

The CRC-32 was written as the bit-serial loop of its definition. Synthesis kept the 104 steps as a chain of
selects instead of an XOR tree.

Fix: the CRC is linear, so each bucket bit became an XOR of a fixed set of key bits (a constant mask) and of a
seed term that is computed once when HASH_SEED is written. A simulation of 20,000 random keys and seeds gave the
same bucket as the bit-serial function for every one. WALKERS was set to 12 (see the next run).
