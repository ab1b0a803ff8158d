Hold at its cause
=================

The run "Grid and ports" ended with 9,580 hold buffers in 61,455 standard cells, against a plan of about
50,000 cells. This record classifies them, finds the cause of each class, and gives the counts after each
change. The counts come from ``make hold-classes``, which follows each hold buffer to the pin that it
finally serves.

Before
------

At FF the worst hold paths of that run were the same in both modes: links from one scan flop's output to
the next flop's scan input, between flops with no functional relation (a response FIFO word to a word of
another slot, +7.3 ps, then a bank's write data register, then reorder buffer entries). By class:

==============  ======  ==========================================================================
Class           Count   Cause
==============  ======  ==========================================================================
scan input      6,681   chains stitched by location at placement, before the tree: neighbours hang
                        on different leaves, up to 50 ps apart
flop data       1,399   repair on global routes, where the clock nets read up to 65 ps later at the
                        leaves than once routed (clk_core latest register 380.0 ps at SS on global
                        routes, 314.9 ps routed)
memory pin      926     the same repair, and a memory clock lead of 45 ps at FF against the 65 ps
                        that a memory pin needs
other logic     574     the same repair
==============  ======  ==========================================================================

The clock tree stage itself added 4,863 cells, most of them on scan links. The routing stage added the
rest on global routes, and only 5 endpoints still missed hold once detailed routing was done.

Changes
-------

The scan chains are stitched again by clock leaf after the tree, with lock-up latches where a link between
leaves has under 10 ps of hold slack (the plan's section Scan). On the placement of "Grid and ports" the
clock tree stage then added 899 hold cells, 5 of them on scan links, where it had added 4,884 with 3,960 on
scan links. That clock tree run put 89 latches on 754 links between leaves, and its shift simulation passed
through all 16 chains.

Hold repair on global routes is dropped. Setup is still repaired there, and hold is repaired on extracted
wires in the ECO stage, which repairs every endpoint that misses.

Two changes to the tree were tried and left out. A memory clock lead of 90 ps instead of 60 ps took the
memory pins from 926 to 61 hold buffers, but hanging the memories' buffers higher in the tree loaded its
upper nets and pushed clk_core's latest register at SS from 325 ps to 392 ps at the clock tree stage, over
the 350 ps limit (75 ps gave 369 ps). A skew bound of 20 ps instead of 40 ps did not narrow the spread of
clk_core's register arrivals (52 ps against 54 ps) and raised the latest to 366 ps. The tree builder's own
model put the spread at 17 to 18 ps in every case, and the timer at 50 to 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Flow
     - Scan input
     - Flop data
     - Memory pin
     - Other
     - Cells
   * - "Grid and ports"
     - 6,681
     - 1,399
     - 926
     - 574
     - 61,455
   * - lead 90 ps, skew bound 20 ps
     - 6,346
     - 764
     - 61
     - 120
     - 59,096
   * - lead 90 ps, no global-route hold, new grid
     - 6,495
     - 1,026
     - 5
     - 98
     - 59,806
   * - chains on the tree, lead 60 ps, no global-route hold, new grid
     - 4
     - 484
     - 278
     - 47
     - 52,770

The last row is the flow as committed, run with 4 threads on the power grid of the record "Grid on the
feed points". Its 813 hold buffers are far under the aim of about 2,500, and its 52,770 cells lie 5.5% over
the planned 50,000. Sign-off's slack check on that layout passed, with +145.2 ps of setup and +4.6 ps of
hold as the worst over both modes and all corners. The closing run's record gives the figures of the
8-thread rebuild from a clean checkout.

Left as it is
-------------

The register tree's arrivals still spread over about 50 ps at SS, because the tree builder's model and the
timer disagree by that much and no setting of the builder moved it. The remaining data-pin hold buffers pay
for that spread. The memory pins keep delay cells where the 60 ps lead at SS shrinks to about 40 ps at FF.
