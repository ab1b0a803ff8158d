Hold recovery
=============

Release 2.1 is release 2.0 with its clock gates moved to their registers after global placement, no
copies of gates in the clock tree, and a delay cell from the ECO stage for each endpoint left under its
hold margin (run records "Clock gates at their registers" and "Copies of clock gates"). The RTL, the
locked bench and limits, the constraints, the outline and the pin plan are those of release 2.0.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit e0f6718 from a clean clone and ran the
whole sign-off and the own checks in 63.5 minutes; ``signoff run signoff/azulite_hle.toml
--release`` then judged the same build in 42.0 minutes, the record check among its 29 checks (18 of 18
figures within their bars). Both ended in SIGNOFF PASS.

::

  PASS  lock, size, structure, design, bench (16 of 16), crossings, coverage, placement, gatesim
        (24 of 24), grid, lvs, mutants, macros, electrical, parasitics, slack (39 of 39), corners,
        power, drc, equiv, ir, routing, exceptions, constrained, clocks, sdc, rtl, goals
  N/A   frozen, antenna, rebuilt, levels, faults, record (written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record replaced the figures of runs/signoff.csv that moved: cell area 9,902.63 to 9,807.41 um2, hold slack 8.9 to 8.7 ps,
power 136.11 to 135.98 mW, setup slack 90.6 to 74.6 ps, timed endpoints 61,680 to 61,614 and wire length
791,404 to 792,353 um.

Targets
-------

==============================================  ===========  ===========  ==================
Figure                                          release 2.0  release 2.1  target
==============================================  ===========  ===========  ==================
hold buffers (``make hold-classes``)            2,352        926            at most 1,100
on scan inputs / flop data / memory / other     181 / 1,852  133 / 666 / 98 / 29
                                                / 168 / 151
standard cells at sign-off                      55,920       54,418       at most 54,700
power at TT on the workload                     136.11 mW    135.98 mW    at most 136.11 mW
clock network                                   5.49 mW      5.42 mW
registers                                       7.21 mW      7.21 mW
combinational                                   4.21 mW      4.15 mW
memories                                        119.20 mW    119.20 mW
leakage, over all groups                        2.73 mW      2.74 mW
abstract                                        release      same file    same file
                                                1.2's
==============================================  ===========  ===========  ==================

Every other target of the locked limits and of the specification held:

* setup at SS +74.6 ps on clk_core and +212.4 ps on clk_pkt, hold at FF +8.7 and +9.3 ps, shift setup
  +363.6 ps, every Gray pointer crossing within its 500 ps bound (worst +360.9 ps);
* insertion delay 318.3 ps on clk_core and 173.9 ps on clk_pkt at SS, against 333.2 and 172.9 ps;
* memory clock lead 75.5 ps at SS, 48.1 at TT and 41.0 at FF, with the compare cycle at +234.8 ps and the
  request path at +252.5 ps at SS, and the memory pins' hold at +14.9 ps at FF;
* static drop 2.51% on VDD and 2.66% on VSS, SLVT 3.06% of instances, straps 23.68% of M6 and 21.86% of
  M7 tracks, utilization 49.0% of the outline;
* the throughput check at 1,000.0 and 990.1 M/s with drifting phase, and 1,000.0 with late
  synchronizers; 16 scan chains of release 2.0's lengths, each shifted end to end, with 138 lock-up
  latches against 171; no control output unknown after reset; the views within 1.5 ps of the block;
* the abstract the same file, byte for byte, as release 2.0's, which is release 1.2's.

Clock gates: 9 of the 174 now stand more than 20 um from the centre of their registers (12 before),
where legalization kept them out of a memory's halo or a channel. The hold buffers serve these groups
most: 291 the packet input registers (287 before, from the port's hold), 155 ungated clk_core registers
(228), 98 memory pins (168) and 88 N0's compare stage (187). The compare stages of B3, N1, N2 and N3,
which had 387, 136, 138 and 225, now have 0, 4, 12 and 9.

Worst paths by group
--------------------

=============  ==============  =========  ==================================================================
Check          Group           Slack      Path
=============  ==============  =========  ==================================================================
setup, SS      clk_core        +74.6 ps   u_counters.count[98] to count[142], the 48-bit counter's carry
setup, SS      clk_pkt         +212.4 ps  request FIFO read pointer synchronizer to a word's clock gate
setup, SS      crossings       +363.6 ps  request FIFO read_gray[4] to its synchronizer, 500 ps bound
hold, FF       clk_core        +8.7 ps    F3's stored[1] to read_take[2]/SI, a scan link
hold, FF       clk_pkt         +9.3 ps    request FIFO word 13, value[16] to value[79]/SI, a scan link
output hold    resp_data       +48.8 ps   resp_data[23] at FF
output setup   resp_data       +289.4 ps  resp_data[61] at SS
=============  ==============  =========  ==================================================================

Not run or not checked
----------------------

* The ECO stage's repair over the whole design inserted 430 buffers for the three endpoints that missed
  hold after routing; a delay cell for each would have served. The figure of 926 hold buffers includes
  them.
* The DRC deck ran on 120 of the die's 600 windows, and ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins only.
* Memory timing rests on typical-only views and memory power on the view plus the specification's
  estimate, and the power analysis leaves out glitch power. The power target is met by 0.13 mW, which
  is within what these estimates leave open.
* The clk_pkt scan chains stay 1,535 and 1,536 flops long.
