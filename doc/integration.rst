===============================
Azulite-HLE Integration Guide
===============================

Azulite-HLE is a hard block, ``azulite_hle``, with 20 SRAM macros and about
52,000 standard cells, built on ASAP7 with M1 to M7 only. The chip places
eight of them, one per 400G pipeline. Each connects to its pipeline's parser
and rewrite stage on the west edge, and takes its core clock, reset and scan
signals on the south edge. The behaviour at the ports is specified in the
Azulite-HLE Interface.

The block has been taken through the whole flow to GDS and through the whole
sign-off. The figures in this guide come from the runs "First whole sign-off"
and "Grid and ports" in runs/, and a limit given without a measured figure
comes from the Azulite-HLE Design Specification.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Pins
     - Width
     - Side
     - Use
   * - req_valid, req_data, req_ready
     - 1, 160, 1
     - west
     - From the parser, on clk_pkt
   * - resp_valid, resp_data, resp_ready
     - 1, 64, 1
     - west
     - To the rewrite stage, on clk_pkt
   * - clk_pkt, rst_pkt_n
     - 1, 1
     - west
     - Packet clock and reset
   * - clk_core, rst_core_n
     - 1, 1
     - south, middle
     - Core clock and reset
   * - scan_en, test_mode
     - 1, 1
     - south
     - Held at 0 in functional operation
   * - scan_in, scan_out
     - 16, 16
     - south
     - One pin of each per scan chain

The block has 266 pins, placed on M4 and M5. clk_core sits at the middle of
the south edge with rst_core_n 2 um east of it. Every port of the stream
interfaces is registered inside the block on clk_pkt, and every port has a
buffer of its own between the pin and the logic. req_ready and resp_valid
each come from a flop through one gate, with which the packet reset
synchronizer drops them as soon as rst_pkt_n falls.

The die is 290.79 x 193.86 um, a 3:2 rectangle wider than tall, fixed at RTL
freeze.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 34

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Insertion delay
   * - clk_core
     - 1176 ps
     - 35 ps
     - 10 ps
     - at most 350 ps, 323 ps measured at SS
   * - clk_pkt
     - 1000 ps
     - 30 ps
     - 10 ps
     - at most 350 ps, 135 ps measured at SS

The two clocks are asynchronous to each other, and you may deliver them with
any phase. In shift mode both run at 100 MHz. The insertion delay limit
matches the trees of the neighbouring pipelines, so that the port budgets
below hold against the chip's clock. The macro clock pins sit about 60 ps
ahead of the block's registers by design. Port budgets are referenced to the
mean clock arrival at the port registers.

Resets
======

rst_core_n and rst_pkt_n are active low and asynchronous. Each is
synchronized inside the block, so you can assert and release them at any
phase. At power-up you hold both low for at least 10 cycles of each clock
with both clocks running. After release the block clears its table in about
260 core cycles before req_ready opens.

You may reset either domain alone at any time, also in mid-traffic. A core
reset answers the outstanding requests with ABORT, and a packet reset drops
them without a response. When you reset the packet domain, reset the parser
and the rewrite stage with it, because a transfer in a cycle in which
rst_pkt_n is low does not count on either side. The Azulite-HLE Interface
gives the full sequence for each case.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 14 30

   * - Port
     - Direction
     - External delay, max
     - Min
     - Left inside the block
   * - req_valid, req_data
     - in
     - 450 ps
     - 0 ps
     - 520 ps to the input register
   * - req_ready
     - out
     - 450 ps
     - 0 ps
     - 520 ps from its flop
   * - resp_valid, resp_data
     - out
     - 500 ps
     - 0 ps
     - 470 ps from the output register
   * - resp_ready
     - in
     - 500 ps
     - 0 ps
     - 470 ps to its first flop
   * - scan_in, scan_out, scan_en, test_mode
     - both
     - 20% of the period
     - 0 ps
     - 2 ns each side at 10 ns

The figure left inside the block is the clk_pkt period less the external
delay and the 30 ps setup uncertainty. In shift mode every port gets 20% of
the period on each side. Every input is driven by BUFx4_ASAP7_75t_L, and
every output drives 10 fF. The chip must meet the external delays with its
own wiring from the parser and to the rewrite stage.

Layers
======

The block uses M1 to M7 only and has no geometry on M8, M9, V7 or V8. The
set-up script of the flow removes those layers and vias from copies of the
kit's technology LEF, layer list and RC tables, and adds nothing, so the
kit's DRC and LVS decks apply unchanged.

Power
=====

The block's grid ends in M7 vertical straps, and you feed it at M7 points on
the chip grid's 40 um pitch. The grid uses M1 and M2 followpins, M5 vertical,
M6 horizontal and M7 vertical straps. M6 and M7 straps take 21.3% and 20.2%
of their tracks over the standard cells, within the 25% allowed. Static IR
drop inside the block must stay within 3% per rail, which is 21 mV at the
0.7 V of the typical corner. The analysis assumes 3.0 mW for each of the eight
256x128 macros, 2.0 mW for each of the eight 256x64 macros and 1.0 mW for each
of the four 64x64 macros. With these estimates the project's own drop check
reads 1.6% on VDD and 1.7% on VSS, fed at 35 points of each rail. The sign-off
analysis adds the estimates to the power that the kit's macro views state, and
reads 4.2%, so the drop is not signed off. The block's drop adds to the
chip's own.

Scan
====

The block has 16 scan chains, each from a scan_in pin to the scan_out pin of
the same index. For shift you set scan_en and test_mode to 1 and run both
clocks at 100 MHz. test_mode makes the block's internal resets follow
rst_core_n and rst_pkt_n directly. In functional operation you tie scan_en
and test_mode to 0. The RTL drives scan_out to 0, and the chains exist only
in the placed netlist. The 14 clk_core chains (index 0 to 13) hold 786 to
788 flops each, and the two clk_pkt chains (index 14 and 15) hold 915 and
914. The 62 synchronizer and reset-synchronizer flops are not scanned. Each
scan flop passes its inverted output to the next, so the data is inverted at
every stage. The project's shift simulation loads and unloads every chain of
the routed netlist and checks its length and order.

Hand-off views
==============

``make flow`` builds every view from a clean checkout into build/azulite_hle.
The project commits none of them.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - Place
   * - GDS
     - Routed block with the cells' layouts, no shape on M8, M9, V7 or V8;
       the memories have no layout in the kit and stay empty cells
     - final/azulite_hle.gds
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and power pins on M7
     - final/azulite_hle.lef
   * - Liberty
     - Timing model of the ports at SS, TT and FF, each written in a session
       of its own from constraints without the input driving cells
     - views/azulite_hle_slow.lib, _typical.lib, _fast.lib
   * - netlist
     - Routed Verilog netlist with scan chains, without taps and fill, and a
       copy with supply pins
     - final/azulite_hle.v, final/azulite_hle.pg.v
   * - SPEF
     - Extracted parasitics of the routed block, one set of rules for every
       corner
     - final/azulite_hle.slow.spef and the same for typical and fast
   * - SDC
     - Constraints of the func and shift modes and their common part; the
       common part reads the port budget helper of the sign-off command,
       which counts each budget from the mean clock arrival at the port
       registers
     - views/azulite_hle.func.sdc, .shift.sdc, .common.sdc
   * - seven-layer set-up script
     - Writes the reduced technology LEF, layer list and RC tables from the
       installed kit
     - flow/setup_kit.tcl, run by ``make kit``

The timing views rest on the memories' typical-only views, derated by 10%,
so every path through a memory is an estimate.
