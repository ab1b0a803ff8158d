Clock gates at their registers
==============================

Release 2.0 signed off with 2,352 hold buffers against 1,003 in release 1.1 (run record "Closing
2.0"). This run record gives the diagnosis on release 2.0's routed database, the two changes made for
it, and the runs through routing and the ECO stage that judged them. The RTL, constraints, outline and
pin plan are those of release 2.0. Runs used 8 threads unless stated; the first trial used 4 and gave the
same placement, tree and routed slack.

Diagnosis
---------

``make clock-gates`` and ``make hold-classes`` read the final database of the run "Closing 2.0" with its
SS parasitics. The hold buffers fall into these classes by the first pin that each serves: 181 on scan
inputs, 1,852 on flop data, 168 on memory pins and 151 on other logic. By the clock gate of the register
that each serves, the largest groups are:

===========================================  ===========  =================================
Capture registers                            Hold buffers  Late clock arrival at SS, mean
===========================================  ===========  =================================
B3 compare stage (u_compare_gate)            387           303.5 ps
packet input register (u_input_gate)         287           159.4 ps (clk_pkt)
ungated clk_core registers                   228
N3 compare stage                             225           299.6 ps
N0 compare stage                             187           308.7 ps
memory pins                                  168
N2 compare stage                             138           297.5 ps
N1 compare stage                             136           293.8 ps
===========================================  ===========  =================================

clk_core's registers have a mean arrival of 273.6 ps. The compare-stage registers of B3 and N0 to N3
capture direct copies of the memory-stage registers (key, row, tag and refresh), which hang on the
bank's request gate, and they came 9 to 40 ps later than those. The same registers had come 6 ps later
to 20 ps earlier in the clock tree stage, on estimated wires. The difference lies in one net: the
branch net clknet_2_2__f_clk_core, 276 um long with 14 sinks, driven from x 172, y 54 um. Its routed path
to the leaf buffer at x 209, y 46 um is 118 um long against 43.5 um straight, and its extracted delay to
the five leaf buffers and three memory clock buffers at its east end was 18.5 to 26.1 ps above the
estimate. Of the 1,115 clock tree inputs compared, every other one stayed within 6 ps of its estimate.
The compare gates of B3 and N0 to N3 all hang below that net, and the request gates do not.

12 of the 174 clock gates stood more than 20 um from the centre of their registers, the farthest B2's
request gate at 41.4 um, N1's response gate at 39.3 um and context 5's run gate at 29.8 um. 107 gates had
at least one register more than 20 um away. On clk_pkt none did: the input gate stood 3.6 um and the
output gate 0.3 um from their registers' centres.

N3's memory-stage and compare-stage tag and refresh registers stood near x 171 to 176 um, y 25 to 44 um,
with their gates beside N3 at x 238 and 253 um. Their data connects only there: the node crossbar that
selects the tag (_078350_ at x 172, y 26 um), the response tag register that follows them, whose loads
are the contexts' response selects at x 157 to 161 um, and for the refresh bit the compare logic. The
tag is a pipeline of plain copies from the crossbar to the contexts, so the placer puts all its stages
beside the contexts. The placer does not weigh clock nets, so nothing pulls them toward N3.

Changes
-------

* After global placement, each clock gate moves to the centre of the registers that it clocks
  (flow/place.tcl). All 174 gates moved; legalization kept N3's compare gate 27.5 um from its centre,
  which lies in N3's halo.
* The tree builder copies a clock gate whose registers stand in two places, through a hook in tools/.
  It made 395 copies, each beside its own group of registers. The copies cost clock power and were
  dropped after the sign-off of this layout (run record "Copies of clock gates").
* The clock tree stage now reports setup and hold before any repair (cts/slack_tree.rpt).

Before and after, through routing
---------------------------------

=========================================  ===================  ===================
Figure                                     release 2.0          these changes
=========================================  ===================  ===================
placed clk_core setup, ideal clocks        -36.0 ps             -36.1 ps
clk_core hold before repair, after tree    -49.8 ps, 1,531      -39.0 ps, 1,322
clk_pkt hold before repair, after tree     -19.5 ps, 178        -22.2 ps, 358
hold repair after the tree                 344 ends, 642 cells  229 ends, 564 cells
clock gates after the tree                 174                  569
cells after the tree                       54,149               54,468
clk_core hold after routing, extracted     -22.6 ps, 318 fail   +0.6 ps, 0 fail
clk_core / clk_pkt setup after routing     +86.3 / +105.6 ps    +57.4 / +80.1 ps
cells added by the ECO stage               1,687                1 (below)
=========================================  ===================  ===================

The first figure of each hold row is the worst slack, the second the number of failing endpoints. The
more numerous clk_pkt misses before repair come from the copies of the packet input gate; after the
tree's repair the input registers had 160 hold buffers in release 2.0 and 163 with the changes, and the
ECO stage of release 2.0 added 127 more there. Mean late arrival at SS of each
bank's compare-stage registers less that of its request-stage registers, on the final database:

=====  ===========  ===============
Bank   release 2.0  these changes
=====  ===========  ===============
B3     +40.3 ps     -2.5 ps
N0     +20.5 ps     +12.1 ps
N1     +9.2 ps      +7.0 ps
N2     +12.5 ps     +8.2 ps
N3     +29.5 ps     +7.6 ps
=====  ===========  ===============

The compare-stage registers of all eight banks now arrive between 269.2 and 279.9 ps, against a mean of
273.1 ps for every clk_core register.

The ECO stage
-------------

With the ECO stage unchanged, it found nothing below 0 ps and added no cell (54,499 cells), and
``signoff run --only equiv,slack,electrical`` on that build passed the equivalence with the 395 copies,
but read hold at FF at -0.4 ps, in both modes:

::

  fail hold/func/FF: -0.000433 ns (at least 0), scan_in[2] to u_core.u_dispatch.s_data[21]$_DFF_P_/SI;
  1 of 31255 endpoints miss, by 0.000433 ns in all

The flow's own extraction read that path at +0.6 ps. A first change counted hold misses below the
repair margin instead of below zero. The flow-constraint round then found this one endpoint under 5 ps,
but the repair over the whole design inserted 610 buffers for it (55,109 cells), and the change was
dropped. The ECO stage now gives each endpoint that stays below its 2 ps functional margin one delay
cell in front of its pin, legalizing only the new cell. It added one HB1xp67 in front of s_data[21]/SI,
which took the path to +6.9 ps in the flow, with 54,500 cells and 569 hold buffers: 34 on scan inputs,
432 on flop data, 90 on memory pins and 12 on other logic.

What was not judged here
------------------------

Setup after routing fell from +86.3 to +57.4 ps on clk_core. The power of this tree was judged by the
sign-off of the run "Copies of clock gates".
