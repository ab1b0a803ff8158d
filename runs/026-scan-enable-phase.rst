Scan enable phase
=================

Release 2.5.1 is release 2.5 with the memory clock gate checks corrected (Azulite-HLE Design
Specification, section Memories). Only the assertions in the three SRAM wrappers change. Synthesis gives
the same netlist byte for byte (md5 751ba6fd), and the layout is release 2.5's. The locked bench, model
and limits are unchanged.

The failing case
----------------

Each wrapper checked that an enabled cycle gives a macro clock edge with
``@(negedge clk) $past(enable || test_enable) |-> gated_clk``, which takes the enable from the previous
falling edge. The gate takes it as its latch holds it at the rising edge. For ce, wen and ren, which
change only after the rising edge, the two agree. scan_en is a port on clk_pkt, and in shift mode it may
settle up to 2 ns after a clk_pkt edge, so it can fall while clk_core is low. The gate then rightly passes
no edge, and the check fails at the next falling edge.

The new extra bench ``tests/scan_enable_phase_tb.sv`` powers the slice up, runs both clocks at 10 ns
with clk_pkt rising 2 ns after clk_core falls, and moves scan_en 0.1, 1.0 and 1.9 ns after a clk_pkt
edge, and as a control in the high phase of clk_core. On wrappers written back to the falling-edge
checks (``make fail-scan-enable-phase``, in CI) all 24 gates fail at each fall in the low phase, 96
failures in all, and none on a rise or in the high phase::

  fail-scan-enable-phase: fails as expected (exit 1):        Time: 2840000  Scope: scan_enable_phase_tb.dut.u_core.g_bucket_bank[0].u_bank.u_key_sram.macro_edge_when_enabled
  fail-scan-enable-phase: each of the four properties failed

The failures come at 2840, 2920, 3000 and 3140 ns, the last at the fall of scan_en on leaving test mode.
The ports behave the same on both versions, so the bench sees the fault only through the assertions.

The first fix, and the one that stands
--------------------------------------

The first fix was a property on both edges of clk, ``@(edge clk) !clk && (ce || test_enable) |=>
gated_clk``, in which the clock's sampled value picks the rising edge. The project's simulator passed it,
and it failed on the falling-edge wrappers as above. The sign-off's own simulator then failed the locked
bench's reset_phase run with it::

  FAIL  bench        15 of 16 items passed, 116 s
        fail run/test=reset_phase: %Error: hle_sram_key.sv:43: Assertion failed in hle_tb.dut.u_core.g_bucket_bank[3].u_bank.u_key_sram.macro_edge_when_enabled: 'assert' failed.

A build with the wrapper's signals printed showed the failures at the rising edges of 2528.5 and
2972.5 ns (printed rounded as 2529000 and 2973000), in B3 and B1, one half cycle after the bench asserted
the core reset at 2528.000 ns and the packet reset at 2972.000 ns. Both fell exactly on a falling edge of
clk_core. The failures fit a reading of clk as already low at that falling edge, which takes it for a
rising one and expects the gated clock high at the next rising edge. A small case with the same
coincidence did not repeat it, and the cause in that simulator's scheduling was not traced further.

The check that stands reads the enable in a block on the rising edge of clk, where the registers still
hold their old values and the latch closes, and checks the gated clock at the end of that time step
(``assert final``). The other half, that an edge finds its enable high, is unchanged. A clocking block
that samples the enable at the rising edge gave no failure in that reset_phase run, but Yosys's
SystemVerilog front end, which reads the RTL for the sign-off's mutants, stops on it, so it was not
used. Both simulators then gave:

==================================================  ==================================  ==================================
Run                                                 Falling-edge checks (release 2.5)   Rising-edge checks (release 2.5.1)
==================================================  ==================================  ==================================
extra bench, project's simulator                    96 failures, exit 1                 BENCH PASS, exit 0
extra bench, sign-off's simulator                   failure at 2840 ns, exit 1          BENCH PASS, exit 0
extra bench, key gate held closed, sign-off's       not run                             failure, exit 1
simulator
locked bench, 16 runs, sign-off's simulator         16 of 16                            16 of 16
locked bench misc, gate held open / closed          both fail as expected               both fail as expected
==================================================  ==================================  ==================================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit e3f0105 from a clean clone::

  PASS  lock, size, structure, design, bench (16 of 16), placement, crossings, coverage, gatesim (24 of
        24), lvs, grid, mutants, macros, electrical, parasitics, slack (39 of 39), corners, power, drc,
        equiv, ir, exceptions, constrained, clocks, sdc, routing, rtl, goals
  N/A   frozen, rebuilt, antenna, levels, faults, record (16 figures written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  correlation: 175 figures within their limits, 0 outside
  remainder: margin 8.2 ps against target 7.3 ps plus remainder, 8.150 ps, PASS
  signoff: 72.3 min in all, flow 14.0, sign-off command 53.2, own checks 5.1

Every own check passed. The record wrote the 16 figures of runs/signoff.csv unchanged. The placed, tree,
routed, ECO and final DEF files are release 2.5's byte for byte (md5 d91304b6, 10ad751b, adfc5d1d,
a4f2547b, a4f2547b), so every timing, power, drop and cell figure is release 2.5's. CI ran on the same
commit in another clone for the first 14 minutes, which slowed the flow. The sign-off command took 53.2
minutes against 19.4 for release 2.5. Its gate-level runs ended at 907 s and its drop analysis at
2,744 s, and two single-threaded timing sessions ran for over 20 minutes each. The cause of the slowdown
was not traced.

``signoff run signoff/azulite_hle.toml --release`` then judged the same build in 42.4 minutes, after the
clone had moved to the release commit 0c73463, which adds this record and the documents::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI passed all nine steps on 0c73463 in a clean clone with an empty HOME, in 19.9 minutes, with the
release run on the same machine.

The new checks and the extra bench change these sign-off figures, which are not recorded:

===========================================  ============================  ============================
Figure                                       Release 2.5                   Release 2.5.1
===========================================  ============================  ============================
line coverage, all benches                   99.76%                        99.76% (843 of 845)
branch coverage, all benches                 98.49%                        98.82% (335 of 339), 98.5% by
                                                                           the locked bench alone
mutants caught, all / control                26 of 30 / 17 of 20           26 of 30 / 17 of 20, the same
                                                                           seven survivors
CI steps                                     8                             9 (scan-enable-phase added)
===========================================  ============================  ============================

Weaknesses found and not mended
-------------------------------

* The extra bench sees the fault only through the wrappers' assertions. The sign-off and ``make
  fail-scan-enable-phase`` fail it on them, but the bench's own last line stays BENCH PASS.
* The constraints time scan_en against clk_pkt alone, and its paths into the clk_core gates fall under
  the 1 ns crossing bound. Nothing keeps it away from a rising edge of clk_core, so a tester must change
  it at a time that keeps the latches' setup and hold. The bench arranges that with its 0.6 ns gap.
* When test_mode falls while both reset pins are high, the reset select (an inverter and an AO22x1 in
  each synchronizer) has no term that holds its output high through the change, so the internal reset
  can pulse low for the inverter's delay. Simulation without delays can't show it, and no run with
  delays was made. Only leaving test mode is affected.
