Memory clock gate trials
========================

Release 2.3 puts a clock gate in front of each of the 24 memory clock pins (Azulite-HLE Design
Specification, sections Memories and Memory clock power). Before any layout the workload's enable duties
were counted on the RTL (``make memory-duty``), and the locked bench was run on the new RTL. The layout was
then judged after the clock tree four times, routed twice and signed off once, before the sign-off build
of the run record "Memory clock gating". This record gives each of those runs and what it decided.

Enable duties
-------------

``make memory-duty`` ran the locked bench's workload run on the RTL at 1000 ps, 9,369 clk_core cycles
(9,368.8 ns), and counted the rising edges at which each macro's enable was high. scan_en was high at no
edge. The first edge of each bank and the first two of each free list saw an unknown enable before the
reset and count as not enabled.

==========================  ======  =========  ======================================
Memory                      Pins    Duty       Enabled edges, one pin each
==========================  ======  =========  ======================================
bucket bank key             4       0.241      2,240, 2,187, 2,291, 2,330 (B0 to B3)
bucket bank result          4       0.207      1,924, 1,871, 1,971, 2,002
node bank key               4       0.117      848, 1,304, 842, 1,372 (N0 to N3)
node bank result            4       0.089      592, 1,048, 586, 1,116
free list read (rclk)       4       0.001      9 each
free list write (wclk)      4       0.007      64 each, the fill after reset
==========================  ======  =========  ======================================

At 2.69 pJ for the rise and fall of a pin, that is 7.13 mW of clock pin energy over the run, against
64.56 mW with the clocks running free. The specification derives from it 61.6 mW for the memories and about
78.5 mW for the block.

Assertion form
--------------

The first form of the wrappers' edge assertion compared the gated clock, sampled at the falling clock edge,
with the enable one falling edge earlier. The sign-off's bench ran 15 of 16 items and failed the run
reset_phase::

  [2529000] %Error: hle_sram_key.sv:39: Assertion failed in
  hle_tb.dut.u_core.g_bucket_bank[2].u_bank.u_key_sram.macro_edge_when_enabled: 'assert' failed.

The bench asserts rst_core_n at 2528.000 ns, the same instant as a falling edge of clk_core. A trace of
the wrapper showed that the assertion, and a display sensitive to clk, saw no falling edge at 2528.0 ns in
Verilator, while the gate's latch did, so the earlier enable was taken from two cycles back. The simulator
passed the same run. The wrappers now check each gated edge at its own rising edge against the enable
(``*_edge_only_when_enabled``), and each enable against the gated clock at the falling edge
(``*_edge_when_enabled``). The locked bench then passed its 12 runs in Verilator (sign-off bench, 16 of 16
items) and in the simulator, with no assertion firing, and ``make fail-memory-gate-open`` sees the misc run
fail on ``macro_edge_only_when_enabled`` with a key gate's enable tied high.

Tree trials
-----------

Each trial ran the tree stage on one placed database of the release 2.3 netlist (commit 107328c) and
placement (commit 092f061). The leads are
means over the 24 memory pins, taken over each memory's bank registers.

=====================================  ==========  ==========  ============  ===========  ===========
Tree stage                             Lead SS     Lead FF     Hold cells    On memory    Setup after
                                       (ps)        (ps)        added         pins         repair (ps)
=====================================  ==========  ==========  ============  ===========  ===========
LVT ICGx4, 45 ps allowed at SS         64.1        38.9        538           114          +64.6
LVT ICGx4, 60 ps at SS                 71.7        41.2        670           not counted  +41.5
SLVT ICGx4, 60 ps at SS                74.6        42.1        497           59           +43.5
SLVT ICGx4, 60 ps, 15 ps of hold       76.1        42.8        443           15           +43.9
=====================================  ==========  ==========  ============  ===========  ===========

With release 2.2's allowance of 15 ps under the 60 ps aim, the feeds stopped one level lower than release
2.2's buffers had, because the gate takes longer than a BUFx12, and 114 hold buffers went on memory pins
against 57 in release 2.2. With the allowance removed, the node banks' feeds reached the root net and still
fell short: the LVT gate took 76.7 ps at SS into the result macro of N2 behind a 78.4 ps repeater, and the
extra feeds on the root net made the whole tree later, so setup after repair fell to +41.5 ps and hold
repair added 670 cells. The SLVT flavour of the same size took 53.7 ps there, and the mean lead came back to
release 2.2's 73.4 ps before repair.

Every trial kept the gating setup: the worst of the 24 checks at SS after the tree was 195.1 ps, on the
read enable of a free list, launched by a walker's state register. No enable needed loading a cycle
earlier.

First routed trial
------------------

Commit c6470dc (SLVT gates, 60 ps aim) went through routing, the ECO stage and the final extraction:

======================================  ================================
Figure                                  First routed trial
======================================  ================================
setup at SS, clk_core / clk_pkt          +86.6 / +83.1 ps (flow)
hold, clk_core / clk_pkt                 +8.0 / +8.4 ps (flow)
standard cells                           54,082, 2,096 SLVT (3.9%)
hold buffers                             590: 37 scan, 437 data, 59 memory, 57 logic
memory clock lead                        74.5 ps at SS, 48.5 at TT, 42.2 at FF
worst gating setup at SS                 +249.5 ps
======================================  ================================

All 59 hold buffers on memory pins stood on two memories, the result macros of N0 (38) and N1 (21), whose
write data registers hang below the request gate on an early branch. Those macros led the mean of their
bank registers by 34.2 and 35.7 ps at FF, but their write data pins kept only 9.1 ps of hold at FF when the
tree stage timed the feeds. Setup repair then sped the path to 5.7 ps, and hold repair, with its 5 ps
margin at both corners, put an HB1xp67 on 38 pins of N0's result macro::

  u_core.g_node_bank[4].u_bank.result_wdata[28]  CLK 153.7  QN 187.6  INVx1 195.8  hold9368 222.6
  memory clock pin 138.5, hold time 50.0, uncertainty 10.0, pessimism -8.0     slack +32.6 ps at FF

The lead step now also times each memory's input pins at FF and moves a feed up while they keep less than
15 ps (memory_hold_margin), ten more than the hold repair's margin, for what setup repair takes after. After
the tree the memory pins then carried 15 hold buffers and the block 445.

Second routed trial
-------------------

Commit e593519 went through to the views in 8.8 minutes at 8 threads, with setup at SS +113.6 ps on
clk_core and +98.2 ps on clk_pkt and hold +8.1 ps on both (flow constraints), 54,053 standard cells,
540 hold buffers (32 scan, 439 data, 15 memory, 54 logic) and a mean memory lead of 76.0 ps at SS. Its
power, read by the sign-off's power check alone, was 26.54 mW over the instances, 9.92 mW of it in the
memories' timing views, so 78.38 mW with the 51.84 mW of estimates. It is the layout that the run
"Memory clock gating" rebuilt and signed off.

First sign-off build
--------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit 164931c, which adds documents to
e593519, from a clean clone in 53.0 minutes. Its final DEF was the same file as the second routed trial's.
It ended in SIGNOFF PASS with 28 checks, and every own check passed::

  PASS  slack        39 of 39 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It drew 78.38 mW at TT, read a static drop of 1.42% on VDD and 1.49% on VSS, and met setup at SS by
+119.7 ps. Hold at FF was +4.7 ps, against +7.3 ps in release 2.2::

  slack hold/func/FF | 0.004656 ns (at least 0), u_core.g_node_bank[4].u_bank.rsp_xlat[11]$_DFF_P_/QN
                       to u_core.g_node_bank[5].u_bank.result_wdata[42]$_DFF_P_/SI

That endpoint is a scan link from N0 to N1. Two more endpoints were under 7.3 ps (cmp_row[2] of B2 at
+6.2 ps and xlat[11] of context 1 at +7.1 ps). The target asks only for hold met, but a chip's flat timing
can read hold inside a block a few picoseconds worse than the block alone, so the ECO margin was raised
to 11 ps in commit fc18b26, on the reasoning that the flow's 8.1 ps worst hold was this endpoint. On the
final database of the second trial the flow counted 33 endpoints under 10 ps and 69 under 11 ps, so the
cell and hold buffer targets kept room. The ECO then added 166 delay cells instead of 94, and the flow
read hold at +11.0 ps, with 54,125 standard cells and 612 hold buffers.

The sign-off build of that commit (run record "Memory clock gating") read the same +4.7 ps on the same
endpoint, and the reasoning was wrong: the flow reads that endpoint at +11.4 ps, so no margin under that
gave it a cell. The two extractions differ on the capture flop's clock, not on the data::

                                          flow, FF     sign-off, FF
  launch clock at rsp_xlat[11]/CLK        153.8 ps     155.7 ps
  clkbuf_2_1__f__016056_ (capture side)    33.5 ps      40.7 ps
  capture clock at result_wdata[42]/CLK   177.9 ps     186.0 ps
  slack                                   +11.4 ps     +4.7 ps

The 11 ps margin still raised the worst hold at SS from +24.9 to +28.8 ps and at TT from +14.6 to
+18.1 ps, and it is kept.

Not run or not checked
----------------------

* The trials' timing is the flow's, on estimated wires after the tree and on the flow's extraction after
  routing. Only the first sign-off build and the run "Memory clock gating" have the sign-off's figures.
* The ECO stage reads the flow's extraction, which put the capture clock of the worst hold endpoint
  8.1 ps earlier than the sign-off's. Reading the sign-off's parasitics in the ECO stage was not tried.
* The tree trial with LVT gates and the 60 ps aim was not counted by class.
