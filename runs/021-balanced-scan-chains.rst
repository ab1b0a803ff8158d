Balanced scan chains
====================

Release 2.2 is release 2.1 with scan chains 0 and 1 moved to clk_pkt, an ECO stage that gives each
endpoint under its hold margin one delay cell instead of a repair over the whole design (run record
"Delay cells at the missing endpoints"), and one hand-off constraint file for each mode and corner. The
RTL, the synthesized netlist, the locked bench and limits, the outline and the pin positions are those of
release 2.1, and the abstract is the same file.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit b360fa3 from a clean clone and ran the
whole sign-off and the own checks in 43.9 minutes. ``signoff run signoff/azulite_hle.toml --release``
then judged the same build in 39.8 minutes, the record check among its 29 checks (18 of 18 figures
within their bars). Both ended in SIGNOFF PASS.

::

  PASS  lock, size, structure, design, bench (16 of 16), placement, crossings, coverage, equiv, gatesim
        (24 of 24), lvs, mutants, grid, macros, parasitics, electrical, corners, slack (39 of 39), power,
        drc, rtl, ir, routing, exceptions, constrained, clocks, sdc, goals
  N/A   rebuilt, frozen, antenna, levels, faults, record (16 figures written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record replaced the figures of runs/signoff.csv that moved: cell area 9,807.41 to 9,777.80 um2, hold
slack 8.7 to 7.3 ps, power 135.98 to 135.89 mW, setup slack 74.6 to 84.8 ps, timed endpoints 61,614 to
61,668 and wire length 792,353 to 792,934 um.

Targets
-------

================================================  =====================  =====================  ====================
Figure                                            release 2.1            release 2.2            target
================================================  =====================  =====================  ====================
longest scan chain                                1,536 flops            920 flops              at most 920
load of the longest chain at 100 MHz              15.4 us                9.2 us                 at most 9.2 us
hold buffers (``make hold-classes``)              926                    592                    at most 650
on scan inputs / flop data / memory / other       133 / 666 / 98 / 29    49 / 461 / 57 / 25
standard cells at sign-off                        54,418                 54,102                 at most 54,150
power at TT on the workload                       135.98 mW              135.89 mW              at most 135.98 mW
clock network                                     5.42 mW                5.35 mW
registers                                         7.21 mW                7.21 mW
combinational                                     4.15 mW                4.13 mW
memories                                          119.20 mW              119.20 mW
leakage, over all groups                          2.74 mW                2.74 mW
hand-off constraints                              one file per mode,     one per mode and       port slacks within
                                                  sourcing the sign-off  corner, 0.001 ps from  1 ps of the
                                                  command's script       the project's          project's
abstract                                          release 2.0's          same file              same file
================================================  =====================  =====================  ====================

Every other target of the locked limits and of the specification held:

* setup at SS +84.8 ps on clk_core and +218.8 ps on clk_pkt, hold at FF +7.3 and +7.6 ps, shift setup
  +361.4 ps, every Gray pointer crossing within its 500 ps bound (worst +360.1 ps);
* insertion delay 314.0 ps on clk_core and 158.8 ps on clk_pkt at SS, against 318.3 and 173.9 ps;
* memory clock lead 73.4 ps at SS, 46.0 at TT and 39.1 at FF, with the compare cycle at +259.0 ps and the
  request path at +251.8 ps at SS, and the memory pins' hold at +9.6 ps at FF;
* static drop 2.51% on VDD and 2.66% on VSS, SLVT 2.76% of instances, straps 23.68% of M6 and 21.86% of
  M7 tracks, utilization 49.0% of the outline at the floorplan;
* the throughput check at 1,000.0 and 990.1 M/s with drifting phase, and 1,000.0 with late
  synchronizers; no control output unknown after reset; the models within 1.3 ps of the block;
* the abstract the same file, byte for byte, as release 2.1's.

Scan chains
-----------

The clock tree stage stitched the chains again by clock leaf: 756 links between leaves, 165 of them with
a lock-up latch (138 in release 2.1). The own checks traced them from the routed database
(``make scan-sim``): ``scan_chain_longest 920 920 PASS`` and ``chains_across_domains 0 0 PASS``, and all
16 chains shifted end to end with their traced lengths. At placement, where CI holds them, the chains were
920 flops for chains 2 to 12, 914 for chain 13, and 768, 768, 768 and 767 for chains 14, 15, 0 and 1.

=====  ========  =====  ===============  ===========================
Chain  Clock     Flops  Lock-up latches  scan_out against scan_in
=====  ========  =====  ===============  ===========================
0      clk_pkt   768    12               same
1      clk_pkt   768    17               same
2      clk_core  919    9                inverted
3      clk_core  920    13               same
4      clk_core  919    17               inverted
5      clk_core  920    10               same
6      clk_core  919    3                inverted
7      clk_core  920    12               same
8      clk_core  919    8                inverted
9      clk_core  920    5                same
10     clk_core  919    13               inverted
11     clk_core  920    8                same
12     clk_core  919    10               inverted
13     clk_core  920    8                same
14     clk_pkt   767    6                inverted
15     clk_pkt   768    14               same
=====  ========  =====  ===============  ===========================

Hold before any repair after the tree was -53.5 ps on clk_core and -20.8 ps on clk_pkt (1,333 and 550
endpoints), and the tree stage's repair added 506 cells, against 424 in release 2.1 with 27 fewer
latches. After detailed routing the flow read the worst hold at +2.1 ps, and the ECO stage, which
extracts again, read one endpoint at -0.0 ps.

ECO stage
---------

The stage added 81 delay cells, all HB1xp67, one in front of each endpoint under its 8 ps margin:

======================  ==========  ==========  ========
Constraints             Endpoints   Scan (SI)   Data (D)
======================  ==========  ==========  ========
flow                    32          16          16
functional mode         49          0           49
======================  ==========  ==========  ========

No memory pin, logic pin or port needed one, and no setup or electrical miss reached the stage, so the
router's repair was not called. In release 2.1 the same stage inserted 430 buffers and 2 resized cells.

Hand-off constraints
--------------------

``make check-views`` timed the block at SS, TT and FF in both modes, once with the project's constraints
and once with that mode and corner's hand-off file, 524 figures each (setup and hold of every stream,
scan and test port bit). scan_en and test_mode have no timed path in either mode, because case analysis
holds them, so 520 figures of each were compared:

=====  =======  ================  ==================  ====================================
Mode   Corner   Figures compared  Largest difference  Models against the block (func file)
=====  =======  ================  ==================  ====================================
func   SS       520               0.001 ps            1.18 ps
func   TT       520               0.001 ps            1.27 ps
func   FF       520               0.001 ps            1.18 ps
shift  SS       520               0.001 ps            no model in shift
shift  TT       520               0.001 ps            no model in shift
shift  FF       520               0.001 ps            no model in shift
=====  =======  ================  ==================  ====================================

The models, read with the functional file of their corner in an empty top, were within 1.27 ps of the
block (resp_valid and resp_data setup at TT), and only the stream ports are compared there. The three bad
cases failed as they must: the SS file on the FF block moved port slacks by up to 95.2 ps, the FF model in
place of the SS one by up to 135.3 ps, and the internal file read with the model matched nothing 7 times.

The head of each functional file names the arrivals that its budgets hold, read from this run's routed
database. An input's -max delay holds the reference register's late arrival and its -min delay the early
one; an output's hold the early and late arrivals less the clock path that its launching register shares
with the reference register.

===========  ============  ============  ===============  =============================================
Corner       Clock         Mean arrival  Reference early  Register the budgets count from
                                         and late
===========  ============  ============  ===============  =============================================
SS           clk_pkt       133.8 ps      121.4, 146.1 ps  u_request_fifo.slot[0].value[115]
SS           clk_core      253.8 ps      235.2, 272.5 ps  u_core.g_node_bank[4].u_bank.result_wdata[22]
TT           clk_pkt       103.8 ps      94.6, 113.1 ps   u_request_fifo.slot[6].value[138]
TT           clk_core      195.6 ps      181.9, 209.3 ps  u_core.g_bucket_bank[3].u_bank.rsp_xlat[37]
FF           clk_pkt       88.3 ps       80.8, 95.9 ps    u_request_fifo.slot[5].value[28]
FF           clk_core      165.0 ps      152.7, 177.3 ps  u_core.g_node_bank[6].u_bank.cmp_key[85]
===========  ============  ============  ===============  =============================================

Worst paths by group
--------------------

=============  ==============  =========  ==================================================================
Check          Group           Slack      Path
=============  ==============  =========  ==================================================================
setup, SS      clk_core        +84.8 ps   u_counters.count[145] to count[190], the 48-bit counter's carry
setup, SS      clk_pkt         +218.8 ps  request FIFO read pointer synchronizer to word 13's clock gate
setup, SS      crossings       +361.4 ps  request FIFO read_gray[1] to its synchronizer, 500 ps bound
hold, FF       clk_core        +7.3 ps    B2's mem_row[6] to cmp_row[6], the compare stage
hold, FF       clk_pkt         +7.6 ps    req_data[0] to u_pkt_if.input_word_q[0], the port's budget
output hold    resp_data       +48.7 ps   resp_data[23] at FF
output setup   resp_valid      +294.5 ps  resp_valid at SS
=============  ==============  =========  ==================================================================

Not run or not checked
----------------------

* The DRC deck ran on 120 of the die's 600 windows, and ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins only.
* Memory timing rests on typical-only views and memory power on the view plus the specification's
  estimate, and the power analysis leaves out glitch power. The power target is met by 0.09 mW, which
  is within what these estimates leave open.
* The view comparison runs in the project's layout tool. The sign-off's timer reads a reference pin on
  an output delay differently (no credit for the clock path shared with the reference register), so read
  by it the hand-off files give output slacks up to 18 ps lower on the streams and 29 ps lower on the
  scan outputs than the project's constraints; they are the stricter reading. That was measured on the
  layout of release 2.1 and not repeated on this build.
* The worst hold at FF is +7.3 ps, 1.4 ps less than in release 2.1.
