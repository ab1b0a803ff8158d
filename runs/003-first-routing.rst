First routing
=============

The placed design of commit 4a3a115 was taken through the clock tree, routing and the ECO stage. Detailed
routing ended with 23 violations, and the final stage stopped because extraction refused the shorts::

  [ERROR RCX-0577] 5 faults of the layout; no parasitics are kept.

The router's check listed two kinds of marker.

=============================================  =====  =================================================
Marker                                         Count  Place
=============================================  =====  =================================================
Metal Spacing between two memories, M4          20    every place where two memories meet
Short between signal nets, M6                    3    x 240.5 to 241.5, y 54.8 to 55.1 um, in front of
                                                      the pins of the free list of bank N2
=============================================  =====  =================================================

The memories of a column stood 48 nm apart, and the columns of neighbouring pairs 50 nm. Their M4
obstructions count as wide metal, which needs 72 nm of spacing. The shorts lay where the wires from the
free list's pins turn upward. A free list has 210 pins on every other M4 track of one 28 um edge, and cells
stood right in front of them. Routing again from the kept wires, in the ECO stage, took the count from 12
to 11 in the next layout and did not converge. Taking the wires of the marked nets away left those nets
open, because the router had no global route for them.

Fix: the memories keep 0.2 um apart, and a room of 5 um without cells stands in front of each free list's
pin edge (commit 5402643). The taps that the tap command put into those rooms are taken out again, since a
fixed cell under a blockage fails the placement check.

=========================  =================  =================
Figure, SS unless stated   This run           After the fix
=========================  =================  =================
routing violations         23                 0
clk_core setup WNS         +73.6 ps           +99.9 ps
clk_pkt setup WNS          +104.6 ps          +125.9 ps
hold WNS at FF, flow SDC   +2.8 / +4.1 ps     +4.0 / +5.4 ps
cells with taps            60,614             60,249
=========================  =================  =================

After the fix the functional mode showed one hold miss that the flow's constraints did not, from
``scan_in[8]`` to a walker register, by 0.7 ps at FF. Port hold counts from the mean clock arrival of the
mode's own port registers, and with scan_en held at 0 that mean moves. The ECO stage now repairs in the
functional mode too, with a margin of 2 ps. With the flow's margin of 5 ps it added 2,132 cells for this one
miss, so the margin was cut.

The crossing test paths also changed in this run. The flow's constraints had timed scan_en and test_mode
against both clocks, so test_mode to resp_valid read as a crossing that missed its bound by 153 ps after
the clock tree, although both modes hold test_mode constant. They are now timed against clk_pkt alone.
