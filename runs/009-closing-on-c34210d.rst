Closing on c34210d
==================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit c34210d from a clean checkout and ran the
whole sign-off in both modes at SS, TT and FF, then the project's own checks. Commit c34210d holds the same
design, constraints and flow as 80c1c6f and adds two run records. The flow took under 2 minutes from
synthesis to the final database, the sign-off 13.5 minutes and the own checks about 2 minutes, 16 minutes
in all. Every figure below comes from this run unless another run is named.

Two earlier attempts did not close. A run on commit b42a786 ended SIGNOFF FAIL with 26 checks passed: the
DRC deck found M6 and M7 straps wider than the 0.64 um that M6.W.2 and M7.W.2 allow (0.800 um and 0.736
um, record "Grid on the feed points"), and the electrical check found rst_pkt_n meeting logic with no
buffer between. Commits e7244a0 (straps of 0.544 um) and 80c1c6f (a kept buffer on each reset input)
fixed the two. A run on commit 80c1c6f was cut off when its machine was shut down, before its verdict.

Sign-off
--------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 36 s
  PASS  bench        15 of 15 items passed, 66 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  lvs          7 of 7 items passed, 215 s
  PASS  placement    4 of 4 items passed, 220 s
  PASS  crossings    7 of 7 items passed, 244 s
  PASS  grid         7 of 7 items passed, 258 s
  PASS  gatesim      22 of 22 items passed, 299 s
  PASS  macros       15 of 15 items passed, 389 s
  PASS  power        4 of 4 items passed, 436 s
  PASS  mutants      2 of 2 items passed, 455 s
  PASS  drc          3 of 3 items passed, 493 s
  PASS  parasitics   3 of 3 items passed, 497 s
  PASS  electrical   13 of 13 items passed, 498 s
  PASS  slack        39 of 39 items passed, 501 s
  PASS  corners      14 of 14 items passed, 502 s
  PASS  equiv        6 of 6 items passed, 511 s
  PASS  routing      6 of 6 items passed, 636 s
  PASS  ir           2 of 2 items passed, 702 s
  PASS  constrained  19 of 19 items passed, 776 s
  PASS  clocks       16 of 16 items passed, 776 s
  PASS  exceptions   3 of 3 items passed, 776 s
  PASS  sdc          23 of 23 items passed, 776 s
  PASS  rtl          7 of 7 items passed, 794 s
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
SLVT share of standard cells                           2.87% (1,531 of 53,318)     at most 25%
M6 strap tracks over the standard cells                23.68%                      at most 25%
M7 strap tracks over the standard cells                21.86%                      at most 25%
die aspect                                             1.5000                      1.5 +- 0.5%
utilization against the frozen outline                 47.92%                      48 +- 1%
insertion delay clk_core, SS / TT / FF                 348.5 / 268.5 / 226.0 ps    at most 350 ps
insertion delay clk_pkt, SS / TT / FF                  132.1 / 100.2 / 84.6 ps     at most 350 ps
scan chains traced from the layout and shifted         16 of 16, lengths as built  every chain
controls and response data unknown after reset         0 on the RTL, 0 netlist     none
timing models against the block, SS / TT / FF          at most 0.5 ps apart        at most 5 ps
=====================================================  ==========================  ===============

The latest clk_core register at SS is a key write-data register of bank N0 on the falling edge, 348.5 ps
after the pin, 1.5 ps under the limit (338.0 ps on the rising edge). In "Grid and ports" the same check
read 332.4 ps. The lock-up latches and the second stitch load the leaf nets, and the cause of the rise
was not traced further. ``make fail-views-corner`` timed the fast model against the slow block and failed
on 9 of 12 figures, as it must.

Worst paths
-----------

From the sign-off's timing reports, per path group (the SDC's clocks, and the bounded crossings as "path
delay"). Slack in ps.

=====  ======  ========  =======  ======================================================================
Mode   Corner  Check     Slack    Path
=====  ======  ========  =======  ======================================================================
func   SS      setup     +148.3   clk_core: u_core.u_counters.count[432] to count[479] (statistics counter
                                  carry)
func   SS      setup     +153.6   clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   SS      hold      +27.3    clk_core: reorder buffer entry 31 op[2] to entry 29 op[2] scan input
func   SS      hold      +27.4    clk_pkt: u_reset_ctrl.u_core_state_sync stage 1 to stage 3
func   FF      setup     +468.6   clk_core: scan_lockup_36 to bank B3 rsp_age[11]
func   FF      setup     +300.0   clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   FF      hold      +7.6     clk_core: reorder buffer entry 31 op[2] to entry 29 op[2] scan input
func   FF      hold      +8.7     clk_pkt: req_data[52] to u_pkt_if.input_word_q[52]
shift  SS      setup     +4839.5  clk_core: scan_lockup_36 to bank B3 rsp_age[11]
shift  SS      setup     +4882.9  clk_pkt: scan_lockup_109 to u_pkt_if.output_word_q[56]
shift  SS      hold      +27.3    clk_core: reorder buffer entry 31 op[2] to entry 29 op[2] scan input
shift  SS      hold      +27.4    clk_pkt: u_reset_ctrl.u_core_state_sync stage 1 to stage 3
shift  FF      setup     +4880.6  clk_core: scan_lockup_36 to bank B3 rsp_age[11]
shift  FF      setup     +4924.9  clk_pkt: scan_lockup_109 to u_pkt_if.output_word_q[56]
shift  FF      hold      +7.6     clk_core: reorder buffer entry 31 op[2] to entry 29 op[2] scan input
shift  FF      hold      +8.7     clk_pkt: req_data[52] to u_pkt_if.input_word_q[52]
=====  ======  ========  =======  ======================================================================

At TT the worst setup is +441.0 ps on clk_core and +249.3 ps on clk_pkt, and the worst hold +14.2 ps and
+16.5 ps. The bounded crossings keep at least +740.6 ps at SS. The sign-off's worst setup over all modes
and corners is +148.3 ps and its worst hold +7.6 ps, both in functional mode.

Hold buffers and cells
----------------------

``make hold-classes`` follows each hold buffer to the pin that it finally serves.

==========================  =======================  =============
Figure                      "Grid and ports"         This run
==========================  =======================  =============
hold buffers, scan inputs   6,681                    52
hold buffers, flop data     1,399                    819
hold buffers, memory pins   926                      96
hold buffers, other logic   574                      61
hold buffers in all         9,580                    1,028
standard cells, sign-off    61,455                   53,318
==========================  =======================  =============

The 1,028 hold buffers are 553 HB1, 288 HB2, 163 HB3 and 24 HB4 delay cells. The 53,318 standard cells
lie 6.6% over the planned 50,000. 45,343 cells came from synthesis, and the 111 lock-up latches, the
clock trees, the port buffers, the hold buffers and the repair buffers make up the rest.

The chains were stitched again after the clock tree over 854 leaf nets: 850 links run between leaves, and
111 of them got a lock-up latch. Chains 0 and 7 hold 787 flops, chains 1 to 6 and 8 to 13 hold 788,
chain 14 holds 914 and chain 15 holds 915.

Static IR drop
--------------

=====  =========================  ==================================================================
Rail   Worst drop                 Where
=====  =========================  ==================================================================
VDD    15.0 mV, 2.14% (limit 3%)  result memory of bank N3 (u_core.g_node_bank[7].u_bank.u_result_sram),
                                  at (280.07, 170.69) um
VSS    15.9 mV, 2.26% (limit 3%)  the same memory, at (280.07, 170.30) um
=====  =========================  ==================================================================

The analysis fed each rail at its 35 feed points and drew 115.2 mW at TT on the workload run, 101.7 mW
of it in the memories (each memory's timing-view power plus the specification's estimate). The free
lists, which set the worst drop in "Grid and ports", now stand on feed points, and the worst lies at the
east edge of the block, 20 um east of the last feed column.

Before and after
----------------

==========================  =================================  =================================
Figure                      "Grid and ports" (c6e2fa8)         This run (c34210d)
==========================  =================================  =================================
verdict                     SIGNOFF FAIL on ir                 SIGNOFF PASS
setup, func, SS             +83.1 ps (clk_core), +138.4        +148.3 ps (clk_core), +153.6
setup, shift, SS            +750.1 ps                          +740.6 ps
hold, FF                    +7.3 ps                            +7.6 ps
IR drop, VDD / VSS          4.22% / 4.13%, free list N3        2.14% / 2.26%, result memory N3
M6 / M7 strap tracks        21.0% / 19.8%                      23.68% / 21.86%
insertion delay, SS         332.4 / 140.2 ps                   348.5 / 132.1 ps
standard cells              61,455                             53,318
hold buffers                9,580                              1,028
SLVT share                  1.79%                              2.87%
cell area                   9,629 um2                          9,089 um2
wire length                 749,808 um                         773,820 um
power at TT                 115.0 mW                           115.2 mW
mutants caught, all         27 of 30                           27 of 30
mutants caught, control     16 of 20                           17 of 20
==========================  =================================  =================================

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
req_ready      hold   +0.1    +0.1    +0.1
resp_valid     setup  -0.3    -0.3    -0.2
resp_valid     hold   +0.0    +0.0    +0.0
resp_data      setup  -0.5    -0.4    -0.3
resp_data      hold   +0.2    +0.1    +0.1
=============  =====  ======  ======  ======

No model is more than 0.5 ps from the block, and none is more than 0.2 ps optimistic. The block sessions
read clk_pkt at its registers 111.6 ps after the pin at SS, 86.5 ps at TT and 73.2 ps at FF on average.
The block's worst figures at FF were -57.9 ps of input hold (req_data) and +115.0 ps of output hold
(resp_data), each with the external edge at the clock pin.

Mutants
-------

The sign-off caught 27 of 30 mutants of the whole draw (one more proved equivalent) and 17 of 20 in
control (one proved equivalent, two set aside by its rule). Mutant 102 is now caught in fill_full: the
register-file model returns the inverse of the old word when a read meets a write to the same word, as
the specification leaves that read undefined. Six survive. Each keeps a reason at the ports:

========  =================================================  =================================================
Mutant    Change, as the sign-off gives it                   Why no port shows it
========  =================================================  =================================================
2         rtl/hle_pkt_if.sv:145, the arm ``2'b10`` never     the arm differs from the default only at 63
          taken in the credit's logic                        outstanding requests, and the slice takes no
                                                             more than 52: with resp_ready held low, req_ready
                                                             fell at 52 in the backpressure test
5         rtl/hle_front_end.sv:87, one bucket bit's seed     XORs one bucket bit with a constant: a one-to-one
          term reset to 0                                    remapping of buckets under the reset seed, which
                                                             keeps which keys collide, and every seed write
                                                             clears the table
10, 103   rtl/hle_rr_arbiter.sv:28 and 32, the release       the priority only orders two frees in one cycle,
          arbiter's priority bit 9 inverted, and the         and none came in any run (probe below): a walker
          condition of its update inverted                   requests a free only after the update bus has
                                                             acknowledged its unlink or promote
                                                             (rtl/hle_walker.sv:263 to 266)
99        rtl/hle_bank.sv:260, reset inverted in the         holds the compare stage's clock gate open, so the
          compare stage's clock enable                       stage reloads the values it already holds
109       rtl/hle_walker.sv:213, the match of                on a PROBE hit the PROBE arm's value wins in the
          ``OP_LOOKUP`` stuck at 1 in context 9's xlat       simulated netlist, and for other operations the
                                                             loaded value is not read
========  =================================================  =================================================

For 10 and 103 the bench's fill_full test now frees nodes of one node bank with gaps of 0 to 3 cycles, over
every pair of freeing kinds, and in bursts of eight on all four banks, then empties the table and checks
that every node came back before a fill that reaches the reference model's FULL count. A probe outside
the bench (a counter bound into the node allocator, not committed) ran fill_full, churn and workload on
the RTL with seed 1: the release arbiter saw one request in 1,207, 400 and 0 cycles and never two. No
proof was run that two requests can never meet, so the reason rests on the RTL's structure and that
probe.

Coverage stayed at 99.76% of lines and 98.48% of branches.

Release run
-----------

After the closing run had written runs/signoff.csv, ``signoff run signoff/azulite_hle.toml --release --out
build/signoff/release`` ran on the same build, with the release bars and the recorded figures (the file
that commit e849af2 holds). It took 12 minutes and ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. Of its 94 figures, all but the RTL
simulation's run time equal the closing run's (setup +148.3 ps, hold +7.6 ps, 53,318 cells, 115.2 mW).

What was not run, and weaknesses
--------------------------------

* The DRC deck ran on 120 of the die's 600 windows; the sign-off draws the windows, and 120,455 markers in
  17 rules that stock blocks also break were not judged.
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
  slow corner's early arrivals: on this database the flow gave 168.5 ps for the key memory of bank N1
  where the timer's latency report at FF gives 110.5 ps. The sign-off and the own checks time each corner
  on its own and are not affected, but the flow's memory clock lead "at FF" is not an FF figure. At SS the
  memories' mean clock arrival led the registers' by 60.4 ps (225.4 against 285.8 ps).
* The insertion delay of clk_core at SS keeps 1.5 ps under its limit.
* The pins are placed by the flow from each placement, so their positions can move between builds. The
  integration guide gives the positions of this build.

After this run
--------------

Four more draws of the DRC windows on this build (``signoff run signoff/azulite_hle.toml --only drc
--seed N`` for N of 1 to 4, 120 windows each) passed for seeds 2, 3 and 4. Seed 1 failed on one marker of
a judged rule, V0.M1.AUX.3 at (98.25, 90.86): the detailed router, allowed down to M1, had joined two M1
pin vias of an XOR2x2 with an M1 wire and two 8 nm M1 patches beside the cell's V0. The layout of this run
is therefore not clean outside the windows that its sign-off drew, and release 1.0 was not taken from it.
Routing from M2 removed every such wire, and a clock tree of BUFx12 and BUFx16f alone brought the
insertion delay back under its limit; the run record "Closing" gives the run that followed.
