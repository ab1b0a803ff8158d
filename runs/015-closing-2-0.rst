Closing 2.0
===========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit 7b8e1d7 from a clean clone and ran the
whole sign-off in both modes at SS, TT and FF, then the project's own checks. The flow took 6 minutes
and the whole run 53.2 minutes, with other runs beside it. Every figure below comes from this run unless
another run is named. The RTL is that of the release 2.0 freeze (commit 81a7d5d), and the layout is the
same, cell for cell and slack for slack, as the 8-thread build of that commit in the run "Trial at
1.0 GHz".

Sign-off
--------

::

  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  bench        15 of 16 items passed
  PASS  crossings    7 of 7 items passed
  OPEN  mutants      0 of 1 items passed
  FAIL  gatesim      22 of 24 items passed
  PASS  grid, lvs, placement, macros, electrical, parasitics, slack (39 of 39), corners, equiv, drc,
        power, exceptions, constrained, clocks, sdc, routing, rtl, ir, goals
  N/A   frozen, rebuilt, antenna, levels, faults, record (written, not compared)
  SIGNOFF FAIL azulite_hle (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants

Every timing, layout, power and equivalence check passed. The one run that fails is the locked bench's
``test=lock``:

::

  fail run/test=lock: BENCH FAIL watchdog: no handshake for 5001 clk_pkt cycles, 60 outstanding
  (test lock, 21622.800 ns), after: [16349.800 ns] lock: core reset 0 with the lock set: lock
  cleared, first INSERT answered OK

The run's second core reset with the lock set holds resp_ready low and waits for 30 + r accepted
requests, with r drawn from 0 to 59. A copy of the bench that prints r, built with the sign-off's own
simulator command, showed r = 33 at seed 1, so the run waits for 63. With responses held, the slice
buffers at most 60 requests: the input register, 16 request FIFO words, 2 in the front end, 32 reorder
buffer entries, 8 response FIFO words and the output register. The run therefore stops on its watchdog
with 60 outstanding. Any r of 35 or more would stop every design, since the 64 credits bound what the
slice accepts. The earlier 8-word request FIFO passed at this seed because the draws fell otherwise
there, not because it buffers more. With the wait replaced by the stall wait that the reset_core run
uses, the whole lock run passed on this RTL in the project's simulator, with 7,155 requests and every
check of the run, at most 60 outstanding.

Coverage and the mutant check need every run to pass, so they judged nothing. The gate-level runs of
the lock run stopped at the same wait on both netlists from every start. tb/pending lists the bench,
coverage and mutant items with this cause. The two gate-level items were listed after this run read
the list (commit 3066826), so this run printed FAIL rather than OPEN. The release run below reads the
whole list.

A probe on a scratch copy of design.json without the lock run, which is not a sign-off, passed coverage
and caught 26 of 30 mutants and 17 of 20 in control logic. Its survivors were 2, 5, 10 and 103, 99 and
109 of release 1.2, and a new one, 25: bit 0 of the request FIFO's word count stuck at 0 in the packet
interface. That bit only decides whether the count equals 16, and the count is never 17, so no input can
show the change. This rests on reading the RTL, not on a proof.

Own checks
----------

``make -k checks scan-sim xcheck throughput check-views fail-views-corner hold-classes memory-leads
pointer-paths`` passed every figure but the scan shift simulation, whose script coded each flop's place
in 10 passes and so read every flop past place 1,023 of the two 1,536-flop clk_pkt chains as
misplaced. Commit d5b125b codes as many passes as the longest chain needs, and the same check then
passed on this build's routed netlist.

=====================================================  ==========================  ===============
Check                                                  Measured                    Limit
=====================================================  ==========================  ===============
SLVT share of standard cells                           2.70%                       at most 25%
spare cells changed since placement                    0 of 516                    none
M6 / M7 strap tracks over the standard cells           23.68% / 21.86%             at most 25%
die aspect                                             1.5000                      1.5 +- 0.5%
utilization against the frozen outline                 48.99%                      48 +- 1%
insertion delay clk_core, SS / TT / FF                 333.2 / 275.4 / 245.4 ps    at most 350 ps
insertion delay clk_pkt, SS / TT / FF                  172.9 / 132.4 / 111.2 ps    at most 350 ps
scan chains traced from the layout and shifted         16 of 16, lengths as built  every chain
controls and response data unknown after reset         0 on the RTL, 0 netlist     none
lookup rate at 0.99 / 1.01 ns                          1000.0 / 990.1 M/s          995.0 / 985.1
lookup rate at 1.00 ns with late synchronizers         1000.0 M/s                  995.0
timing models against the block, SS / TT / FF          at most 1.2 ps apart        at most 5 ps
Gray pointer crossings                                 worst +362.7 ps             0 or more
=====================================================  ==========================  ===============

``make fail-views-corner`` timed the fast model against the slow block and failed at 71.2 ps, as it
must. The latest clk_core register at SS is cmp_row[2] of bank N3, 311.7 ps after the pin on the rising
edge and 333.2 ps on the falling one, 16.8 ps inside the limit.

Worst paths
-----------

From the sign-off's timing reports, per path group. Slack in ps.

=====  ======  ======  ========  =====================================================================
Mode   Corner  Check   Slack     Path
=====  ======  ======  ========  =====================================================================
func   SS      setup   +90.6     clk_core: counter count[50] to count[94] (the carry of counter 1)
func   SS      setup   +225.8    clk_pkt: request FIFO read pointer synchronizer to a word's clock gate
func   SS      setup   +365.4    bounded crossings: request FIFO read_gray[0] to its first synchronizer
func   TT      setup   +338.5    clk_core: scan_lockup_81 to walker context 0 status[2]
func   TT      setup   +295.2    clk_pkt: resp_ready to the output register's clock gate
func   FF      setup   +352.1    clk_core: scan_lockup_81 to walker context 0 status[2]
func   FF      setup   +329.5    clk_pkt: resp_ready to u_pkt_if.tag_read_index[6]
func   SS      hold    +29.5     clk_core: reorder entry 7 op[0] to entry 6 op[0] (scan input)
func   SS      hold    +28.2     clk_pkt: core state synchronizer stage[0] to stage[2]
func   TT      hold    +16.0     clk_core: update bus bus_op[2] to bus_node[8] (scan input)
func   TT      hold    +17.6     clk_pkt: request FIFO slot 10 value[125] to value[139] (scan input)
func   FF      hold    +8.9      clk_core: free list N1 stored[1] to stored[0] (scan input)
func   FF      hold    +9.5      clk_pkt: request FIFO slot 10 value[125] to value[139] (scan input)
shift  SS      setup   +365.4    bounded crossings, as in functional mode
shift  FF      hold    +8.9      as in functional mode
=====  ======  ======  ========  =====================================================================

The memory paths at 1000 ps, from ``make memory-leads``:

==============================  =======  =======  ========
Path                            SS       TT       FF
==============================  =======  =======  ========
memory clock lead (mean)        86.1     55.6     48.0
compare cycle, setup            +230.0   +383.2   +468.6
request register to memory      +234.4   +449.0   +558.5
memory pin hold                 +73.2    +36.6    +15.2
==============================  =======  =======  ========

The Gray pointer crossings, from ``make pointer-paths`` at SS against their 500 ps bound: request FIFO
write_gray +372.3, read_gray +362.7; response FIFO write_gray +378.6, read_gray +364.4. The slowest
pointer bit therefore reaches its synchronizer 137.3 ps after its launching clock pin.

Hold buffers
------------

``make hold-classes`` counted 2,352 hold buffers: 181 on scan inputs, 1,852 on flop data, 168 on memory
pins and 151 on other logic, against 1,003 in "Closing 1.1". After detailed routing the flow's timing
read 318 clk_core endpoints under hold, down to -22.6 ps, all from bank N3's memory-stage registers
(mem_tag, mem_refresh) to its compare-stage registers (cmp_tag, cmp_refresh). The compare-stage
registers of N3 hang on the latest branch of the tree, 311.7 ps at SS against a mean of 273.6 ps, so
their hold paths from the earlier memory-stage registers lost the skew. The ECO stage mended them with
1,687 cells.

A trace of the two clock paths on the final database shows why. Both groups of registers were placed
in the band south of the node pairs, near x 175 um and y 13 to 30 um, beside the contexts that their
responses feed, while their clock gates, u_compare_gate and u_request_gate, stand beside N3 at x 237 to
252 um. Each gated branch therefore runs east from the root to its gate and then about 65 um back west
to a leaf buffer at the registers, and the two branches reach that place by different routes (through
tree buffers at x 209 and at x 252 um). No change was made for it in this release: a gate of its own
for the registers in the band, or a placement that keeps them beside their gate, would be the next step.

Before and after
----------------

=========================================  ================================  ================================
Figure                                     "Update lock ECO" (release 1.2)   This run (release 2.0)
=========================================  ================================  ================================
verdict                                    SIGNOFF PASS                      FAIL on gatesim; bench,
                                                                             coverage, mutants open
clk_core period                            1176 ps                           1000 ps
setup, func, SS, clk_core / clk_pkt        +119.5 / +135.4 ps                +90.6 / +225.8 ps
setup, func, TT, clk_core / clk_pkt        +423.3 / +236.3 ps                +338.5 / +295.2 ps
setup, func, FF, clk_core / clk_pkt        +468.0 / +291.7 ps                +352.1 / +329.5 ps
setup, shift, SS / TT / FF (worst)         +724.4 / +810.9 / +855.2 ps       +365.4 / +407.5 / +432.1 ps
hold, func, FF, clk_core / clk_pkt         +9.0 / +10.6 ps                   +8.9 / +9.5 ps
hold, func, TT, clk_core / clk_pkt         +16.0 / +18.4 ps                  +16.0 / +17.6 ps
hold, func, SS, clk_core / clk_pkt         +30.2 / +30.2 ps                  +29.5 / +28.2 ps
IR drop, VDD                               2.14%                             17.6 mV, 2.51%, result memory N3
IR drop, VSS                               2.27%                             18.6 mV, 2.66%, result memory N3
memory power in the drop analysis          101.7 mW                          119.2 mW
power at TT on the workload                115.59 mW                         136.11 mW
M6 / M7 strap tracks                       23.68% / 21.86%                   23.68% / 21.86%
insertion delay clk_core, SS / TT / FF     311.5 / 251.8 / 220.1 ps          333.2 / 275.4 / 245.4 ps
insertion delay clk_pkt, SS / TT / FF      139.8 / 107.0 / 90.7 ps           172.9 / 132.4 / 111.2 ps
memory clock lead, mean, SS / TT / FF      85.8 / 54.5 / 46.4 ps             86.1 / 55.6 / 48.0 ps
clock skew, port skew (sign-off)           67.3 ps, not recorded             70.3 ps, 29.5 ps
synthesized cells, registers               45,549, 12,922                    46,210, 14,172
standard cells (spare)                     53,666 (516, 30 used)             55,920 (516, none used)
hold buffers                               1,003                             2,352
lock-up latches on scan links              184                               171
scan chains, clk_core / clk_pkt            787 to 789 / 914 and 915          788 and 789 / 1,535 and 1,536
SLVT share                                 2.47%                             2.70%
cell area, utilization (sign-off)          9,212 um2                         9,903 um2, 51.4%
wire length, vias                          764,430 um, 704,323               791,404 um, 740,203
DRC (120 windows), router violations       0, 0                              0, 0
lookup rate (bench)                        850.3 M/s                         1000.0 M/s
=========================================  ================================  ================================

"Closing 1.1" had the same figures as "Update lock ECO" but clk_core setup (+120.1 ps at SS) and the
cells that the ECO connected. The period fell by 176 ps and clk_core's worst setup at SS by only 28.9
ps: synthesis now aims at 1000 ps, the epoch and update bus paths were cut in the RTL, and repair took
1,511 SLVT cells against 1,326. clk_pkt gained 90.4 ps at SS, because its worst path of release 1.2,
resp_ready to the tag read index, now runs at +329.5 ps at FF and is no longer the worst at SS. The
deeper request FIFO added 1,240 flops on clk_pkt, which raised its insertion delay by 33.1 ps at SS and
made its two chains 1,535 and 1,536 flops long. A scan load now takes 1,536 shift cycles, 15.4 us at
100 MHz. The drop rose with the scaled memory power and the 1.0 GHz activity, within the 21 mV.

Release 1.2's pointer paths
---------------------------

Release 1.2 was rebuilt from its commit 7de928f in a clone of its own: ``make flow THREADS=4`` built
release 1.1's layout (that release was built at 8 threads, so this build may differ in detail), and
``make eco-flow THREADS=8`` the ECO on it. The ECO's register comparison stopped twice, at 4 and at 8
threads with other runs beside it: the equivalence checker found the expected difference and then left
7,213 points undecided, which the ECO's script refuses. The third try, with less running beside it,
found the 52 changed registers of the run "Update lock ECO" and built the ECO to GDS and views.

``make pointer-paths``'s script, with the four 500 ps bounds added to a scratch copy of release 1.2's
constraints, timed the ECO's final layout: request FIFO write_gray +392.1, read_gray +366.3; response
FIFO write_gray +379.3, read_gray +390.8 ps, the same as on release 1.1's layout of that build (finding
R27 of the Azulite-HLE Design Review). The abstract of that build, of its release 1.1 layout and of
release 2.0 are the same file, byte for byte.

Release run
-----------

``signoff run signoff/azulite_hle.toml --release`` on the same build, at commit d5b125b, which lists
all five items of the lock run in tb/pending, ended as follows:

::

  PASS  lock, size, structure, design, crossings, placement, grid, lvs, macros, electrical,
        parasitics, corners, slack (39 of 39), equiv, drc, power, ir, routing, exceptions,
        constrained, clocks, sdc, rtl, goals, record (18 of 18)
  FAIL  bench 15 of 16, gatesim 22 of 24 (each failing item with its open row's reason)
  ERROR coverage 1 of 2, mutants 0 of 1 (not judged, with their open rows)
  SIGNOFF FAIL azulite_hle (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

A release run allows nothing open, so the listed items fail it. The record check compared every figure
of the run with runs/signoff.csv and found all 18 within their bars.

What was not run, and weaknesses
--------------------------------

* The lock run, coverage and mutants are open as above. The coverage and mutant figures of the probe
  without the lock run are not sign-off figures.
* The DRC deck ran on 120 of the die's 600 windows. ASAP7 has no LVS deck, so LVS traced the metal to
  the cells' pins only. The memories stay empty cells in the GDS.
* Memory timing rests on typical-only views, and memory power on the views plus the specification's
  estimate. The power analysis leaves out glitch power.
* The hold buffers doubled against release 1.1. The late N3 branch was traced to where its gated
  registers were placed, and no change was made for it.
* The clk_pkt chains are twice as long as the clk_core chains, because the pin plan keeps two chains
  on clk_pkt.
