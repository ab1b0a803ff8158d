Grid on the feed points
=======================

The run "Grid and ports" failed the static IR drop at 4.22% on VDD and 4.13% on VSS, both at the free
list of bank N3. The sign-off analysis draws each memory's timing-view power plus the specification's
estimate, 101.7 mW in the memories and 5.7 mW in each free list, so a grid that meets 3% under it meets
the specification with margin. This record follows the drop to its cause and the three changes tried.

Where the drop builds up
------------------------

The sign-off's per-segment files of that run (``ir/VDD.current.csv`` and ``ir/VDD.voltage.csv``) show two
parts. The analysis draws a memory's current at the middle of each of its M4 supply stripes. At the free
list of N3 the standard cells beside it read 18.6 mV and the memory 29.5 mV, so about 11 mV built up inside
the memory's reach: along the M4 stripes to the nearest M5 strap, and in the one M5 strap next to the
middle that carried most of the 8 mA into the M6 crossings. The other 18.6 mV built up between the feed
points and the east end of the band. That memory stood 27 um east of the last feed column (x 257 um), at
the core's east edge, and its current came west along the M6 straps. At the feed point (257.3, 60) the
M7 strap carried 2.4 mA for 5.7 um to the nearest M6 crossing of its rail, about 10 mV in that one
segment, because the 6.4 um M6 pitch and the 40 um chip grid did not line up.

Trials
------

Each trial rebuilt the grid on the routed placement of "Grid and ports" and solved VDD with the
project's drop analysis, which uses the kit's RC table and sign-off's memory power (timing view plus
estimate). That analysis read 4.60% for the grid of "Grid and ports", where sign-off read 4.22%, so its
figures run about 9% high. The trial scripts were exploratory and are not kept.

=====  ==================================================  =====================  ============  ===========
Trial  Grid                                                Worst VDD drop         M6 / M7       Where
=====  ==================================================  =====================  ============  ===========
0      "Grid and ports": M6 0.544 at 6.4 um, M7 0.544 at   32.2 mV, 4.60%         21.3 / 20.2%  free list N3
       7.04 um, memory M5 0.216 at 2.4 um
1      M6 0.672 at 6.72 um, M7 0.736 at 7.28 um, memory    28.5 mV, 4.07%         24.3 / 25.0%  free list N3
       M5 0.408 at 1.536 um
2      M6 0.800 and M7 0.736, both pairs at 8.0 um and     24.8 mV, 3.54%         23.5 / 22.5%  free list N3
       crossing at every feed point, memory M5 as 1
3      as 2, and the free lists centred on feed points     14.3 mV, 2.04%         23.5 / 22.5%  result
       (free lists 8.4 mV at most)                                                               memory N3
=====  ==================================================  =====================  ============  ===========

Wider straps up to the 25% share (trial 1) and dense M5 straps over the memories took 3.7 mV off. With
the M6 and M7 pairs on an 8 um pitch, one pair of each crosses at every feed point, and the feed's
current spreads into both layers at once (trial 2). The memories in the columns gained 2 to 3 mV, but
the free lists hardly moved: their current still came from 20 um and more away. Trial 3 centres each
free list on a feed point. Free lists N0 and N1 sit at the top of the band under their own banks, on the
columns at x 180 and 220 um. No feed column lies under N2 or N3, so their free lists sit lower in the
band, centred on the points (220, 20) and (260, 20), clear of the channel mouths. Their drop fell to 8.4
mV at most, and the worst is now the result memory of N3 at the east edge.

A set cut pitch on the M5 to M6 vias made no difference, because pdngen already put arrays of up to 40
cuts there. M6 or M7 straps in the memories' own grid cut the core's straps of that layer above every
memory, and the memories were then fed through far fewer crossings (such trials read 5.0% to 57.6%, so
they are not listed).

Layout checks of trial 3
------------------------

The change went into the flow (settings ``feed_pitch``, ``m6_*``, ``m7_*``, ``memory_strap_*``,
``free_list_strap_*`` and ``free_list_feeds``). The power-grid stage prints the M7 strap of each rail at
every feed point, and the sign-off configuration lists the same points. Placement timing improved
(clk_core WNS +77.7 ps against +30.4 ps), and the clock tree's insertion delay stayed where it was. On the
routed layout of that flow, with 4 threads, sign-off's drop read 1.87% on VDD and 2.17% on VSS, both at
the result memory of N3.

The first closing run then failed the DRC deck on the wide straps: M6.W.2 (48 markers) and M7.W.2 (65)
allow M6 and M7 straps of at most 0.64 um. The straps went back to 0.544 um, with M6 pairs seven times and
M7 pairs six times in 40 um, so that a pair of each still crosses at every feed point (trial 4, below).
M7 pairs seven times in 40 um took 25.3% of the M7 tracks.

=====  ==================================================  =====================  ============  ===========
Trial  Grid                                                Worst VDD drop         M6 / M7       Where
=====  ==================================================  =====================  ============  ===========
4      as 3 with M6 and M7 straps of 0.544 um, M6 at       15.3 mV, 2.18%         24.0 / 21.5%  result
       5.714 um (40/7), M7 at 6.667 um (40/6)                                                   memory N3
=====  ==================================================  =====================  ============  ===========

The closing run's record gives the drop that sign-off measured on the routed layout of trial 4.
