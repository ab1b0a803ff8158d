Closing 1.1
===========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit e34cfb2 from a clean checkout and ran the
whole sign-off in both modes at SS, TT and FF, then the project's own checks. It took 15.8 minutes in
all. Every figure below comes from this run unless another run is named. Release 1.1 is commit 37e036b,
which adds this run's figures in runs/signoff.csv to e34cfb2.

Why this run
------------

Release 1.0 (run "Closing") left its pins to the pin placer, had no spare cells, and its memory pins took
526 hold buffers for a reason that had not been traced. Four changes followed. Each was first built on
release 1.0 alone, at 4 threads, in a trial build that was not kept as a commit on the main line:

========================================================  ==================================================
Change                                                    Trial build on release 1.0
========================================================  ==================================================
assertion one_free_at_a_time beside the release arbiter   synthesized netlist unchanged byte for byte; all
(fdcd873)                                                 eleven bench runs pass; a copy of the RTL whose
                                                          contexts also ask for a free while done fails all
                                                          eleven, eight of them on the assertion
pin plan and chains that start and end at their own       pins in bit order at fixed places; clk_core setup
pins (6e21641 to ea4bbae)                                 +106.9 ps and insertion delay 328.4 ps at SS; a
                                                          first plan with test_mode beside scan_en missed the
                                                          resp_valid budget by 72 ps at placement, so
                                                          test_mode went to the west end
43 groups of spare cells (3423ab6 to cc787ce)             53,407 cells of which 516 spare; the tree builder
                                                          built clk_core two levels deeper and its insertion
                                                          delay rose to 335.3 ps at SS, and it came out as
                                                          deep with every spare deleted from that placement
memory clock feeds that keep their lead at FF, and        526 to 191 memory-pin hold buffers (run record
per-corner clock reports (b4e4127 to a3d9147)             "Memory hold")
========================================================  ==================================================

The pin plan and the spare cells together (commit cc787ce, 8 threads) gave 53,813 cells, 381 memory-pin
hold buffers and 314.3 ps of insertion delay at SS. With the memory clock feeds added, the memory pins
took 48 hold buffers, and that build is the one recorded here.

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 31 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 43 s
  PASS  bench        15 of 15 items passed, 77 s
  PASS  design       14 of 14 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 100 s
  PASS  placement    4 of 4 items passed, 172 s
  PASS  crossings    7 of 7 items passed, 208 s
  PASS  lvs          7 of 7 items passed, 235 s
  PASS  gatesim      22 of 22 items passed, 243 s
  PASS  grid         7 of 7 items passed, 347 s
  PASS  power        4 of 4 items passed, 384 s
  PASS  parasitics   3 of 3 items passed, 401 s
  PASS  electrical   13 of 13 items passed, 401 s
  PASS  corners      14 of 14 items passed, 401 s
  PASS  slack        39 of 39 items passed, 402 s
  PASS  mutants      2 of 2 items passed, 423 s
  PASS  macros       15 of 15 items passed, 435 s
  PASS  equiv        6 of 6 items passed, 463 s
  PASS  drc          3 of 3 items passed, 470 s
  PASS  ir           2 of 2 items passed, 658 s
  PASS  constrained  19 of 19 items passed, 685 s
  PASS  clocks       16 of 16 items passed, 685 s
  PASS  exceptions   3 of 3 items passed, 685 s
  PASS  sdc          23 of 23 items passed, 686 s
  PASS  routing      6 of 6 items passed, 744 s
  PASS  rtl          7 of 7 items passed, 779 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure, equivalence and RTL checks passed with the spare cells in and needed no entry for them.
The record check had nothing to compare, because ``--record`` wrote the figures that later runs are
compared with. The release run below compared them.

Own checks
----------

``make -k checks scan-sim xcheck check-views fail-views-corner hold-classes memory-leads`` then passed
every figure:

=====================================================  ==========================  ===============
Check                                                  Measured                    Limit
=====================================================  ==========================  ===============
SLVT share of standard cells                           2.47%                       at most 25%
spare cells changed since placement                    0 of 516                    none
M6 strap tracks over the standard cells                23.68%                      at most 25%
M7 strap tracks over the standard cells                21.86%                      at most 25%
die aspect                                             1.5000                      1.5 +- 0.5%
utilization against the frozen outline                 47.92%                      48 +- 1%
insertion delay clk_core, SS / TT / FF                 311.5 / 251.8 / 220.1 ps    at most 350 ps
insertion delay clk_pkt, SS / TT / FF                  139.8 / 107.0 / 90.7 ps     at most 350 ps
scan chains traced from the layout and shifted         16 of 16, lengths as built  every chain
controls and response data unknown after reset         0 on the RTL, 0 netlist     none
timing models against the block, SS / TT / FF          at most 0.9 ps apart        at most 5 ps
=====================================================  ==========================  ===============

The latest clk_core register at SS is key_wdata[34] of bank N3, 311.5 ps after the pin on the falling
edge and 296.9 ps on the rising one. ``make fail-views-corner`` timed the fast model against the slow
block and failed on 11 of 12 figures, as it must. The placement check of CI (``make check-targets``)
held every pin to the plan with an offset of 0.000 um.

Worst paths
-----------

From the sign-off's timing reports, per path group. Slack in ps.

=====  ======  ========  =======  ======================================================================
Mode   Corner  Check     Slack    Path
=====  ======  ========  =======  ======================================================================
func   SS      setup     +120.1   clk_core: front end tick_count[0] to epoch[8]
func   SS      setup     +135.4   clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   SS      hold      +30.2    clk_core: reorder entry 19 op[2] to entry 14 op[1] scan input
func   SS      hold      +30.2    clk_pkt: core state synchronizer stage[0] to stage[2]
func   FF      setup     +467.9   clk_core: scan_lockup_94 to update bus pending[10]
func   FF      setup     +291.7   clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   FF      hold      +9.0     clk_core: reorder entry 19 op[2] to entry 14 op[1] scan input
func   FF      hold      +10.6    clk_pkt: request FIFO slot 5 value[58] to value[62]
shift  SS      setup     +4832.9  clk_core: scan_lockup_62 to u_core.u_dispatch.s_data[116]
shift  SS      setup     +4884.2  clk_pkt: scan_lockup_183 to request FIFO slot 5 value[67]
shift  FF      setup     +4880.0  clk_core: scan_lockup_94 to update bus pending[10]
shift  FF      setup     +4921.6  clk_pkt: scan_lockup_183 to request FIFO slot 5 value[67]
shift  FF      hold      +9.0     clk_core: reorder entry 19 op[2] to entry 14 op[1] scan input
shift  FF      hold      +10.6    clk_pkt: request FIFO slot 5 value[58] to value[62]
=====  ======  ========  =======  ======================================================================

At TT the worst setup is +423.6 ps on clk_core and +236.3 ps on clk_pkt, and the worst hold +16.0 ps and
+18.4 ps. The bounded crossings keep at least +724.4 ps at SS. The sign-off's worst setup over all modes
and corners is +120.1 ps (clk_core) and its worst hold +9.0 ps, both in functional mode. Its clock skew
figure is 67.3 ps. The worst clk_core setup path moved from the free list's read_pending in "Closing" to
the age epoch counter of the front end. It runs from register to register and no port or memory lies on
it, so it changed with the register tree and placement, and was not traced further.

Before and after
----------------

=========================================  ================================  ================================
Figure                                     "Closing" (3f9056c, release 1.0)  This run (e34cfb2, release 1.1)
=========================================  ================================  ================================
verdict                                    SIGNOFF PASS                      SIGNOFF PASS
setup, func, SS, clk_core / clk_pkt        +177.4 / +153.2 ps                +120.1 / +135.4 ps
setup, func, TT, clk_core / clk_pkt        +446.1 / +248.7 ps                +423.6 / +236.3 ps
setup, func, FF, clk_core / clk_pkt        +462.4 / +299.6 ps                +467.9 / +291.7 ps
hold, FF, clk_core / clk_pkt (both modes)  +8.5 / +10.2 ps                   +9.0 / +10.6 ps
hold, TT, clk_core / clk_pkt               +13.0 / +17.7 ps                  +16.0 / +18.4 ps
hold, SS, clk_core / clk_pkt               +25.3 / +33.7 ps                  +30.2 / +30.2 ps
setup, shift, SS, clk_core / clk_pkt       +4827.3 / +4884.9 ps              +4832.9 / +4884.2 ps
bounded crossings, SS                      +731.1 ps                         +724.4 ps
IR drop, VDD                               15.0 mV, 2.14%, result memory N3  15.0 mV, 2.14%, result memory N3
IR drop, VSS                               15.9 mV, 2.27%, result memory N3  15.9 mV, 2.27%, result memory N3
M6 / M7 strap tracks                       23.68% / 21.86%                   23.68% / 21.86%
insertion delay clk_core, SS / TT / FF     318.5 / 257.5 / 224.1 ps          311.5 / 251.8 / 220.1 ps
insertion delay clk_pkt, SS / TT / FF      132.0 / 100.8 / 84.8 ps           139.8 / 107.0 / 90.7 ps
memory clock lead, mean, SS / TT / FF      66.0 ps at SS, none at TT, FF     85.8 / 54.5 / 46.4 ps
clock skew (sign-off)                      49.2 ps                           67.3 ps
standard cells                             53,664, none spare                53,666, of which 516 are spare
hold buffers, scan inputs                  71                                111
hold buffers, flop data                    739                               795
hold buffers, memory pins                  526                               48
hold buffers, other logic                  73                                49
hold buffers in all                        1,409                             1,003
lock-up latches on scan links              120 of 748 links                  184 of 749 links
SLVT share                                 2.65%                             2.47%
cell area                                  9,154 um2                         9,212 um2
wire length                                771,319 um                        762,965 um
power at TT                                115.5 mW                          115.6 mW
mutants caught, all / control              27 of 30 / 17 of 20               27 of 30 / 17 of 20
coverage, lines / branches                 99.76% / 98.48%                   99.76% / 98.48%
=========================================  ================================  ================================

The memory clock lead of "Closing" is the flow's figure at SS, because the flow then gave no figure at TT
or FF (run record "Memory hold"). The 53,666 standard cells lie 7.3% over the planned 50,000, and the
1,003 hold buffers are 603 HB1, 136 HB2, 208 HB3 and 56 HB4 delay cells. The 48 memory-pin buffers
replace 526. The scan links took 40 more, because the chains now turn back at the north end of their
stripes to end at their own pins, and 64 more of their links met a leaf of another branch and got a
lock-up latch.

Pin moves
---------

The signal pins moved from where the pin placer put them in "Closing" to their places in the plan, clk_core
and rst_core_n by less than 0.1 um. The
Integration Guide gives the plan, and section "What changed for you since release 1.0" there lists the
moves. In summary:

================================  ==================================  ==================================
Pins                              "Closing"                           This run
================================  ==================================  ==================================
req_data, 160 (west, M4)          y 51.56 to 86.51 um, no bit order   y 89.004 down to 43.212 um, 0.288 um
resp_data, 64 (west, M4)          y 77.29 to 146.03 um, interleaved   y 128.700 up to 146.844 um, 0.288 um
req_valid, req_ready              y 79.60, 79.50 um                   y 89.580, 89.292 um
resp_valid, resp_ready            y 79.31, 79.40 um                   y 128.124, 128.412 um
clk_pkt, rst_pkt_n                y 73.74, 76.14 um                   y 91.500, 92.076 um
clk_core, rst_core_n (south, M5)  x 145.40, 147.37 um                 x 145.404, 147.420 um
scan_en, test_mode                x 66.64, 22.57 um                   x 143.388, 2.988 um
scan_in, scan_out (16 each)       at both south corners and at x 193  in pairs under each chain's stripe,
                                  to 198 um                           x 7.308 to 268.524 um
================================  ==================================  ==================================

The chains of clk_core east of the middle (7 to 13) now start 9 to 16 um and end 9 to 41 um from their
pins, against 74 to 295 um in "Closing". The chains of the west strip (0 to 6, 14, 15) start and end 33 to
84 um from their pins, because that strip holds no scan flops south of about y 38 um.

Timing models
-------------

``make check-views`` timed an empty top around the abstract and each corner's model, one corner a
session, against the block's netlist and parasitics. Every figure agreed within 0.9 ps, and no model was
more than 0.5 ps optimistic. The block sessions read clk_pkt at its registers 119.1 ps after the pin at
SS, 91.9 ps at TT and 77.3 ps at FF on average (111.0, 86.3 and 73.3 ps in "Closing"). The block's worst
figures at FF were -54.3 ps of input hold (req_data) and +120.3 ps of output hold (resp_data), each with
the external edge at the clock pin.

Mutants
-------

The mutants check drew the same mutants as in "Closing" and caught 27 of 30 (one more proved equivalent)
and 17 of 20 in control (one proved equivalent, two set aside by its rule). The six survivors, 2, 5, 10,
99, 103 and 109, are those of "Closing". For 10 and 103 the reason is now the assertion one_free_at_a_time
beside the release arbiter: every run of the bench checks that no two contexts ask for a free in one
cycle, and in all eleven runs of this sign-off none did, so the arbiter's priority, which the two mutants
change, orders nothing. The assertion is not a proof that two frees can never meet.

Release run
-----------

After the closing run had written runs/signoff.csv, ``signoff run signoff/azulite_hle.toml --release
--out`` to a folder of its own ran on the same build, with the release bars and the recorded figures
(the file that commit 37e036b holds). It took 16 minutes and ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. Of its 94 figures, all but the RTL
simulation's run time equal the closing run's.

Further DRC draws
-----------------

``signoff run signoff/azulite_hle.toml --only drc --seed N -j 3`` drew 120 other windows of this build for
each N of 1 to 4, the seeds that were run on "Closing", four runs side by side in about 14 minutes. All
four passed, with 116,509 to 122,514 markers of the stock rules left unjudged in each. The windows of the
five draws overlap, and their union was not counted, so the DRC deck has still not seen the whole die.

What was not run, and weaknesses
--------------------------------

* The DRC deck ran on 120 of the die's 600 windows in this sign-off and on the four further draws above,
  whose union was not counted; 120,377 markers in 16 rules that stock blocks also break were not judged
  in this sign-off.
* ASAP7 has no LVS deck, so LVS traced the GDS metal to the cells' pins and extracted no device.
* The memories have no layout in the kit. They are empty cells in the GDS. Their timing views are typical
  only, derated by 10% and used at every corner, and their power is the view's figure plus the
  specification's estimate, so every memory path, the memory clock leads and the drop are estimates.
* Power comes from a simulation without cell delays, so glitch power is left out.
* Antenna (no rules in the kit), frozen, rebuilt, levels and faults had nothing to judge.
* The equivalence checks compare functional mode only (scan_en and test_mode at 0), and 10 of 41,213
  compare points of the RTL check rest on 20,000 random cycles rather than a proof.
* The spare cells were checked to stay as placed through every stage, but no metal-only change was made
  with them, so their use rests on the Integration Guide's steps and was not tried.
* The pin pitch of six M4 tracks rests on reasoning about the chip's routing of eight slices, not on a
  chip-level route. The scan pins' positions were fitted to the stripes of the flow's own placement, and
  no check measures how far a chain's ends lie from its pins.
* The handshake registers sit between the two bands: resp_valid lies 52.1 um from its register and clk_pkt
  29.6 um from its root buffer, against 20.1 and 7.3 um in "Closing". Their paths keep their budgets
  (section Pins of the Azulite-HLE Design Specification).
* 48 hold buffers remain on memory pins, and the flop data buffers rose by 56. Neither rise nor the new
  worst setup path was traced further.
