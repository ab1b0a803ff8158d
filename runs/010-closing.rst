Closing
=======

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit 3f9056c from a clean checkout and ran the
whole sign-off in both modes at SS, TT and FF, then the project's own checks. The flow took about a minute
from synthesis to the final database, the sign-off 12 minutes and the own checks about 2 minutes, 14.5
minutes in all. Every figure below comes from this run unless another run is named.

Why this run
------------

The run "Closing on c34210d" passed, with clk_core's insertion delay 1.5 ps under its limit. Four more
draws of its DRC windows then found one V0.M1.AUX.3 marker where the detailed router, allowed down to
M1, had drawn M1 wires and patches at a cell pin. Two changes followed, each judged on the routed layout
by the own checks before this run:

==================================================  =====================================================
Change                                              What it gained
==================================================  =====================================================
detailed routing from M2 up, as the global routes   no M1 wire or patch of the router is left (447 M1
and the stock platform do (5003b64)                 patches before); 0 routing violations; alone it left
                                                    clk_core's insertion delay at 350.9 ps at SS, over
                                                    the limit
clock trees of BUFx12 and BUFx16f only (3f9056c)    the latest register's path had run through a BUFx8
                                                    branch buffer driving 34 fF in 40 ps; insertion
                                                    delay 318.5 ps at SS, 31.5 ps under the limit
==================================================  =====================================================

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 35 s
  PASS  bench        15 of 15 items passed, 81 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  placement    4 of 4 items passed, 122 s
  PASS  lvs          7 of 7 items passed, 230 s
  PASS  gatesim      22 of 22 items passed, 259 s
  PASS  crossings    7 of 7 items passed, 288 s
  PASS  grid         7 of 7 items passed, 342 s
  PASS  equiv        6 of 6 items passed, 418 s
  PASS  electrical   13 of 13 items passed, 425 s
  PASS  parasitics   3 of 3 items passed, 427 s
  PASS  corners      14 of 14 items passed, 428 s
  PASS  slack        39 of 39 items passed, 428 s
  PASS  mutants      2 of 2 items passed, 444 s
  PASS  macros       15 of 15 items passed, 455 s
  PASS  drc          3 of 3 items passed, 461 s
  PASS  power        4 of 4 items passed, 463 s
  PASS  routing      6 of 6 items passed, 662 s
  PASS  constrained  19 of 19 items passed, 707 s
  PASS  clocks       16 of 16 items passed, 707 s
  PASS  exceptions   3 of 3 items passed, 707 s
  PASS  sdc          23 of 23 items passed, 707 s
  PASS  rtl          7 of 7 items passed, 727 s
  PASS  ir           2 of 2 items passed, 729 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because ``--record`` wrote the figures that later runs are
compared with (runs/signoff.csv). The release run below compared them.

Own checks
----------

``make -k checks scan-sim xcheck check-views fail-views-corner hold-classes`` then passed every figure:

=====================================================  ==========================  ===============
Check                                                  Measured                    Limit
=====================================================  ==========================  ===============
SLVT share of standard cells                           2.65% (1,420 of 53,664)     at most 25%
M6 strap tracks over the standard cells                23.68%                      at most 25%
M7 strap tracks over the standard cells                21.86%                      at most 25%
die aspect                                             1.5000                      1.5 +- 0.5%
utilization against the frozen outline                 47.92%                      48 +- 1%
insertion delay clk_core, SS / TT / FF                 318.5 / 257.5 / 224.1 ps    at most 350 ps
insertion delay clk_pkt, SS / TT / FF                  132.0 / 100.8 / 84.8 ps     at most 350 ps
scan chains traced from the layout and shifted         16 of 16, lengths as built  every chain
controls and response data unknown after reset         0 on the RTL, 0 netlist     none
timing models against the block, SS / TT / FF          at most 0.6 ps apart        at most 5 ps
=====================================================  ==========================  ===============

The latest clk_core register at SS is a compare-stage tag register of bank N2, 318.5 ps after the pin on
the falling edge and 303.0 ps on the rising one. ``make fail-views-corner`` timed the fast model against
the slow block and failed on 10 of 12 figures, as it must.

Worst paths
-----------

From the sign-off's timing reports, per path group (the SDC's clocks, and the bounded crossings as "path
delay"). Slack in ps.

=====  ======  ========  =======  ======================================================================
Mode   Corner  Check     Slack    Path
=====  ======  ========  =======  ======================================================================
func   SS      setup     +177.4   clk_core: free list N3 read_pending to walker context 5 pointer[9]
func   SS      setup     +153.2   clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   SS      hold      +25.3    clk_core: walker context 5 pointer[8] to head_valid scan input
func   SS      hold      +33.7    clk_pkt: u_pkt_if.output_word_q[24] to output_word_q[22] scan input
func   FF      setup     +462.4   clk_core: scan_lockup_54 to walker context 10 status[1]
func   FF      setup     +299.6   clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   FF      hold      +8.5     clk_core: walker context 5 pointer[8] to head_valid scan input
func   FF      hold      +10.2    clk_pkt: u_pkt_if.output_word_q[24] to output_word_q[22] scan input
shift  SS      setup     +4827.3  clk_core: scan_lockup_88 to walker context 10 pointer[4]
shift  SS      setup     +4884.9  clk_pkt: scan_lockup_118 to u_pkt_if.output_word_q[56]
shift  SS      hold      +25.3    clk_core: walker context 5 pointer[8] to head_valid scan input
shift  SS      hold      +33.7    clk_pkt: u_pkt_if.output_word_q[24] to output_word_q[22] scan input
shift  FF      setup     +4874.5  clk_core: scan_lockup_54 to walker context 10 status[1]
shift  FF      setup     +4923.7  clk_pkt: scan_lockup_112 to u_request_fifo.slot[2].value[122]
shift  FF      hold      +8.5     clk_core: walker context 5 pointer[8] to head_valid scan input
shift  FF      hold      +10.2    clk_pkt: u_pkt_if.output_word_q[24] to output_word_q[22] scan input
=====  ======  ========  =======  ======================================================================

At TT the worst setup is +446.1 ps on clk_core and +248.7 ps on clk_pkt, and the worst hold +13.0 ps and
+17.7 ps. The bounded crossings keep at least +731.1 ps at SS. The sign-off's worst setup over all modes
and corners is +153.2 ps (clk_pkt) and its worst hold +8.5 ps, both in functional mode. Its clock skew
figure is 49.2 ps, against 82.0 ps in the run "Closing on c34210d".

Hold buffers and cells
----------------------

``make hold-classes`` follows each hold buffer to the pin that it finally serves.

==========================  ================  ==================  =============
Figure                      "Grid and ports"  "Closing on         This run
                                              c34210d"
==========================  ================  ==================  =============
hold buffers, scan inputs   6,681             52                  71
hold buffers, flop data     1,399             819                 739
hold buffers, memory pins   926               96                  526
hold buffers, other logic   574               61                  73
hold buffers in all         9,580             1,028               1,409
standard cells, sign-off    61,455            53,318              53,664
==========================  ================  ==================  =============

The 1,409 hold buffers are 851 HB1, 146 HB2, 336 HB3 and 76 HB4 delay cells, within the aim of about
2,500. The 53,664 standard cells lie 7.3% over the planned 50,000. The memory pins took 430 more delay
cells than in "Closing on c34210d", while the memories' mean lead over the registers at SS grew from 60.4
to 66.0 ps; the cause of that rise was not traced.

The chains were stitched again after the clock tree over 750 leaf nets: 748 links run between leaves,
and 120 of them got a lock-up latch (112 on clk_core, 8 on clk_pkt). Chains 0 and 7 hold 787 flops,
chains 1 to 6 and 8 to 13 hold 788, chain 14 holds 914 and chain 15 holds 915.

Static IR drop
--------------

=====  =========================  ==================================================================
Rail   Worst drop                 Where
=====  =========================  ==================================================================
VDD    15.0 mV, 2.14% (limit 3%)  result memory of bank N3 (u_core.g_node_bank[7].u_bank.u_result_sram),
                                  at (280.07, 170.69) um
VSS    15.9 mV, 2.27% (limit 3%)  the same memory, at (280.07, 170.30) um
=====  =========================  ==================================================================

The analysis fed each rail at its 35 feed points and drew 115.5 mW at TT on the workload run, 101.7 mW
of it in the memories (each memory's timing-view power plus the specification's estimate). The free
lists, which set the worst drop in "Grid and ports", stand on feed points, and the worst lies at the east
edge of the block, 20 um east of the last feed column.

Before and after
----------------

==========================  ===============================  ===============================
Figure                      "Grid and ports" (c6e2fa8)       This run (3f9056c)
==========================  ===============================  ===============================
verdict                     SIGNOFF FAIL on ir               SIGNOFF PASS
setup, func, SS             +83.1 ps (clk_core), +138.4      +177.4 ps (clk_core), +153.2
setup, shift, SS            +750.1 ps                        +731.1 ps
hold, FF                    +7.3 ps                          +8.5 ps
IR drop, VDD / VSS          4.22% / 4.13%, free list N3      2.14% / 2.27%, result memory N3
M6 / M7 strap tracks        21.0% / 19.8%                    23.68% / 21.86%
insertion delay, SS         332.4 / 140.2 ps                 318.5 / 132.0 ps
standard cells              61,455                           53,664
hold buffers                9,580                            1,409
SLVT share                  1.79%                            2.65%
cell area                   9,629 um2                        9,154 um2
wire length                 749,808 um                       771,319 um
power at TT                 115.0 mW                         115.5 mW
mutants caught, all         27 of 30                         27 of 30
mutants caught, control     16 of 20                         17 of 20
==========================  ===============================  ===============================

Timing models
-------------

``make check-views`` timed an empty top around the abstract and each corner's model, one corner a
session, against the block's netlist and parasitics. Model less block, in ps (positive: the model shows
more slack):

=============  =====  ======  ======  ======
Port           Check  SS      TT      FF
=============  =====  ======  ======  ======
req_valid      setup  +0.2    +0.2    +0.1
req_valid      hold   -0.3    -0.2    -0.2
req_data       setup  +0.2    +0.2    +0.1
req_data       hold   -0.3    -0.2    -0.2
resp_ready     setup  +0.2    +0.1    +0.1
resp_ready     hold   -0.2    -0.2    -0.2
req_ready      setup  -0.5    -0.4    -0.3
req_ready      hold   +0.0    +0.1    +0.1
resp_valid     setup  -0.6    -0.5    -0.2
resp_valid     hold   +0.1    +0.1    +0.1
resp_data      setup  -0.5    -0.4    -0.3
resp_data      hold   +0.2    +0.1    +0.1
=============  =====  ======  ======  ======

No model is more than 0.6 ps from the block, and none is more than 0.2 ps optimistic. The block sessions
read clk_pkt at its registers 111.0 ps after the pin at SS, 86.3 ps at TT and 73.3 ps at FF on average.
The block's worst figures at FF were -52.0 ps of input hold (req_data) and +116.0 ps of output hold
(resp_data), each with the external edge at the clock pin. The pins lie where they lay in "Closing on
c34210d", since placement did not change.

Mutants
-------

The mutants check gave the result of "Closing on c34210d" again: 27 of 30 mutants of the whole draw
caught (one more proved equivalent) and 17 of 20 in control (one proved equivalent, two set aside by its
rule).
The six survivors, 2, 5, 10, 99, 103 and 109, keep the reasons at the ports that that record gives, with
the RTL lines that they rest on, and mutant 102 is caught in fill_full. Coverage stayed at 99.76% of lines
and 98.48% of branches.

Further DRC draws
-----------------

``signoff run signoff/azulite_hle.toml --only drc --seed N -j 3`` drew 120 other windows of this build
for each N of 1 to 4, the seeds that were run on "Closing on c34210d". All four passed. Seed 1, which
found the V0.M1.AUX.3 marker on that build, now passes, and its unjudged markers of the stock rules
M1.S.4-5 and M1.S.6 (34 on that build) are gone, as the router draws no M1. The windows of the five draws
overlap, and their union was not counted, so the DRC deck has still not seen the whole die.

Release run
-----------

After the closing run had written runs/signoff.csv, ``signoff run signoff/azulite_hle.toml --release -j 8
--out build/signoff/release`` ran on the same build, with the release bars and the recorded figures (the
file that commit 8d82567 holds). Two DRC draws ran beside it, and it took 17 minutes. It ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. Of its 94 figures, all but the RTL
simulation's run time equal the closing run's.

What was not run, and weaknesses
--------------------------------

* The DRC deck ran on 120 of the die's 600 windows in this sign-off, and on the further draws above;
  119,476 markers in 15 rules that stock blocks also break were not judged.
* ASAP7 has no LVS deck, so LVS traced the GDS metal to the cells' pins and extracted no device.
* The memories have no layout in the kit. They are empty cells in the GDS, and neither DRC nor LVS saw
  inside them. Their timing views are typical only, derated by 10% and used at every corner, and their
  power is the view's figure plus the specification's estimate, so every memory path and the drop are
  estimates.
* Power comes from a simulation without cell delays, so glitch power is left out.
* Antenna (no rules in the kit), frozen, rebuilt, levels and faults had nothing to judge.
* The equivalence checks compare functional mode only (scan_en and test_mode at 0), and 22 of 41,217
  compare points of the RTL check rest on 20,000 random cycles rather than a proof.
* The flow's stage reports print clock arrivals for "slow" and "fast", but the "fast" lines repeat the
  slow corner's early arrivals: on the database of "Closing on c34210d" the flow gave 168.5 ps for the key
  memory of bank N1 where the timer's latency report at FF gave 110.5 ps. The sign-off and the own checks
  time each corner on its own and are not affected, but the flow gives no memory clock lead at FF. At SS
  the memories' mean clock arrival led the registers' by 66.0 ps (208.2 against 274.2 ps).
* The pins are placed by the flow from each placement, so their positions can move between builds. The
  integration guide gives the positions of this build.
