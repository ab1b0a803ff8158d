Memory hold
===========

In the run "Closing" (release 1.0, commit 3f9056c) the memory pins took 526 hold buffers, against 96 in
"Closing on c34210d". The only flow change between the two was the clock tree's buffer list and the
router's bottom layer, and the cause was not traced. This record traces it and gives the fix.

Every "before" figure below comes from ``make flow THREADS=4`` on commit 6ed4aa0, which gave the same
final layout figures as the 8-thread release run (1,409 hold buffers, 53,664 cells, 318.5 ps of insertion
delay at SS). Every "after" figure comes from the same command on the memory clock change alone, applied
to 6ed4aa0 in a trial build, which a second clone rebuilt to the same final DEF. On the main line the
change is commit fa07b0c, which also holds the pin plan and the spare cells, so its build differs; the
run "Closing 1.1" gives the figures of that build. Clock figures at SS, TT and FF come from ``make memory-leads``, one corner
per session on extracted wires. Leads at SS are taken from late arrivals, and at TT and FF from early
ones.

Reports per corner
------------------

The stage reports printed two clock lines per clock, "slow" and "fast", but both were read from the
vertex's worst arrival path, which holds the first corner's arrivals only. The "fast" lines therefore
gave the slow corner's early arrivals. On the clock tree of release 1.0, at one memory clock pin::

  slow corner, one-corner session     207.900 / 234.445 ps (early / late)
  fast corner, one-corner session     151.802 / 171.258 ps
  fast corner, old stage report       207.900 / 234.445 ps
  fast corner, timer's arrival report 151.802 / 171.258 ps

The reports now read the timer's arrival report for the corner named, which matched a one-corner session
to the last digit at SS and FF on five clock pins. The clock tree stage reports the memory leads at SS
and FF before and after repair (``memory_lead_tree.rpt`` and ``memory_lead.rpt``). TT is reported by
``make memory-leads`` only, because a typical corner in the repair sessions would let it steer repair.

Cause
-----

The memories' input pins hold for 50 ps after their clock, from the typical-only view at every corner,
plus 10 ps of uncertainty. A bank register's clock-to-output falls from about 60 ps at SS to 32 ps at
FF, so hold at these pins is decided at FF. The clock tree stage feeds each memory's clock buffer from
the register tree and moves the feed up until the memory leads its bank registers by 60 ps (less 15 ps)
at SS. The lead at FF was never looked at.

With BUFx12 and BUFx16f alone, no deeper tree net gave 12 of the 20 memories their lead at SS, and the
feed loop hung their buffers on the root net, 65 to 236 um from the root buffer. A wire that long delays
the memory clock by its RC, which is nearly the same at FF as at SS, while the registers' clock, mostly
cell delay, comes about 40% earlier at FF. The clock tree stage of release 1.0, before repair, at node
bank N2's result memory (clock buffer 218 um from the root buffer):

=================================  ===========  ===========
Memory clock path                  SS           FF
=================================  ===========  ===========
root buffer output                 70.2 ps      37.2 ps
wire to the memory's buffer        85.9 ps      74.2 ps
memory's buffer (BUFx4)            75.8 ps      38.1 ps
lead over the bank registers       48.2 ps      15.6 ps
=================================  ===========  ===========

The four node-bank result memories, whose clock pins lie on the north edge of the east half, led by 48
to 61 ps at SS and by 15 to 22 ps at FF. Their worst input pin missed hold by 2.3 to 10.9 ps at FF, and
246 input pins of the memories were under the 5 ps repair margin before repair. With the tree of
c34210d, which also had BUFx4 and BUFx8, the same placement gave the loop deeper feeds of 21 to 177 um,
leads of 29.6 to 41.9 ps at FF, no memory pin under the margin, and 4 memory hold buffers at the clock
tree stage instead of 425. The clock tree stage's wire estimates make the root net's long wires slower
than extraction does (85.9 against 68.9 ps at SS for the wire above), so the shortfall looked larger
there than on the routed layout.

Fix
---

The feed loop (commit fa07b0c) now moves a feed up while its lead is under 45 ps at SS or under 30 ps at
FF. A feed whose tree net is driven more than 100 um away gets a repeater halfway, so that no memory
clock crosses the die on one wire. The memory clock buffer and the repeater are BUFx12, which drives a
memory's clock pins in 33 to 48 ps at SS where a BUFx4 took 60 to 97 ps. The clock port's own net is no
longer a feed: a first trial let feeds climb onto it, and clk_core's latest register rose to 359.0 ps
at SS at the clock tree stage. The loop settled after three rounds of moves, with 13 feeds through a
repeater.

Two other trials at the clock tree stage were dropped. BUFx12 buffers without repeaters left the far
node-bank memories at -2.6 to 22.8 ps of lead at FF, worse than before, because their larger inputs
loaded the root net. Trying every candidate net of each memory in turn, and keeping the deepest that met
both leads, gave 197 memory hold buffers at that stage against 181 for the loop as committed.

Results
-------

Hold buffers by the class of pin that they serve (``make hold-classes``):

=============  =================  =================
Class          Before (6ed4aa0)   After (trial)
=============  =================  =================
scan input     71                 79
flop data      739                849
memory pin     526                191
other logic    73                 39
all            1,409              1,158
=============  =================  =================

The 1,158 hold buffers are 856 HB1, 151 HB2, 147 HB3 and 4 HB4. The 191 memory-pin buffers sit on five
memories in the north-east quarter of the die: the result memories of N0 (45), N2 (62) and N3 (65), and
the key memories of N2 (12) and N3 (7). Before, 13 memories had them. Flop data buffers rose by 110. The
register arrivals moved with the lighter root net, and that rise was not traced further.

Mean memory clock lead over the 24 memory clock pins, on the final layout:

======  ======  ======  =================================================
Corner  Before  After   Least lead after
======  ======  ======  =================================================
SS      68.2    84.3    65.1 ps, result memory of N3
TT      42.9    53.3    37.0 ps, result memory of N3
FF      37.5    44.9    29.3 ps, result memory of N3 (27.7 ps before, key
                        memory of B3)
======  ======  ======  =================================================

Timing and clock figures:

=================================================  ==========================  ==========================
Figure                                             Before (6ed4aa0)            After (trial)
=================================================  ==========================  ==========================
sign-off setup, func SS, clk_core / clk_pkt        +177.4 / +153.2 ps          +138.6 / +154.1 ps
sign-off hold, FF, clk_core / clk_pkt              +8.5 / +10.2 ps             +9.4 / +10.2 ps
sign-off slack, clocks, electrical                 PASS, PASS, PASS            PASS, PASS, PASS
sign-off clock skew                                49.2 ps                     53.4 ps
flow setup after the ECO, clk_core / clk_pkt       +166.0 / +124.0 ps          +130.6 / +126.2 ps
insertion delay clk_core, SS / TT / FF (checks)    318.5 / 257.5 / 224.1 ps    306.9 / 246.0 / 213.1 ps
insertion delay clk_pkt, SS / TT / FF (checks)     132.0 / 100.8 / 84.8 ps     131.6 / 100.3 / 84.2 ps
standard cells                                     53,664                      53,463
SLVT share                                         2.65%                       2.63%
=================================================  ==========================  ==========================

The sign-off figures come from ``signoff run signoff/azulite_hle.toml --only slack,clocks,electrical``
on each build. On the after build it ended::

  PASS  slack        39 of 39 items passed, 312 s
  PASS  electrical   13 of 13 items passed, 312 s
  PASS  clocks       16 of 16 items passed, 638 s
  figures: period_ns=1.176 setup_slack_ns=0.13858 hold_slack_ns=0.009447

The worst clk_core setup path is now the statistics counter carry (count[432] to count[479], +138.6 ps
at SS), the worst path of "Closing on c34210d" too. It runs from register to register, so it moved with
the register tree and not with the memory leads. The worst hold path at FF runs from bank N1's
mem_access[2] to the dispatch stage's s_key[26]. ``make checks`` passed every figure.

What was not run, and open points
---------------------------------

* The sign-off ran only its slack, clocks and electrical checks on the new layout. Equivalence, the
  netlist simulations, structure, routing, DRC, LVS, power and IR drop were not run on it. The layout
  adds 13 clock repeaters and changes 20 clock buffers from BUFx4 to BUFx12.
* ``make scan-sim`` traced and shifted all 16 chains of the new layout, with the lengths of release 1.0.
  ``make checks-fail`` and the sign-off's other checks were not run.
* Five memories in the north-east quarter lead by 29.3 to 42.1 ps at FF on the routed layout and keep 191
  delay cells, set at the clock tree stage, where they led by 25.8 to 34.1 ps. No tree net near them is
  early enough, and the result memories' clock pins lie at the north edge of the die. A tree built with
  the memories as sinks, or result memories turned so that their clock pins face south, might reach
  further. Neither was tried.
* The clock tree stage repairs hold on estimated wires, whose clock RC is slower than extraction gives
  for long wires. Part of the remaining memory buffers may not be needed on the routed layout.
* Every memory timing figure rests on the typical-only memory views, so it is an estimate.
* The figures come from 4-thread runs. The release run used 8 threads, and the before build here gave its
  figures exactly.
