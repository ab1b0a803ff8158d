Update lock ECO
===============

Release 1.2 adds the update lock (Azulite-HLE Interface, section Release 1.2:
update lock) to the layout of release 1.1 as a metal-only ECO with its spare
cells. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit
f577d56 from a clean checkout: release 1.1's flow, then the ECO from
release 1.1's final database, then the sign-off of both configurations and the
project's own checks of each. Every figure below comes from this run unless
another run is named. The run took 35.1 minutes at 8 threads.

The change
----------

eco/rtl.patch changes the dispatch stage only. A CFG_WRITE to address 3 is
decoded from the first-stage registers a cycle after it issues and writes the
lock. A locked INSERT or DELETE keeps its turn at dispatch and its bucket
read, but enters the first stage as a request that needs no bank, with
s_table, s_data at 0 and status LOCKED, so it is answered from the pipeline
and never reaches a context. eco/model.patch and eco/tb.patch add the lock to
the reference model and the testbench, with the new run ``lock``.

The patched RTL, synthesized with the release's script, was compared with the
release netlist by the equivalence checker with registers paired by name. It
lists 52 changed registers: update_lock (added), the second-stage status bit 2
(its next state differs), and 50 registers whose next state reads the lock,
namely the first-stage s_table, status bit 1 and the 48 bits of s_data.
eco/connect.tcl has a rule for exactly these and stops on any other list.

Spares and nets
---------------

The script took 30 spares of groups 04, 12, 13, 14 and 15, each the nearest
free one that can serve its function. Distances run from the spare to the
centroid of the logic it serves.

=======================================  ============================================  ==============
Function                                 Spares (kind, group)                          Distance (um)
=======================================  ============================================  ==============
lock register                            SDFHx1, 14                                    14.8
decode of address 3 (11 gates)           NOR2, OAI21, AOI21, AOI22, NAND2, OAI22 of    16.2 to 23.0
                                         15; AOI21, OAI21, AOI22, NAND2, NOR2 of 04
lock next state and its write enable     INV, AO22, OAI22 of 14                        0.9 to 3.1
status of the write, stage 2             OAI22, 13                                     9.5
opcode of the head request               three INV, AOI22, NAND2 of 12 and 13          6.7 to 23.0
lock and update, locked_update           INV of 12, INV and OAI21 of 14                9.5 to 35.4
pipe_table (four drivers)                NOR2 of 12 and 13, OAI21 of 13, OAI22 of 12   14.4 to 31.0
its inverse (two drivers)                AOI22 of 12, AOI21 of 13                      15.2 to 18.9
=======================================  ============================================  ==============

An AOI21 or AOI22 left on its low tie serves as a NAND2, and an OAI21 or
OAI22 on its high tie as a NOR2, so the decode could spread over two groups.
The lock flop shares clknet_leaf_52_clk_core, an ungated leaf, with
s_table[1] and s_table[2], and joins chain 5 between them, which grows from
788 to 789 flops. Neither new link needed a delay cell.

The connected netlist was proved equal to the resynthesized patched RTL
before routing. eco/route.tcl then held the 55,422 other nets as special
wiring and routed the 68 touched nets alone in 9 s: 30 new nets of 815 um,
and 38 existing ones that gained or lost a pin, which went from 552 to 1,206
um. The longest are the decode's inputs from s_key, up to 91 um, because
group 04 sits in the row below the dispatch registers. The existing nets are
the register outputs that the spares read, five nets of the fe_op[2] buffer
tree that lost select pins, the clock leaf, the scan-enable net and the chain
link of the lock flop, and the tie nets of the five groups. The router left
0 violations, and no other net's wiring and no cell changed. The filler cells
of release 1.1 stay where they are, because no cell moved and the ECO adds
none, and the release's own final stage then wrote the database, netlists,
parasitics, GDS and views into build/azulite_hle_eco1.

.. image:: ../doc/eco_spares.png
   :width: 600
   :alt: The ECO's spares, nets and changed registers

The picture (``make eco-picture``) shows the 104 x 81 um around the change:
used spares red, other spares orange, new nets blue, the other touched nets
purple, and the changed registers green.

Masks
-----

The GDS of the ECO against that of release 1.1, layer by layer
(build/azulite_hle_eco1/final/masks.txt)::

  compare: M2          20/0   metal           371 shapes       2.0196 um2      0 texts
  compare: V1          21/0   metal           302 shapes       0.0978 um2      0 texts
  compare: V2          25/0   metal           486 shapes       0.1575 um2      0 texts
  compare: M3          30/0   metal           421 shapes       2.1712 um2      0 texts
  compare: V3          35/0   metal           393 shapes       0.1698 um2      0 texts
  compare: M4          40/0   metal           349 shapes      10.6220 um2      0 texts
  compare: V4          45/0   metal           400 shapes       0.2304 um2      0 texts
  compare: M5          50/0   metal           246 shapes      13.7786 um2      0 texts
  compare: V5          55/0   metal           163 shapes       0.1252 um2      0 texts
  compare: M6          60/0   metal           122 shapes      26.1237 um2      0 texts
  compare: V6          65/0   metal            96 shapes       0.0983 um2      0 texts
  compare: M7          70/0   metal            48 shapes      10.4915 um2      0 texts
  compare: 12 metal and via layers differ, 0 base layers differ

Twelve masks change. M1, V0 and every base layer are equal, because the router
works from M2 and no cell moved.

Paths through the new logic
---------------------------

``make eco-paths`` times each mode at SS and at FF in a session of its own,
with the ECO's parasitics and without the sign-off's derates, and gives each
used spare its worst paths.

========  ======  ======================================================  =========  ========
Mode      Corner  Worst setup path through a spare                        Setup      Hold
========  ======  ======================================================  =========  ========
func      SS      spare_14_flop_0 (lock) to u_core.u_dispatch.s_data[20]  +385.1 ps  +72.4 ps
func      FF      same                                                    +765.4 ps  +29.9 ps
shift     SS      same                                                    +9209 ps   +72.4 ps
shift     FF      same                                                    +9589 ps   +29.9 ps
========  ======  ======================================================  =========  ========

The setup path runs from the lock through its inverter, the NAND2 of lock and
update, the inverter to locked and the OAI22 that drives nine select pins.
The worst hold is the scan link from s_table[1] into the lock flop, +29.9 ps
at FF. The project's constraints leave scan_en free, so that link is timed in
both modes here, while the sign-off holds scan_en at 0 in the functional
mode. The decode of address 3 reaches the lock with +634.0 ps
at SS.

Sign-off
--------

The sign-off of the ECO's configuration, azulite_hle_eco1 (that of release 1.1 ended SIGNOFF PASS with 28
checks passed, as in the run "Closing 1.1")::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 32 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 49 s
  PASS  bench        16 of 16 items passed, 112 s
  PASS  placement    4 of 4 items passed, 112 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  frozen       4 of 4 items passed, 166 s
  PASS  coverage     3 of 3 items passed, 170 s
  PASS  crossings    7 of 7 items passed, 183 s
  PASS  grid         7 of 7 items passed, 280 s
  PASS  lvs          7 of 7 items passed, 289 s
  PASS  parasitics   3 of 3 items passed, 319 s
  PASS  electrical   13 of 13 items passed, 319 s
  PASS  slack        39 of 39 items passed, 321 s
  PASS  corners      14 of 14 items passed, 321 s
  PASS  macros       15 of 15 items passed, 369 s
  PASS  gatesim      24 of 24 items passed, 381 s
  PASS  drc          3 of 3 items passed, 480 s
  PASS  power        4 of 4 items passed, 481 s
  PASS  equiv        6 of 6 items passed, 505 s
  PASS  mutants      2 of 2 items passed, 516 s
  PASS  clocks       16 of 16 items passed, 594 s
  PASS  constrained  19 of 19 items passed, 594 s
  PASS  exceptions   3 of 3 items passed, 594 s
  PASS  sdc          23 of 23 items passed, 594 s
  PASS  routing      6 of 6 items passed, 661 s
  PASS  ir           2 of 2 items passed, 721 s
  PASS  rtl          7 of 7 items passed, 785 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS azulite_hle_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of both builds passed: for the ECO, the scan shift through
all 16 chains of its routed netlist, the four-state reset check on the
patched RTL and the routed netlist, the targets with the lock flop expected
in chain 5, the spares against their expected list, strap shares, SLVT share,
insertion delay at SS, TT and FF, hold classes, memory leads, and the views
against the block within 0.9 ps. Four bad inputs failed as they should: a
spare flop chained, a spare resized, a route with one touched net left off
the list, and a GDS with one inverter moved.

Release run
-----------

On the same build, ``signoff run signoff/azulite_hle_eco1.toml --release`` ended::

  SIGNOFF PASS azulite_hle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check among the 30, 18 of 18 figures within their bands. All of its 99 figures but the
RTL simulation time equal those of the sign-off above. Release 1.2 is commit 7de928f, which adds this
run's figures in runs/signoff.csv to f577d56.

Bench on release 1.1's RTL
--------------------------

The patched testbench was also run once on release 1.1's RTL: a copy of the
sources with the model, testbench and design patches alone (``python3
scripts/eco_source.py`` without eco/rtl.patch), judged by ``signoff run
--only bench`` with a configuration kept outside the repository that includes
the same limits. 15 of its 16 items passed, and the lock run failed as it
should, on the first write to address 3::

  BENCH FAIL request 300 CFG_WRITE key 233d3f031ffa05d94961545a03 tag 12 accepted 1008.800 ns: status BAD_OP, expected OK (test lock, 1025.800 ns)
  BENCH FAIL request 301 INSERT key c42dfcfd37ab70fc381724a90d tag 4 accepted 1026.800 ns: status OK, expected LOCKED (test lock, 1057.800 ns)
  BENCH FAIL 5 misses in lock

Before and after
----------------

=====================================  ==============================  ==============================
Figure                                 Closing 1.1                     Update lock ECO
=====================================  ==============================  ==============================
setup, func, SS, clk_core / clk_pkt    +120.1 / +135.4 ps              +119.5 / +135.4 ps
setup, func, TT                        +423.6 / +236.3 ps              +423.3 / +236.3 ps
setup, func, FF                        +467.9 / +291.7 ps              +468.0 / +291.7 ps
setup, shift, SS, TT, FF (worst)       +724.4, +810.9, +855.2 ps       +724.4, +810.9, +855.2 ps
hold, func, FF, TT, SS (clk_core)      +9.0, +16.0, +30.2 ps           +9.0, +16.0, +30.2 ps
hold, func, FF, TT, SS (clk_pkt)       +10.6, +18.4, +30.2 ps          +10.6, +18.4, +30.2 ps
hold, shift, FF, TT, SS (worst)        +9.0, +16.0, +30.2 ps           +9.0, +16.0, +30.2 ps
DRC (120 windows), router violations   0, 0                            0, 0
IR drop VDD / VSS                      2.14% / 2.27%                   2.14% / 2.27%
insertion clk_core SS / TT / FF        311.5 / 251.8 / 220.1 ps        311.5 / 251.8 / 220.1 ps
clk_core pins on the tree              13,125                          13,126
cells (spare), hold buffers            53,666 (516), 1,003             53,666 (516, 30 used), 1,003
wire length, vias                      762,965 um, 703,541             764,430 um, 704,323
power on the workload                  115.57 mW                       115.59 mW
cells added, removed, resized, moved   not judged                      0, 0, 0, 0
nets rerouted                          not judged                      68
=====================================  ==============================  ==============================

clk_core setup at SS lost 0.6 ps on the same path as release 1.1, the front
end's age epoch counter, because the clock leaf of the lock flop was routed
again with one more sink.

What failed on the way
----------------------

* A proof of the connected netlist against a reference written from the
  patched RTL, with the patched synthesis as hints, ended with no answer
  (exit 2). The connected netlist comes from the release's synthesis, which
  those hints do not describe. The proof against the resynthesized patched
  netlist ended EQUIVALENT, and the sign-off's rtl check compares the routed
  netlist with the RTL.
* The frozen table first started from release 1.1's final database, which
  the sign-off's layout tool refused (incompatible database schema revision
  0.139 > 0.129). It starts from the DEF that the final stage writes from
  that database.
* The first run of the ECO's own checks ran the release's check rules in a
  make of their own with the ECO's folder as build folder. Make then took the
  release's stage rules for the ECO's folder and ran floorplan to global
  route there, overwriting the spare list that the checks expect. The ECO's
  layout files are now marked as made for those checks, and the expected
  spare list lives beside the connect stage.
* A sign-off of a development build of the same commit ended FAIL only on
  record, because runs/signoff.csv had no row for azulite_hle_eco1 yet.

Not checked
-----------

* The DRC deck ran on 120 of the die's 600 windows. ASAP7 has no LVS deck,
  so LVS traced the metal to the cells' pins.
* Seven mutants survive on the patched RTL: 2, 5, 10, 91, 99, 103 and 109,
  none in the new logic. Survivor 91 (hle_walker.sv line 212, resp_hit stuck
  at 1 in context 0's head_valid logic) is new to this draw, in release 1.1
  logic that the patch does not touch. It only changes a DELETE, whose
  head_valid it then rewrites at every node response of the walk. The hit
  rewrites it again before UNLINK puts it on the update bus, and a miss ends
  the walk without reading it, so no port shows it. That rests on reading
  the RTL; no proof was run. The default draw put no
  mutant on the lock's lines. Eight hand-made changes of the lock logic in
  scratch copies were each caught by the lock run, and those copies were not
  kept.
* The lock run drew a packet reset with the lock write dropped and with it
  carried out on seed 1, but the bench does not require both.
* After a packet reset the bench settles in-flight INSERTs and lock writes
  only. A DELETE in flight at a packet reset is reported as a bench error
  rather than settled, so the lock run sends none there, and the settling
  assumes that the requests carried out form a prefix in request order.
* The lock run checks that LOCKED requests leave the free lists unchanged in
  one state only, with exactly one node free.
* The mutant check judges one draw. Two further draws on the patched RTL,
  run while the testbench was written, caught 86.7% and 83.3% of all
  mutants, the second under the bar of 85%. Their survivors lie in release
  1.1 logic, and one of the second draw (a constant beside the new address
  in the stage-0 status) may be equivalent at the ports, which was not
  proved.
* Global routing of the touched nets does not count the held wires against
  the routing capacity. Detailed routing found room for all 68 nets, but a
  larger change could meet congestion that global routing did not see.
