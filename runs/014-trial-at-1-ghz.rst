Trial at 1.0 GHz
================

This trial asks where release 1.2's function stands with clk_core at 1000 ps. Commit b44ef31 holds the
update lock in rtl/ and the 1.0 GHz constraints (the core period, the 500 ps bound on the Gray pointer
crossings), with the scan flops, clock gates, 5% OCV and the specification's uncertainties as before.
``make flow THREADS=8`` built it from synthesis to GDS and views in 5.7 minutes. Timing is at SS on the
flow's constraints, with ideal clocks at placement. The build was then judged by the whole sign-off.

Synthesis and placement
-----------------------

Synthesis now aims at 1000 ps. It gave 44,490 cells, 12,922 of them registers, with WALKERS at 12 as in
release 1.1. The floorplan measured 48.0% utilization against the fixed outline.

::

  place: clk_core       WNS   -322.3 ps  TNS     -983.9 ps  over 24393 endpoints
  place: clk_pkt        WNS     -1.6 ps  TNS       -1.6 ps  over 5602 endpoints

Only two clk_core endpoints lay within 57 ps of the worst, epoch[15] and epoch[14] of the front end. The
release 1.1 sign-off had the same path shape as its worst (tick_count to epoch, +119.5 ps at 1176 ps).
Here synthesis built the epoch increment behind the 32-bit tick compare as a chain of OR gates, 1,258 ps
from epoch[0] to epoch[15]. ``scripts/worst_paths.tcl`` listed every endpoint within 57 ps of +0 ps as
well, by unit and path shape, worst first:

======  =========  =========================================================================
Slack   Endpoints  Path shape (start unit to end unit)
======  =========  =========================================================================
-322.3  15         front end to front end (epoch increment behind the tick compare)
-14.0   12         walker contexts to the update bus (state to target)
-8.2    3          free lists to the node allocator (stored to free_count)
-3.7    33         dispatch to the counters (active slots to the stall counter)
+27.8   69         dispatch to the front end (active slots to the pop registers)
======  =========  =========================================================================

Clock tree, routing and sign-off
--------------------------------

Timing repair after the clock tree mended every path above. The memory clocks led their bank registers
by 86.5 ps at SS and 46.6 ps at FF, as the flow aims.

=====================  =========  ==========  =========  =======================================
Stage                  clk_core   clk_pkt     hold       other
=====================  =========  ==========  =========  =======================================
clock tree             +41.7      +68.6       +7.4 FF    667 hold cells, SLVT 2.4%
routed                 +98.1      +106.1      -1.0 FF    overflow 0, 0 routing violations
ECO stage, final       +98.1      +106.1      +8.5 FF    52,659 cells (516 spare), SLVT 3.0%
=====================  =========  ==========  =========  =======================================

On the final database ``make memory-leads`` gave the memory paths at 1000 ps:

==============================  =======  ========
Path                            SS       FF
==============================  =======  ========
compare cycle, setup            +266.0   +481.7
request register to memory      +208.8   +556.8
memory pin hold                 +74.5    +15.9
memory clock lead (mean)        85.1     46.1
==============================  =======  ========

The whole sign-off (``signoff run signoff/azulite_hle.toml`` on this build) read these figures:

==========================================  ======================================
Figure                                      Sign-off of the trial build
==========================================  ======================================
setup, func, SS / TT / FF                   +105.6 / +274.5 / +310.6 ps
setup, shift, SS                            +367.3 ps (the pointer bounds)
hold, both modes, FF / TT / SS              +8.1 / +15.9 / +29.1 ps
clk_core mean arrival at SS                 251.7 ps
IR drop                                     2.66% (18.6 mV), 119.2 mW in the memories
power at TT                                 135.6 mW
placed cells                                52,659, utilization 50.1%
wire length                                 773,562 um
DRC, router violations                      0, 0
==========================================  ======================================

It passed slack in both modes at SS, TT and FF (39 of 39 items), with clocks, electrical, crossings,
equivalence, gate-level simulation, placement, routing, the grid, DRC and LVS. It failed the bench on one run, ``test=lock``,
which stopped on its watchdog with 60 requests outstanding, and coverage and mutants, which need every
run to pass, and the rtl check and the record. The bench and the rtl check had read the working tree's
RTL, which by then held the 16-word request FIFO of commit 3678197, so they judged other RTL than the
layout's; the run "Closing 2.0" gives the cause of the lock run's stop. The record failed because the
figures moved from release 1.2's (the period among them).

What followed
-------------

* Commit b1a40dc computes the end of an epoch a cycle ahead in the flag tick_last, so the tick compare
  and the epoch increment no longer share a cycle. The epoch advances on the same cycles, which the
  assertion tick_last_in_step checks in every bench run. A copy that set the flag a cycle early failed
  five runs (reset_core, collide, cfg, misc and lock) on the assertion, and the change itself, on the
  8-word request FIFO, passed all twelve.
* The own throughput check passed at 0.99 and 1.01 ns, but the derivation of the FIFO loops
  (Azulite-HLE Design Specification, section FIFO loops at a 1:1 clock ratio) found that the request
  FIFO needs 9 words at the worst phase with a late synchronizer, and a run at the bench's phase with
  one more synchronizer stage reached only 900.0 M/s with 8 words. Commit 3678197 deepens it to 16
  words, and the check gained that run (commit 4df5f9e).
* Placed at commit 9746ec1 (both changes), clk_core stood at -51.3 ps with ideal clocks, from the
  update bus's target register through the bank handshake, the arbiter's enable and the 12-to-1 select
  into bus_res_word. Commit 81a7d5d selects the winner's fields by the arbiter's pick, before the
  enable. Placed at that commit, clk_core stood at -36.0 ps, within 5% of the period, on a path from a
  walker context to bus_res_word through the bus's wires, which repair mends.

Not checked here: the trial sign-off judged layout checks on b44ef31's layout, but bench, coverage and
mutants on the RTL of the working tree at the time.
