First whole sign-off
====================

``make signoff`` rebuilt the design of commit 35209c3 from a clean tree to GDS and views, and ran the whole
sign-off in both modes at SS, TT and FF, then the project's own checks. The rebuild took 6 minutes and the
sign-off 49 minutes. The verdict was SIGNOFF FAIL, with 24 checks passed, 5 failed and 5 not applicable.

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: req_ready, req_valid,
          resp_ready, resp_valid, rst_pkt_n
  FAIL  slack        39 of 42 items passed
          fail output_setup/shift/SS: -1.1689 ns (at least 0), rst_pkt_n to req_ready
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 6.076 % (at most 3), 42.5 mV at u_core.g_free_list[3].u_free_list.u_sram.u_macro
          fail drop/VSS: 6.0309 % (at most 3), 42.2 mV at u_core.g_free_list[3].u_free_list.u_sram.u_macro
  FAIL  exceptions   2 of 3 items passed
          fail reasons: 2 of 8 exceptions have no reason
  FAIL  record       (no recorded figures yet)

Everything else passed: lock, size, design, structure, bench, crossings, coverage (99.8% of lines, 98.5% of
branches), equivalence, gate-level simulation, mutants (90% and 80% caught), placement, LVS, grid, macros,
power, DRC, parasitics, corners, the RTL comparison, routing (no router violation), constrained, clocks, sdc
and goals.

==========================  ==========================================================
Figure                      Value
==========================  ==========================================================
setup, func                 +156.2 ps at SS, +250.7 at TT, +302.4 at FF
setup, shift                -1,168.9 ps at SS (rst_pkt_n to req_ready, see below)
hold                        +7.0 ps at FF, +13.7 at TT, +23.1 at SS, both modes
worst clk_core path         context 0 state to the row register of node bank N0, +172.9 ps
worst clk_pkt path          resp_ready to the tag read index, +156.2 ps
clock latency, skew         260 ps clk_core and 115 ps clk_pkt at SS, skew 53 ps
port skew, clock slew       28.8 ps, 27.1 ps
power                       115.2 mW, of which 101.7 mW in the memories
cells                       60,135 placed, 45,343 after synthesis, 12,921 registers
hold buffers                8,471, of which 6,588 on scan inputs, 1,042 on data inputs,
                            619 on memory pins and 222 into other logic
utilization                 50.6% of the core with taps, 47.9% at the floorplan
==========================  ==========================================================

The hold buffers were counted in the final layout by following each chain of hold buffers to the pin that
it feeds. Most sit on the scan path from one flop's output to the next flop's scan input, where the wire is
short and the two flops hang on different leaves of the tree. The early memory clock kept the memory pins
to 619 buffers against the 1,696 that a balanced tree would need at the bank macros alone.

The own checks passed on the routed database: SLVT share 2.2%, strap tracks 15.6% on M6 and 13.9% on M7,
aspect 1.500, floorplan utilization 47.9%, insertion delay 323.1 ps (clk_core) and 134.8 ps (clk_pkt) at SS
and 216.8 and 85.9 ps at FF, the scan shift through all 16 chains, and the reset check from unknown state.

Causes and fixes
----------------

Port buffers. The flow put no buffer behind the five ports that meet a single gate or flop. Placement now
inserts a buffer at every port before its repair.

Shift mode. In shift mode test_mode hands rst_pkt_n straight to the gates of req_ready and resp_valid, so the
reset pin reached an output under the reset's bound of 1.0 ns, against an output delay of 2.0 ns. The tester
holds both resets released while it shifts, because a reset would clear the chains, so the shift mode now
holds them at 1 by case analysis.

Exceptions. Two lines shared the comment of the line above them. Each exception now has its own comment.

IR drop. The analysis fed each rail at 35 points of the chip grid and drew 115.2 mW. The memories took
101.7 mW of it: the 44 mW of the specification's estimates, which sign-off adds on top of the 57.6 mW that
the kit's memory views state (4.7 mW for each free-list memory against the specification's 1.0 mW). Standard
cells next to a feed point already saw up to 16.5 mV, so the drop lay along the straps more than in the
via stacks. M7 straps cannot be wider than 0.544 um in this kit, so the next grid places them every
7.04 um instead of 10.24, widens the M6 straps to 0.544 um at 6.4 um and the M5 straps to 0.216 um. M6 and
M7 then take 21.3% and 20.2% of their tracks over the standard cells, within the specification's 25%.

Not run
-------

Antenna, frozen, rebuilt, levels and faults were not applicable: ASAP7 has no antenna rules, no ECO has
frozen the design, the project commits no views, the block is flat and it names no fault of its own. The DRC
deck ran on 120 of the die's 600 windows.
