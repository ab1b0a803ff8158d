Memory clock gating
===================

Release 2.3 is release 2.2 with a clock gate in front of each of the 24 memory clock pins, so that a
memory is clocked only in the cycles in which it is accessed (Azulite-HLE Design Specification, sections
Memories and Memory clock power). The RTL changes at the three SRAM wrappers and the new gate wrapper only.
The locked bench, model and limits, the outline, the pin plan and the scan chains are those of release
2.2. The run record "Memory clock gate trials" gives the duties, the trials and the first sign-off build
that led here.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit fc18b26 from a clean clone and ran the
whole sign-off and the own checks in 51.3 minutes::

  PASS  lock, size, structure, design, bench (16 of 16), crossings, coverage, gatesim (24 of 24), lvs,
        grid, placement, macros, mutants, electrical, parasitics, corners, slack (39 of 39), equiv, drc,
        power, ir, exceptions, constrained, clocks, sdc, routing, rtl, goals
  N/A   frozen, rebuilt, antenna, levels, faults, record (figures written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/azulite_hle.toml --release`` then judged the same build in 39.4 minutes, after
the clone had moved to the release commit ccb830e, which adds this record and the documents and corrects a
comment in the flow settings::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF is the same file as that of ``make flow THREADS=8`` on commit fc18b26 in another build
folder, and as that of ``make flow THREADS=8`` on commit a38379c, which has the corrected comment. The record replaced these figures of runs/signoff.csv: power 135.89 to 78.38 mW, setup slack 84.8
to 119.7 ps, hold slack 7.3 to 4.7 ps, cell area 9,777.8 to 9,806.7 um2, synthesized cells 46,210 to
46,090, timed endpoints 61,668 to 61,700, wire length 792,934 to 793,923 um.

Targets
-------

==========================================  ====================  ============================  ===========================
Figure                                      Release 2.2           Release 2.3                   Target
==========================================  ====================  ============================  ===========================
power at TT on the workload                 135.89 mW             78.38 mW                      at most 95 mW
clock network                               5.35 mW               5.23 mW
registers                                   7.21 mW               7.21 mW
combinational                               4.13 mW               4.18 mW
memories                                    119.20 mW             61.76 mW
leakage, over all groups                    2.74 mW               2.74 mW
key memories (8)                            50.94 mW              33.27 mW
result memories (8)                         41.50 mW              23.17 mW
free lists (4)                              26.76 mW              5.32 mW
static drop, VDD / VSS                      2.51% / 2.66%         1.42% / 1.49%                 not above release 2.2's
hold buffers (``make hold-classes``)        592                   612                           at most 650
on scan / data / memory / logic pins        49 / 461 / 57 / 25    77 / 466 / 15 / 54            none added on memory pins
standard cells at sign-off                  54,102                54,125                        at most 54,250
memory clock lead, mean of 24 pins          73.4 ps SS, 39.1 FF   76.0 ps SS, 49.5 TT, 42.8 FF  release 2.2's aim
memory pin hold at FF                       +9.6 ps               +14.0 ps                      met, none added
clock gating setup, 24 memory gates         none                  every one met, worst          listed, met at SS
                                                                  +245.9 ps at SS
outline, pin plan, abstract                 release 2.1's         same, abstract byte for byte  the same
==========================================  ====================  ============================  ===========================

Every other target of the locked limits and of the specification held:

* setup at SS +119.7 ps on clk_core and +200.3 ps on clk_pkt (functional), +362.1 ps in shift; hold +4.7 ps at FF, +18.1 at TT, +28.8 at SS;
* insertion delay 301.0 ps on clk_core and 157.9 ps on clk_pkt at SS (own check, registers and memory
  pins behind their gates), against 314.0 and 158.8 ps;
* every Gray pointer crossing within its 500 ps bound, worst +359.9 ps (request FIFO read_gray);
* SLVT 3.06% of instances, straps 23.68% of M6 and 21.86% of M7 tracks;
* scan: 16 chains, 12 of 919 and 920 flops on clk_core and 4 of 767 and 768 on clk_pkt, none across a
  clock domain, 157 lock-up latches, every chain shifted end to end (``make scan-sim``);
* the throughput check at 1,000.0 and 990.1 M/s with drifting phase and 1,000.0 with late
  synchronizers, no control output unknown after reset, the hand-off files within 0.005 ps of the
  project's constraints and the models within 1.72 ps of the block (``make check-views``);
* the abstract the same file, byte for byte, as release 2.2's.

Memory power against the derivation
-----------------------------------

The specification derives the memories' power from the enable duties of the workload on the RTL
(``make memory-duty``, run record "Memory clock gate trials"). ``make power-kinds`` sums the sign-off's
power report by memory kind::

  power_kinds: memory key         8 macros  timing views    5.03 mW (leakage  1.03)  estimates  28.24 mW  in all   33.27 mW
  power_kinds: memory result      8 macros  timing views    4.29 mW (leakage  1.03)  estimates  18.88 mW  in all   23.17 mW
  power_kinds: memory free list   4 macros  timing views    0.60 mW (leakage  0.52)  estimates   4.72 mW  in all    5.32 mW

==============  ==================  ==============  =============
Memory kind     Derived             Sign-off        Gap
==============  ==================  ==============  =============
key             33.1 mW             33.27 mW        +0.2 mW
result          23.1 mW             23.17 mW        +0.1 mW
free list       5.3 mW              5.32 mW         0.0 mW
all             61.6 mW             61.76 mW        +0.2 mW
==============  ==================  ==============  =============

Every gap is under 5 mW. The small rest is the energy that the timing views charge on the other pins of an
access, which the derivation leaves out. The clock network group fell by 0.12 mW: the 20 memory clock
buffers of release 2.2 are gone and the 24 gates, which drew 0.065 mW, stand in their place, and the tree
still runs every cycle up to each gate, as the change review expected (R34). The block's figure, 78.38 mW,
is within 0.2 mW of the specification's 78.5 mW.

The static drop fell with the memory current, to 9.91 mV (1.42%) on VDD and 10.40 mV (1.49%) on VSS. The
worst point is still the result memory of N3 at the east edge, 20 um east of the last feed column::

  drop/VDD | 1.4153 % (at most 3), 9.91 mV at u_core.g_node_bank[7].u_bank.u_result_sram.u_macro (280.07, 170.688)
  drop/VSS | 1.4853 % (at most 3), 10.4 mV at u_core.g_node_bank[7].u_bank.u_result_sram.u_macro (280.07, 170.304)

Memory clock gates
------------------

``make memory-leads`` times the routed database one corner a session. Each gate stands beside its memory
clock pin, and the worst of its gating checks was:

======  ==================================================  =========================================
Corner  Worst gating check of the 24 memory gates           Launched by
======  ==================================================  =========================================
SS      setup +245.9 ps at F2's rclk gate                   a walker's state register, through the
                                                            free list's combinational read enable
TT      hold +171.2 ps at B1's result gate                  B1's result_ce register
FF      hold +129.8 ps at B1's result gate                  B1's result_ce register
======  ==================================================  =========================================

The bank enables, which are registers, keep more than the free lists' combinational read enables, and
every check keeps far more than the 50 ps below which an enable would be loaded a cycle earlier, so none
was. The leads and the memory pins' worst checks, with the lead taken over each memory's bank registers:

======  ==========  ===================  =====================  =========================
Corner  Mean lead   Compare cycle setup  Request path setup     Memory pin hold
======  ==========  ===================  =====================  =========================
SS      76.0 ps     +175.3 ps            +294.0 ps              +70.8 ps
TT      49.5 ps     +355.0 ps            +473.1 ps              +34.8 ps
FF      42.8 ps     +455.6 ps            +570.7 ps              +14.0 ps
======  ==========  ===================  =====================  =========================

Release 2.2 had 57 hold buffers on memory pins. Here 15 remain, on the result memories of N2 (10) and N3
(4) and the key memory of B3 (1), which the lead step could not move further up the tree, and no delay cell
went on a memory pin in the ECO stage.

Worst paths by group
--------------------

=============  ================  ==========  ==============================================================
Check          Group             Slack       Path
=============  ================  ==========  ==============================================================
setup, SS      clk_core          +119.7 ps   u_counters.count[48] to count[90], the 48-bit counter's carry
setup, SS      clk_pkt           +200.3 ps   resp_ready to u_pkt_if.tag_read_index[6], the port's budget
setup, SS      crossings         +359.9 ps   request FIFO read_gray[3] to its synchronizer, 500 ps bound
setup, SS      memory gates      +245.9 ps   walker state to F2's read enable, the gate's clock pin
hold, FF       clk_core          +4.7 ps     N0's rsp_xlat[11] to N1's result_wdata[42] scan input
hold, FF       memory gates      +129.8 ps   B1's result_ce to its gate
hold, FF       memory pins       +14.0 ps    B1's result_wdata[21] to its result memory
output hold    scan_out          +43.4 ps    scan_out[7] at FF
output setup   resp_data         +309.1 ps   resp_data[63] at SS
=============  ================  ==========  ==============================================================

The worst hold is the scan link from N0 to N1 that the run record "Memory clock gate trials" traces. The
flow reads it at +11.4 ps, and the sign-off's extraction puts the capture flop's clock 8.1 ps later.

Hand-off files in OpenROAD's timer
----------------------------------

``make handoff-timer`` read the hand-off files of this build (the same final DEF, built from commit
fc18b26) with OpenROAD's timer, 36 sessions in 24.0 minutes at ``-j3`` with 2 threads each. The largest
differences, hand-off file less project constraints, over each group's ports and both checks:

=====  =======  =============  ==============  ===========  ============  ========
Mode   Corner   Stream inputs  Stream outputs  Scan inputs  Scan outputs  Internal
=====  =======  =============  ==============  ===========  ============  ========
func   SS       +0.4 ps        -17.1 ps        +2.9 ps      -28.9 ps      0.00 ps
func   TT       +0.1 ps        -13.4 ps        -2.2 ps      -24.4 ps      0.00 ps
func   FF       -0.2 ps        -11.0 ps        +0.2 ps      -20.3 ps      0.00 ps
shift  SS       -1.5 ps        -15.7 ps        +3.5 ps      -29.5 ps      0.00 ps
shift  TT       -2.5 ps        -13.7 ps        -2.9 ps      -25.5 ps      0.00 ps
shift  FF       -2.6 ps        -12.0 ps        -2.1 ps      -21.0 ps      0.00 ps
=====  =======  =============  ==============  ===========  ============  ========

Every difference over 5 ps is at an output. OpenROAD puts the reference register's clock into an output
delay as it stands on the launching side, the late arrival for -max and the early one for -min, with no
credit for the clock path that the launching register shares with it, while the hand-off file holds the
values as the project's layout tool reads the reference pin. The difference is therefore the reference
register's early-to-late spread less that credit, and it shrinks with the tree delay from SS to FF. At the
inputs both tools fold in the same arrivals but each picks its own register nearest the mean. Paths inside
the block agree exactly. On the layout of release 2.2 the same measurement gave up to 18.8 ps on the stream
outputs and 34.3 ps on the scan outputs. The hand-off files are the stricter reading at every output.

Coverage and mutants
--------------------

Coverage reached 99.76% of lines and 98.49% of branches. The mutant check caught 26 of 30 over all
modules and 17 of 20 in control logic. The seven survivors are the changes of release 2.0's seven: 2, 5,
10, 99, 103 and 109 as numbered there, and 26, which is release 2.0's 25 (bit 0 of the request FIFO's word
count in the packet interface) under a new number, because the draw now counts the new wrapper lines. The
answers of the run record "Signing off 2.0" hold for each, and the assertion ``request_count_bound``
still covers 26.

Not run or not checked
----------------------

* The worst hold at FF is +4.7 ps, against +7.3 ps in release 2.2, on a scan link whose capture clock the
  sign-off's extraction makes 8.1 ps later than the flow's. The ECO stage reads the flow's extraction, and
  reading the sign-off's parasitics there was not tried.
* The DRC deck ran on 120 of the die's 600 windows, and ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins only.
* Memory timing rests on typical-only views and memory power on the view plus the specification's
  estimate, and the power analysis leaves out glitch power. The memory figures follow the workload's
  enable duties, so another traffic mix draws another figure.
* The edge assertions at the wrappers run in every bench run in both simulators. In Verilator a falling
  clock edge at the same instant as a reset assertion was missed by an assertion sampled on it, which set
  the form of the assertions (run record "Memory clock gate trials").
