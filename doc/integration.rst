=============================
Azulite-HLE Integration Guide
=============================

Azulite-HLE is the session lookup slice of the NAT pipeline, delivered as the
hard block ``azulite_hle``. It is 290.79 x 193.86 um, holds 20 SRAM macros and
about 56,000 standard cells, and uses ASAP7 metal M1 to M7 only. The chip
places eight of them, one per 400G pipeline. Each takes requests from its
pipeline's parser and sends responses to the rewrite stage on the west edge,
and takes its core clock, core reset and scan signals on the south edge. The
behaviour at the ports is specified in the Azulite-HLE Interface, and the
architecture in the Azulite-HLE Design Specification.

Release 2.5 is the 1.0 GHz core speed grade of the block, with balanced
scan chains, hand-off constraints for each mode and corner, and a clock gate
in front of each memory clock pin, timed in the flow on the extraction that
the sign-off makes. The chain lengths and timing figures in this guide come
from its sign-off build (run "Sign-off extraction", commit fd12b44), whose
views ``make check-views`` compared with the block in the same build.
Sections `What changed for you in release 2.5`_, `What changed for you in
release 2.4`_, `What changed for you in release 2.3`_, `What changed for you
in release 2.2`_, `What changed for you in release 2.1`_ and `What changed
for you in release 2.0`_ give what differs from the releases before. Other
figures name the run that made them, and the pin positions are those of the
pin plan.

Hand-off views
==============

``make handoff``, which ``make flow`` also runs, writes every view into
build/azulite_hle/views. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - azulite_hle.gds
     - Routed layout with the cells' own layouts, streamed through the
       seven-layer layer map. It has no shape on M8, M9, V7 or V8. The
       memories are empty cells named fakeram_256x128, fakeram_256x64 and
       fakeregfile_64x64, which you replace with their layouts.
   * - azulite_hle.lef
     - Abstract with every signal pin on its edge and layer, supply pins at
       the feed points, and obstructions over the whole block on M1 to M7.
   * - azulite_hle_slow.lib, azulite_hle_typical.lib, azulite_hle_fast.lib
     - Timing model of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C). The libraries are named
       azulite_hle_slow, azulite_hle_typical and azulite_hle_fast, and each
       holds the cell azulite_hle.
   * - azulite_hle.slow.spef, .typical.spef, .fast.spef
     - Parasitics of the routed block for each corner.
   * - azulite_hle.v, azulite_hle.pg.v
     - Routed netlist with the scan chains, without taps and fill, and the
       same with supply connections.
   * - azulite_hle.func.slow.sdc, and so on for each mode (func, shift) and
       corner (slow, typical, fast)
     - Constraints of one mode at one corner in plain SDC, which read on
       their own. Every port budget is a number against the clock edge at
       the block's clock pin, with that corner's clock arrival at the
       block's registers folded in.
   * - azulite_hle.func.slow.internal.sdc, and so on
     - The block's exceptions and derates on its own cells and memories, for
       flat timing of the netlist together with the file above.

Release 1.2, the 850 MHz grade, is not built from this checkout. You build
it from a clean clone of its commit 7de928f with ``make signoff``, which
rebuilds release 1.1's layout, applies the update lock ECO and writes its
views, and it is judged by the limits of that commit. The seven-layer kit
files come from ``make kit`` (see `Seven-layer kit`_).
``make check-views`` times the block with the project's constraints and with
each hand-off file, and the abstract and each model in an empty top (see
`Timing models and parasitics`_).

What changed for you in release 2.5
===================================

Release 2.5 has the function, ports, timing targets, outline, pin plan,
scan chains and memory clock gates of release 2.4, and its abstract is the
same file byte for byte. Placement, the clock tree and routing are release
2.4's. The ECO stage placed fewer delay cells, so the netlist, the
parasitics, the timing models and the hand-off constraints are new, and you
take all views of release 2.5.

* The SPEF files now come from OpenROAD's extraction with the seven-layer
  rules and the cut resistances, the extraction that the sign-off makes. On
  the same DEF the file equals the sign-off's, so flat timing with these
  files reads as the sign-off does. Every signal net of two pins or more is
  annotated, each with all its pins.
* The worst hold inside the block at FF is +8.5 ps, against +8.8 ps, on a
  reorder buffer scan link and on the request inputs.
* The block holds 54,066 standard cells, of which 516 are spare and 553 are
  hold buffers, against 54,112 and 599. 15 of them stand on memory input
  pins, as before.
* Power at TT on the workload (78.38 mW) and the static drop (1.42% on VDD,
  1.49% on VSS) are those of release 2.4.
* The timing models change inside only, and every port keeps its arcs. The
  models and hand-off constraints are written on the new files, and
  clk_core's latest register sees its clock 303.8 ps after the pin at SS,
  against 306.2 ps, and clk_pkt's 158.0 ps, against 157.5 ps.

What changed for you in release 2.4
===================================

Release 2.4 has the function, ports, timing targets, outline, pin plan,
scan chains and memory clock gates of release 2.3, and its abstract is the
same file byte for byte. Placement, the clock tree and routing are release
2.3's. The ECO stage, which now reads routed wires as the sign-off does,
placed a different set of delay cells, so the netlist, the parasitics, the
timing models and the hand-off constraints are new, and you take all views
of release 2.4.

* The worst hold inside the block at FF is +8.8 ps, against +4.7 ps, on
  N3's response registers. It is +17.7 ps at TT and +29.0 ps at SS.
* The block holds 54,112 standard cells, of which 516 are spare and 599 are
  hold buffers, against 54,125 and 612. 15 of them stand on memory input
  pins, as before.
* Power at TT on the workload (78.38 mW) and the static drop (1.42% on VDD,
  1.49% on VSS) are those of release 2.3.
* The timing models change inside only. Every port keeps its arcs and
  budgets. The project's own timing now reads the clock tree a few
  picoseconds slower, as the sign-off does: clk_core's latest register sees
  its clock 306.2 ps after the pin at SS, against 301.0 ps, and clk_pkt's
  157.5 ps, against 157.9 ps.
* The hand-off constraint files fold each output's clock credit so that the
  port's worst slack is the project's where two registers launch to one
  port (resp_valid), so their output delays on resp_valid differ from
  release 2.3's by more than the tree does.

What changed for you in release 2.3
===================================

Release 2.3 has the function, ports, timing targets, outline, pin plan and
scan chains' pins of release 2.2, and its abstract is the same file byte for
byte. Inside the block each memory clock pin now has a clock gate of its
own, which clocks the memory only in the cycles in which it is accessed, so
the netlist and the layout are new and you take all views of release 2.3.

* The block draws 78.38 mW at TT on the workload run, against 135.89 mW.
  The memories draw 61.76 mW of it, against 119.20 mW, because their clock
  pins no longer toggle in the cycles without an access. If your power plan
  took the figure of release 2.2 for each of the eight slices, it falls by
  about 460 mW in all (section `Power`_).
* The static drop inside the block falls to 9.9 mV (1.42%) on VDD and
  10.4 mV (1.49%) on VSS, from 17.6 and 18.6 mV, so the chip's drop to the
  feed points may take more of the 3% than before.
* The timing models change inside only. Every port keeps its arcs and
  budgets, and the clock tree paths in the models follow the new tree:
  clk_core's latest register sees its clock 301.0 ps after the pin at SS,
  against 314.0 ps, and clk_pkt's 157.9 ps, against 158.8 ps.
* The memory gates' test enable is scan_en, as on every other gate, so every
  memory is clocked in shift mode as before, and the scan chains and their
  order are those of release 2.2's pin plan, traced again from the new
  layout (section `Scan`_).
* The block holds 54,125 standard cells, of which 516 are spare and 612 are
  hold buffers, against 54,102 and 592. Of those, 15 stand on memory input
  pins, against 57.
* The worst hold inside the block at FF is +4.7 ps, against +7.3 ps, on a
  scan link between two node banks. Leave room for it in your flat timing.

What changed for you in release 2.2
===================================

Release 2.2 has the function, ports, timing targets, outline and pin plan of
release 2.1, and its abstract is the same file byte for byte. The layout is
new from the same netlist, so every layer of the GDS changes, and you take
all views of release 2.2.

* Scan chains 0 and 1 now shift on clk_pkt, so clk_pkt has four chains and
  clk_core twelve, and the longest chain holds 920 flops. A load takes 9.2 us
  at 100 MHz against 15.4 us. Their pins stay where they were, and their
  ports are timed against clk_pkt in every mode, so the timing models change
  at scan_in[0], scan_in[1], scan_out[0] and scan_out[1]. Every chain has a
  new order: take the chain order of release 2.2 for test patterns (section
  `Scan`_).
* The constraints are handed off as one file for each mode and corner, with
  every port budget as a number, and an internal file of each for flat
  timing. The files of release 2.1 named the sign-off command's script and
  one reference register, which neither a model nor another tool can read
  (section `Constraints`_).
* clk_pkt now reaches its registers 133.8 ps after its pin at SS and 88.3 ps
  at FF on average, and clk_core's latest register sees its clock 314.0 ps
  after the pin at SS, against 318.3 ps. The block's worst input hold at FF
  under the functional file is +8.3 ps (section `View comparison`_).
* The block draws 135.89 mW at TT on the workload run, against 135.98 mW,
  and its static drop stays 17.6 mV on VDD and 18.6 mV on VSS (section
  `Power`_).
* The block holds 54,102 standard cells, of which 516 are spare and 592 are
  hold buffers, against 54,418 and 926. The spare cells stand in the same 43
  groups, placed again, and none is used.

What changed for you in release 2.1
===================================

Release 2.1 has the function, ports, timing targets, outline and pin plan of
release 2.0, and its abstract is the same file byte for byte. The layout is
new, so every layer of the GDS changes, and you take all views of release
2.1. Inside the block each clock gate now stands at the registers that it
clocks, which took the hold buffers from 2,352 to 926 and the standard
cells from 55,920 to 54,418.

* Take the timing models, parasitics and netlists of release 2.1. clk_pkt
  now reaches the registers 149.5 ps after its pin at SS and 96.9 ps
  at FF, against 149.1 and 98.0 ps in release 2.0, and clk_core's latest
  register sees its clock 318.3 ps after the pin at SS, against 333.2
  ps. The worst input hold at FF, with the external edge at the clock pin, is
  -77.3 ps against -78.3 ps (section `Timing models and parasitics`_).
* The block draws 135.98 mW at TT on the workload run, against 136.11 mW.
  Its static drop stays 17.6 mV on VDD and 18.6 mV on VSS (section
  `Power`_).
* Every scan chain has a new order, with the same lengths, and 138 links
  between leaves have a lock-up latch, against 171. Take the chain order of
  release 2.1 for test patterns (section `Scan`_).
* The spare cells stand in the same 43 groups, placed again, and none is
  used.

What changed for you in release 2.0
===================================

Release 2.0 runs clk_core at 1.0 GHz (1000 ps), the rate of clk_pkt, with
the function of release 1.2. It is a new layout in the same outline
(290.79 x 193.86 um) and pin plan, so every layer of the GDS changes. The
update lock of release 1.2, the register UPDATE_LOCK at address 3 and the
status LOCKED (6), is now part of the RTL of the dispatch rather than a
change made with spare cells. Its behaviour is unchanged (Azulite-HLE
Interface, section Update lock). A core reset clears the lock, and a scan
load sets it like any other register.

* Constrain clk_core at 1000 ps with the same budgets as before: 35 ps of
  setup uncertainty, 10 ps of hold uncertainty and at most 350 ps of
  insertion delay. clk_pkt and the port budgets do not change. The two
  clocks now have the same nominal rate but stay asynchronous, and you can
  deliver them from separate sources.
* Take the timing models, parasitics and netlists of release 2.0. clk_pkt
  now reaches the registers 30.0 ps later at SS and 20.7 ps later at FF
  than in release 1.1, and the worst input hold at FF, with the external
  edge at the clock pin, moved from -54.3 to -78.3 ps (section `Timing
  models and parasitics`_).
* The block draws 136.1 mW at TT on the workload run at 1.0 GHz, against
  115.6 mW at 850 MHz in release 1.1. Its static drop rose from 15.0 to
  17.6 mV on VDD and from 15.9 to 18.6 mV on VSS, so the chip's grid must
  leave the block about 19 mV of the 21 mV (section `Power`_).
* The outline, the pins and the abstract are those of release 1.2. The
  abstract of the run "Closing 2.0" is byte for byte the file that release
  1.2's commit builds, for its base layout and for its ECO alike.
* The request FIFO holds 16 words instead of 8, so that the packet side
  keeps one request a cycle at a 1:1 clock ratio (Azulite-HLE Design
  Specification, section FIFO loops at a 1:1 clock ratio). This lengthens
  the clk_pkt chains 14 and 15 to 1535 and 1536 flops, and every chain
  has a new order (section `Scan`_). Take the chain order of release 2.0
  for test patterns.
* AGE_TICK counts core cycles, so the same setting gives epochs 15% shorter
  at 1.0 GHz. For an epoch of 1 s, write 850,000,000 on the 850 MHz grade
  and 1,000,000,000 on the 1.0 GHz grade. The longest epoch falls from
  5.05 s to 4.29 s.
* The spare cells are placed again by the flow, in the same 43 groups, and
  release 2.0 uses none of them. A metal-only fix of release 1.2 can't be
  carried over to release 2.0, because the base layers differ.
* The block holds 55,920 standard cells instead of 53,666, of which 516
  are spare and 2,352 are hold buffers.

Pins
====

Every signal pin is a 24 x 84 nm shape on the block edge, horizontal on M4
on the west edge and vertical on M5 on the south edge. The pins stand in
groups, each at a fixed pitch and in a fixed order, and a bus runs in bit
order. Positions are pin centres in block coordinates, y on the west edge and
x on the south edge, so pin n of a group lies at the first position plus n
times the pitch. They hold from release to release, and the placement check
of every build fails when a pin leaves its edge, layer, order or position.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 8 11 11 10

   * - Group
     - Order
     - Edge
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
   * - request
     - req_valid, req_ready, req_data[0] to req_data[159]
     - west
     - M4
     - 89.580
     - 43.212
     - -0.288
   * - packet clock
     - clk_pkt, rst_pkt_n
     - west
     - M4
     - 91.500
     - 92.076
     - 0.576
   * - response
     - resp_valid, resp_ready, resp_data[0] to resp_data[63]
     - west
     - M4
     - 128.124
     - 146.844
     - 0.288
   * - packet test
     - test_mode, scan_in[14], scan_out[14], scan_in[15], scan_out[15]
     - south
     - M5
     - 2.988
     - 20.268
     - 4.320
   * - packet scan
     - scan_in[0], scan_out[0], scan_in[1], scan_out[1]
     - south
     - M5
     - 24.012
     - 45.612
     - 7.200
   * - core scan west
     - scan_in[2], scan_out[2], scan_in[3], and so on to scan_out[6]
     - south
     - M5
     - 52.812
     - 117.612
     - 7.200
   * - core clock
     - scan_en, clk_core, rst_core_n
     - south
     - M5
     - 143.388
     - 147.420
     - 2.016
   * - core scan east
     - scan_in[7], scan_out[7], scan_in[8], and so on to scan_out[13]
     - south
     - M5
     - 149.964
     - 268.524
     - 9.120
   * - VDD, VSS
     - supply pins at the feed points of section `Power`_
     - top
     - M7
     -
     -
     -

For example, req_data[0] lies at y 89.004 um and req_data[159] at y 43.212
um, and scan_out[3] lies at x 24.012 + 7 x 7.200 = 74.412 um. The data pins
stand six tracks apart, so you can bring each bit down onto M4 beside its
neighbours' vias and keep free tracks between bits for spacing or shields.
Every port of the stream interfaces is registered inside the block on
clk_pkt and has a buffer of its own between the pin and the logic.

What changed for you since release 1.0
--------------------------------------

In release 1.0 the pin placer chose the positions from each build's trial
placement, so they could move between builds and followed no bit order.
req_data spread over y 51.56 to 86.51 um, interleaved with resp_data over
y 77.29 to 146.03 um, the scan_in pins sat at both south corners and the
scan_out pins together at x 193 to 198 um. From release 1.1 on the positions
are those of the table above, and you must route the buses to the new
bands.

* req_data and resp_data now lie in two separate bands in bit order, with
  the handshake pins at the inner end of each band.
* clk_pkt moved from y 73.74 to 91.500 um and rst_pkt_n from 76.14 to
  92.076 um, between the bands.
* clk_core stays at x 145.40 um, and rst_core_n moved from 147.37 to
  147.420 um. scan_en moved from 66.64 to 143.388 um, beside the clock, and
  test_mode from 22.57 to 2.988 um.
* Each chain's scan_in and scan_out now stand together under the chain's
  flops, scan_in to the west.

The pin shapes, layers and edges are unchanged.

Other changes that reach you:

* The block carries spare cells for metal-only changes (section `Spare
  cells`_).
* The block's timing changed with the new placement, so take the timing
  models and parasitics of release 1.1. clk_pkt now reaches the registers
  8 ps later at SS and 4 ps later at FF than in release 1.0, and the worst
  input hold at FF, with the external edge at the clock pin, moved from
  -52.0 to -54.3 ps.
* The memory clocks now lead their registers at FF too, which took the
  memory pins' hold buffers from 526 to 48. Nothing changes for you at the
  boundary.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Insertion delay at SS
   * - clk_core
     - 1000 ps
     - 35 ps
     - 10 ps
     - at most 350 ps, 303.8 ps measured
   * - clk_pkt
     - 1000 ps
     - 30 ps
     - 10 ps
     - at most 350 ps, 158.0 ps measured

The measured insertion delays come from the project's own check in the run
"Sign-off extraction", as the latest register on either clock edge. At TT
they are 236.2 and 121.9 ps, and at FF 203.7 and 103.4 ps. The two clocks are
asynchronous to each other, and you may deliver them with any phase. In shift
mode both run at 100 MHz. Inside the block the memory clock pins are driven
ahead of their bank registers, by 75.8 ps at SS, 49.4 ps at TT and 42.9 ps at
FF on average, to keep hold at the memory inputs. Each memory clock pin is
driven by a clock gate of its own, which passes the clock only in the cycles
in which the memory is accessed.

On average clk_pkt reaches the block's registers this long after its pin, in
the run "Sign-off extraction". The port budgets count from this arrival.

======  ========
Corner  clk_pkt
======  ========
SS      135.8 ps
TT      104.3 ps
FF      87.8 ps
======  ========

Resets
======

rst_core_n and rst_pkt_n are active low and asynchronous. Each is
synchronized inside the block, so you can assert and release them at any
phase and in any order.

At power-up you run both clocks and hold both resets low for at least 10
cycles of each clock. After the release the core clears its table, about 258
core cycles, and req_ready rises about 262 clk_pkt cycles after both resets
are released. The first request then sees an empty table and the reset
values of every register. No port completes a transfer while the logic
behind it is in reset or clearing the table after a reset.

You may reset one domain alone at any time, also in mid-traffic.

* A core reset alone clears the table, the counters and the configuration.
  Within 4 clk_pkt cycles req_ready falls. A response already offered stays
  offered until it is taken, and every other outstanding request is answered
  with ABORT, in order and with its tag. req_ready opens again after the
  release, the table clear and the last ABORT.
* A packet reset alone drops req_ready and resp_valid at once, and the
  outstanding requests get no response. The table, the configuration and the
  counters are kept. req_ready opens again after the release, once the core
  has finished the requests it had taken, about 13 clk_pkt cycles after the
  release when the core is idle.

A transfer at an edge at which rst_pkt_n is low counts on neither side, so
reset the parser and the rewrite stage together with rst_pkt_n. The cycle
counts come from RTL simulation and vary by a cycle with the phase of the
clocks. The Azulite-HLE Interface gives each sequence in full.

Port budgets
============

The block's constraints give each stream port an external delay on clk_pkt,
counted from the mean clock arrival at the block's registers (section
`Clocks`_).

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 10 44

   * - Port
     - Direction
     - Max
     - Min
     - What it asks of the neighbour
   * - req_valid, req_data
     - in
     - 450 ps
     - 0 ps
     - The parser's register and wire bring the request to the pin within
       450 ps of the clock edge, and never before the edge.
   * - req_ready
     - out
     - 450 ps
     - 0 ps
     - The parser takes req_ready from the pin to its register, setup
       included, in 450 ps.
   * - resp_valid, resp_data
     - out
     - 500 ps
     - 0 ps
     - The rewrite stage takes the response from the pin to its register,
       setup included, in 500 ps.
   * - resp_ready
     - in
     - 500 ps
     - 0 ps
     - The rewrite stage brings resp_ready to the pin within 500 ps of the
       clock edge, and never before the edge.

The budgets assume that the parser's and the rewrite stage's registers see
clk_pkt when the block's registers do. The insertion limit of 350 ps matches
the trees of the neighbouring pipelines for this reason. The budgets also
assume that each input is driven as by BUFx4_ASAP7_75t_L and that each
output drives 10 fF. The block keeps what is left of the 1000 ps clk_pkt
cycle after the 30 ps setup uncertainty and the budget, 520 ps on the
request ports and 470 ps on the response ports. The response budget is the
larger because the rewrite stage sits farther away.
In shift mode every port gets 20% of the 10 ns period on each side. The
scan ports get 20% of the period in every mode, on the clock of their chain
(section `Scan`_), and test_mode and scan_en on clk_pkt.

Timing models and parasitics
============================

Time the block at the chip level with one model a corner: the slow model for
setup at SS, the fast one for hold at FF and the typical one at TT. Read the
seven-layer technology LEF and azulite_hle.lef, then the kit's cells of the
corner and the model. Each model was written in a session with only its own
corner loaded, so its clock-to-output arcs belong to that corner alone.

The models count every arc from the block's clock pins. The clock tree inside
the block stands in them as the minimum and maximum clock tree path of
clk_core and clk_pkt, so your tree can balance against it. The models count
no driver on any pin, so your own drivers of the clock and data pins add
their delay at the chip level.
Apply your on-chip variation derates to the block as to any cell. The setup
and hold arcs already hold the block's own 5% derates (10% on the memories),
and the clock-to-output and clock tree arcs are nominal and take your derates.

For flat timing, read azulite_hle.v in place of the model, and the SPEF of the
corner for that instance (``read_spef -path``). The kit has one set of
extraction rules, so the three SPEF files are the same extraction, and the
corners differ in their cell libraries only. The files come from OpenROAD's
extraction of the final DEF with the seven-layer rules and the kit's cut
resistances (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 8.2 ohm a cut).

Constraints
-----------

Take the constraint files of the corner that you time. Each set reads on its
own, with no script of the project or of its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Timing
     - Views
     - Constraints, in this order
   * - The model at a top, functional mode
     - azulite_hle.lef, azulite_hle_slow.lib (or _typical, _fast)
     - azulite_hle.func.slow.sdc (or .typical, .fast)
   * - The block flat, functional mode
     - azulite_hle.v, azulite_hle.slow.spef (or .typical, .fast)
     - azulite_hle.func.slow.sdc, then azulite_hle.func.slow.internal.sdc
   * - The block flat, scan shift
     - azulite_hle.v, azulite_hle.slow.spef (or .typical, .fast)
     - azulite_hle.shift.slow.sdc, then azulite_hle.shift.slow.internal.sdc

The project's constraints count each budget from the clock arrival at one
register of the block, the one nearest the mean arrival of its clock, which
they name as a reference pin. A model has no such pin, and the arrival
differs between corners, so each hand-off file holds the budgets as plain
numbers for its own corner. An input takes that register's late arrival into
its -max delay and the early one into its -min delay. The 450 ps request
budget at SS, for example, reads as an input delay of 595.63 ps, because
the register sees clk_pkt 145.63 ps after the pin at its latest. An output
takes the early arrival into its -max delay and the late one into its -min
delay, each less the part of the clock tree that its launching register
shares with that register, so its values differ by a few picoseconds from
port to port. Where several registers launch to one port, the credit is set
so that the port's worst slack is the one that the project's constraints
give. The head of each file names the corner and, for each clock, the
mean arrival, the number of rising-edge flops that it was taken over, and the
register with its early and late arrival. The arrivals of the functional mode
on the routed layout of release 2.4 (run "Extraction correlation") are these.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 16 26

   * - Corner
     - Clock
     - Mean arrival
     - Early
     - Late
     - Flops
   * - SS
     - clk_pkt
     - 135.1 ps
     - 124.6 ps
     - 145.6 ps
     - 3,105
   * - SS
     - clk_core
     - 252.6 ps
     - 232.3 ps
     - 272.9 ps
     - 11,087
   * - TT
     - clk_pkt
     - 103.8 ps
     - 94.4 ps
     - 113.2 ps
     - 3,105
   * - TT
     - clk_core
     - 196.0 ps
     - 181.6 ps
     - 210.5 ps
     - 11,087
   * - FF
     - clk_pkt
     - 87.5 ps
     - 79.9 ps
     - 95.2 ps
     - 3,105
   * - FF
     - clk_core
     - 166.5 ps
     - 154.1 ps
     - 178.9 ps
     - 11,087

A file of another corner misjudges every port by the difference of these
arrivals. The SS file on the FF block moves the port slacks by up to 100.5 ps.

The Gray pointer bounds of the clock crossings and the 10% derates of the
memories name cells and library cells inside the block. They stand in the
internal file, which you read after the main one for flat timing only. The
model has none of these cells, and the crossings are signed off inside the
block, so the main file names nothing that the model lacks. Both files are
written by ``make handoff`` from the project's constraints and the final
database, one mode and corner to a session, so they can't drift from what
the sign-off reads.

The main file also sets the drive and load that the budgets assume,
BUFx4_ASAP7_75t_L on every input, the clocks included, and 10 fF on every
output. The models count no driver, so in an empty top these lines stand in
front of the model as they stand in front of the netlist. At the chip level
your own drivers and loads take their place.

View comparison
---------------

``make check-views`` times the block's netlist and parasitics at each corner
in both modes, once with the project's constraints as the sign-off reads them
and once with that mode and corner's hand-off files, and requires the setup
and hold slack of every stream, scan and test port to agree within 1 ps. It
also builds an empty top around one instance of the block from the abstract
and each model, times it with the functional hand-off file of that corner,
and compares the stream ports with the block under the same file. A model
fails when it is more than 5 ps from the block. The hand-off files fail
when any name in them matches nothing, on the model or on the netlist. Every
timing runs in a session of its own.

In the run "Extraction correlation" every hand-off file agreed with the
project's constraints within 0.005 ps, the report's last digit, on all timed
figures of the six modes and corners, and every model was within 1.72 ps of
the block. Before the credit at resp_valid was set from both of its
launching registers, the SS file read that port's hold 7.73 ps lower than
the project's constraints, and the comparison failed. scan_en and test_mode have no timed path in
either mode, because case analysis holds them. The block's worst stream port
slacks with the functional files were these.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - +201.5 ps (resp_ready)
     - +42.1 ps (req_valid)
     - +295.7 ps (resp_valid)
     - +92.0 ps (resp_data)
   * - TT
     - +275.5 ps (resp_ready)
     - +20.2 ps (req_valid)
     - +343.4 ps (resp_valid)
     - +56.9 ps (resp_data)
   * - FF
     - +312.6 ps (resp_ready)
     - +10.1 ps (req_data)
     - +371.7 ps (resp_valid)
     - +40.7 ps (resp_data)

The hold margin that the boundary keeps is therefore smallest at FF, 10.1 ps
at the inputs and 40.7 ps at the outputs, with the neighbours' registers
clocked when the block's registers are, as the budgets assume.

The comparison runs in the project's layout tool. ``make handoff-timer``
reads the same files with OpenROAD's timer, which the sign-off uses, in a
session for each mode, corner and set of constraints, on the hand-off
netlist and SPEF. OpenROAD counts an output's -max delay from the reference
register's late arrival and its -min delay from the early one, with no
credit for the clock path that the launching register shares with it, so
at the outputs it reads the hand-off files as the stricter of the two. On
the build of the run "Extraction correlation" it gave these differences,
hand-off file less project constraints, as the largest over the group's
ports and both checks. The last column holds req_ready and resp_ready.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Mode, corner
     - Request inputs
     - Response outputs
     - Scan inputs
     - Scan outputs
     - Other ports
   * - func, SS
     - +0.2 ps
     - -14.2 ps
     - +0.3 ps
     - -33.4 ps
     - -14.2 ps
   * - func, TT
     - -0.5 ps
     - -13.5 ps
     - +0.9 ps
     - -24.5 ps
     - -13.5 ps
   * - func, FF
     - -0.3 ps
     - -11.2 ps
     - -0.9 ps
     - -19.7 ps
     - -11.2 ps
   * - shift, SS
     - +0.4 ps
     - -0.7 ps
     - -2.0 ps
     - -31.2 ps
     - -14.4 ps
   * - shift, TT
     - -2.9 ps
     - -14.0 ps
     - -1.3 ps
     - -23.8 ps
     - -14.0 ps
   * - shift, FF
     - -2.8 ps
     - -12.1 ps
     - +1.4 ps
     - -21.7 ps
     - -12.1 ps

At the outputs the difference is the reference register's spread between
its early and late arrival, less the shared clock path that the project's
layout tool credits, so it shrinks with the tree's delay from SS to FF. At
the inputs each tool picks its own register nearest the mean, which moves a
budget by at most 2.9 ps. Paths inside the block agree exactly, so the
internal files hold the Gray pointer bounds and memory derates as the
project's constraints do. The measurement on release 2.3 gave up to 17.1 ps
on the stream outputs and 29.5 ps on the scan outputs. The scan outputs
differ more in release 2.4 because clk_core's reference register now reads
40.5 ps between its early and late arrival at SS, against 33.5 ps.

Three cases show the comparison failing: ``make fail-handoff-corner`` times
the FF block with the SS hand-off file, ``make fail-views-corner`` puts the
FF model in place of the SS one, and ``make fail-views-internal`` reads the
internal file with the model.

The model leaves out the bounds on clock-to-clock crossings, which are
exceptions with ``-to``. No port path crosses between the clocks, and the
crossings are signed off inside the block. Scan shift has no model: time it
flat with the shift files.

Power
=====

The grid uses M1 and M2 followpins, M5 vertical straps, M6 horizontal straps
and M7 vertical straps. The M6 and M7 straps are 0.544 um wide, in VDD and VSS
pairs seven times in 40 um on M6 and six times on M7, so that a pair of each
layer crosses at every feed point. In the run "Extraction correlation" the straps took
23.68% of the M6 tracks and 21.86% of the M7 tracks over the standard cells,
within the 25% allowed.

You feed each rail at 35 points on M7. They lie on the chip grid of 40 um
pitch, starting 20 um inside the block's south-west corner. Place the block
with its origin 20 um off the chip grid in x and in y (20 um plus a multiple
of 40), in R0, so that the grid meets its straps. At each grid point the VDD
strap's centre lies 0.37 um east of the point and the VSS strap's 0.36 um
west (the exact centres, which drift by 2 nm per column, are the abstract's
supply pins and the [power] sources of signoff/azulite_hle.toml). The points
are at y = 20, 60, 100, 140 and 180 um. The abstract's supply pins are
0.544 um squares on the straps at these points, and the sign-off's drop
analysis is fed at the same points.

The block's own static drop may be at most 3% per rail, 21 mV at the 0.7 V of
the typical corner. The chip's drop to the feed points adds to it, so the
chip's budget must leave the block this share.

In the run "Extraction correlation" the sign-off's static analysis, fed at these
points, read 9.9 mV (1.42%) on VDD and 10.4 mV (1.49%) on VSS, both at the
result memory of N3 at the east edge, with 78.38 mW drawn at TT on the
workload run at 1.0 GHz. The block's own drop is therefore about 10 mV of
its 21 mV, and the chip's drop to the feed points comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power at TT on the workload
     - Release 2.2
     - Release 2.3
   * - clock network
     - 5.35 mW
     - 5.23 mW
   * - registers
     - 7.21 mW
     - 7.21 mW
   * - combinational
     - 4.13 mW
     - 4.18 mW
   * - memories
     - 119.20 mW
     - 61.76 mW
   * - leakage, over all groups
     - 2.74 mW
     - 2.74 mW
   * - total
     - 135.89 mW
     - 78.38 mW

Release 2.4 draws the figures of release 2.3 in every group, to the
hundredth of a milliwatt (run "Extraction correlation").

The memories' figure is each memory's timing view, driven by the workload's
activity, plus a fixed estimate for each memory (51.84 mW in all) that the
specification sets, so it is an estimate. The memory clock gates clock each
memory only in the cycles in which it is accessed. On the workload a bucket
bank's memories are accessed in about a fifth to a quarter of the cycles, a
node bank's in about a tenth, and a free list's ports in fewer than one in
a hundred, so a traffic mix with more walks or more inserts and deletes
draws more.

Scan
====

The block has 16 scan chains, each from scan_in[n] to scan_out[n]. Chains 0,
1, 14 and 15 are on clk_pkt and chains 2 to 13 on clk_core, and no chain
crosses a clock domain. The table gives each chain as traced from the routed
layout of the run "Extraction correlation". A chain of odd length inverts from
scan_in to scan_out, and one of even length does not. The 67 synchronizer
and reset synchronizer flops are not scanned.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lock-up latches
     - scan_out against scan_in
   * - 0
     - clk_pkt
     - 768
     - 12
     - same
   * - 1
     - clk_pkt
     - 768
     - 19
     - same
   * - 2
     - clk_core
     - 919
     - 6
     - inverted
   * - 3
     - clk_core
     - 920
     - 12
     - same
   * - 4
     - clk_core
     - 919
     - 19
     - inverted
   * - 5
     - clk_core
     - 920
     - 13
     - same
   * - 6
     - clk_core
     - 919
     - 1
     - inverted
   * - 7
     - clk_core
     - 920
     - 13
     - same
   * - 8
     - clk_core
     - 919
     - 7
     - inverted
   * - 9
     - clk_core
     - 920
     - 12
     - same
   * - 10
     - clk_core
     - 919
     - 13
     - inverted
   * - 11
     - clk_core
     - 920
     - 6
     - same
   * - 12
     - clk_core
     - 919
     - 4
     - inverted
   * - 13
     - clk_core
     - 920
     - 5
     - same
   * - 14
     - clk_pkt
     - 767
     - 5
     - inverted
   * - 15
     - clk_pkt
     - 768
     - 10
     - same

The chains are stitched in the layout, first by place after global
placement and again by clock leaf after the clock tree is built. Each
chain takes whole leaves of the clock tree in one vertical stripe of its
clock domain, and follows the tree from leaf to leaf, so that neighbours in a
chain share a leaf wherever the stripe allows. Where a link between two leaves
has less than 10 ps of hold slack, a lock-up latch (DLLx1_ASAP7_75t_L, named
scan_lockup_N, open while its clock is low) clocked from the launching leaf
sits between the two flops. The latches add no bit to the chains. In the
run "Extraction correlation" 157 of the 754 links between leaves have a latch.
``make scan-sim`` writes the traced order, in shift order with each flop's
polarity against scan_in, to build/checks/scan/chains.txt, and shifts every
chain of the routed netlist end to end. The scan flops pass their inverted
output on, so the data is inverted at every stage.

For shift you set scan_en and test_mode to 1 and run both clocks at 100 MHz.
A load of the longest chain takes 920 cycles, 9.2 us, against 1536 cycles
and 15.4 us in releases 2.0 and 2.1. The pins of chains 0 and 1 stay where
they were, but you now shift them with clk_pkt, and their ports are timed
against clk_pkt in every mode. With test_mode
at 1 the reset pins drive the registers directly, so you must hold rst_core_n
and rst_pkt_n high during shift, or a reset clears the chains. In functional
operation you tie scan_en and test_mode to 0. The RTL ties scan_out to 0,
and the chains exist only in the netlist.

Spare cells
===========

The block carries 516 spare cells in 43 groups, so that a fix after tape-out
can change the metal layers only. Each group holds 12 LVT cells: NAND2x1,
NOR2x1, two INVx1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, AO22x1, one SDFHx1
scan flop, one TIELOx1 and one TIEHIx1. The kit has no 2:1 multiplexer, so
the AO22x1 with one of the inverters on its select serves as one. Every
input is tied through the group's own tie cell, and every output is open.
The NOR2, OAI21 and OAI22 sit on TIEHI, and the other cells on TIELO, the
flop with CLK, D, SI and SE.

The groups stand on a grid with columns every 27.82 um from x = 10.33 um and
rows every 37.908 um from y = 21.11 um, in block coordinates. They lie in the
west strip (13 groups), in the band south of the memory columns (18) and up
the middle of each of the four channels (12). Grid points on the memories,
their halos and the free lists' pin rooms are left out, and seven groups
stand up to 12 um along their row from their grid point. Each group's cells
sit side by side within about 1 um of its row.

Instances are named spare_G_KIND_N, for example spare_07_nand2_0 or
spare_07_flop_0, and the tie nets spare_G_tielow_net and spare_G_tiehigh_net.
``get_cells spare_*`` finds all of them, and build/azulite_hle/place/spares.txt
lists each one with its cell, place, orientation and nets. The cells are
FIRM, and the gates, tie cells and tie nets are dont_touch.

In the run "Extraction correlation" all 516 were still where placement put them, with
their tie nets, and none was in use.

For a metal-only change you take the cells of the groups nearest the fix.
Every point of the standard-cell area lies within 36.3 um of a group
(Azulite-HLE Design Specification, section Spare cells). Release 1.2 was made
this way on release 1.1, and the scripts in eco/ of its commit 7de928f show
the steps:

1. Synthesize the patched RTL and list the registers whose next state
   changed. Each one needs a rule in the change script.
2. Cut each input that the fix uses from its tie net and wire it to the
   logic, and wire the output to its loads. Clear dont_touch on the cell and
   on the tie net first, or the database refuses the change, and set it on
   the tie net again. An input that the fix leaves on its tie keeps its
   value: an AOI21 or AOI22 on its low tie serves as a NAND2, and an OAI21
   or OAI22 on its high tie as a NOR2.
3. Clock a spare flop from a leaf net of the clk_core register tree that
   reaches clk_core through buffers alone. A leaf behind a clock gate is
   closed in the cycles that the gate's register does not load, and a
   memory clock feed runs ahead of the registers. Join the flop to the scan
   chain between two flops of that same leaf, with its SE on their scan_en
   net, so that no new link crosses leaves and needs a lock-up latch.
   Where such a link would miss hold in shift mode at FF, put a pair of the
   group's inverters into it.
4. Prove the connected netlist equal to the resynthesized patched RTL before
   routing.
5. Route only the touched nets with every other wire held, and compare the
   new GDS with the old one layer by layer. Only metal and via layers may
   differ.

An ECO keeps the base layers frozen in its own sign-off configuration, so
that any moved, added or resized cell fails there.

Seven-layer kit
===============

The chip drops M8 and M9. The set-up script flow/setup_kit.tcl writes the
seven-layer kit from the installed ASAP7 platform of OpenROAD-flow-scripts,
which it finds through ``$FLOW_HOME``. Run it with ``make kit``, which writes
build/kit, or with ``tclsh flow/setup_kit.tcl FOLDER``.

It deletes the layers M8, M9 and Pad and the cuts V7, V8 and V9, with every
definition and line that names them, and adds nothing, so the kit's DRC and
LVS decks apply unchanged. V9 and Pad go too, because without M9 they would
sit right on M7. The script fails if a removed layer is still named in any
file it wrote.

=====================  ====================================================
File                   Content
=====================  ====================================================
asap7_tech_m7.lef      technology LEF
make_tracks.tcl        routing tracks
setRC.tcl              wire and via resistance and capacitance
rcx_patterns.rules     extraction rules, cut to seven metal levels
asap7_m7.lyt           KLayout technology, pointing at the trimmed LEF
=====================  ====================================================

Estimates and open checks
=========================

The block is judged by the sign-off command, ``signoff run
signoff/azulite_hle.toml``, which ``make signoff`` runs after a clean
rebuild. The README gives the state of the sign-off, and the README in tools/
names the tools that run each step.

The run "Clean checkout" of release 2.5.2 ended SIGNOFF PASS with 27
checks, in a clone without the locked limits, so the lock was not compared
there, and every own check passed. Its release run on the same build, in
a clone with the locked limits, passed 29. The run "Scan enable phase" of release
2.5.1 ended SIGNOFF PASS with 28 checks, every own check passed, and its
release run on the same build passed 29. The run "Sign-off extraction" of
release 2.5 did the same. The
runs "Extraction correlation" of
release 2.4, "Memory clock gating" of release 2.3,
"Balanced scan chains" of release 2.2, "Hold recovery" of release 2.1 and
"Signing off 2.0" of release 2.0 passed 28 checks and their release runs 29.
No item of the sign-off is open, and the project's comparison of the flow's
timing with the sign-off's puts all 175 figures within its limits.

These figures rest on estimates:

* The memories have typical timing views only. The sign-off derates them by
  10% and uses the same view at every corner, so every path through a memory
  is an estimate. No port path of the models passes through a memory.
* The drop analysis takes the memories' power at 1.0 GHz as 3.53 mW for each
  256x128, 2.36 mW for each 256x64 and 1.18 mW for each 64x64 macro, which
  is the 850 MHz estimate scaled by 1000/850. It is added to the 9.9 mW that
  the kit's memory views state on the workload with the memory clocks gated,
  61.8 mW in all. The standard cells' power
  comes from a simulation of the workload without cell delays, so glitch
  power is left out.

These were not checked:

* The sign-off's DRC ran on 120 of the die's 600 windows in the run
  "Extraction correlation", and no further draw was run on this build, so most of the
  die has not been checked.
* The kit has no ASAP7 LVS deck, so LVS traced the GDS metal to the cells'
  pins and extracted no devices.
* The memories have no layout in the GDS, so neither DRC nor LVS saw them.
* Apart from the hand-off constraints, which OpenROAD and OpenSTA also read
  (section `View comparison`_), the views were read by the project's layout
  tool and timer only. The GDS in the views folder is streamed by the same
  script from the same layout as the one that the sign-off reads, but with
  the memories written as empty cells rather than as bare references, and
  the sign-off has not yet read such a GDS.
