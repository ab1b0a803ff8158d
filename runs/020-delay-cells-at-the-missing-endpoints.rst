Delay cells at the missing endpoints
====================================

The ECO stage of release 2.1 handed the hold misses left after routing to the router's own repair over
the whole design, which inserted 430 buffers for three endpoints (run record "Copies of clock gates").
This record reads where those buffers went, and judges the stage that replaces the repair with one delay
cell for each endpoint that misses its margin, at two margins, on the layout of release 2.2.

Where the 430 buffers went
--------------------------

In release 2.1 the ECO stage's first round gave the router's hold repair the flow's constraints and a
margin of 5 ps. Before it, the extracted routed design of that run had one endpoint under 0 ps and two
under 5 ps (u_dispatch.s_status[0]/SI at -5.4 ps). The repair reported three endpoints under hold and
inserted 430 buffers (429 HB1xp67, one HB2xp67). Those buffers sit on 430 different nets spread over
the design, and they drive 411 pins that had been there before: scan inputs, flop data inputs, memory
write data and a few input buffers. Timed on the extracted wires of the routed database, with the
flow's constraints at SS and FF, those 411 pins had this much hold slack before the repair:

========================  ======
Hold slack                Pins
========================  ======
under 0 ps                1
0 to 5 ps                 1
5 to 10 ps                48
10 to 15 ps               234
15 to 20 ps               110
20 to 20.7 ps             15
no timed hold path        2
========================  ======

So the repair went neither by its margin (only two of the pins lay under 5 ps) nor by the failing
endpoints' fanin (each buffer hangs on a net of its own, far from the three endpoints). Timed on the
global router's estimate, which the repair works on after the incremental start, the design had one
endpoint under 0 ps and one under 5 ps, so the estimate doesn't explain it either. The repair's final
row read a worst hold slack of 8.8 ps, which fits the slack of the pins it buffered.

The stage no longer calls the router's hold repair. After routing it lists the endpoints under its
margin of 5 ps on extracted wires, first with the flow's constraints and then with the functional
mode's, puts one HB1xp67 in front of each, legalizes only the new cells, routes again only the nets
whose pins changed, and reports the cells by the class of pin that each serves. Setup, slew,
capacitance and fanout misses would still go to the router's repair; this run had none.

Two margins
-----------

Both runs start from the same routed database of release 2.2 (commit ae38e44, chains 0 and 1 on
clk_pkt), built with ``make flow THREADS=8``. The first used a margin of 5 ps, the flow's own hold
margin, and the whole sign-off (``signoff run signoff/azulite_hle.toml``) judged its build. The second ran
the ECO and final stages again on the same routed database with a margin of 8 ps, in a worktree of its
own, and ``signoff run signoff/azulite_hle.toml --only timing`` judged it.

======================================  ==========================  ==========================
Figure                                  margin 5 ps                 margin 8 ps
======================================  ==========================  ==========================
endpoints mended, flow constraints      7                           32
endpoints mended, functional mode       4                           49
delay cells by pin: scan / data         5 / 6                       16 / 65
memory / logic / port                   0 / 0 / 0                   0 / 0 / 0
hold buffers (``make hold-classes``)    522                         592
standard cells                          54,032                      54,102
flow's hold after the stage, func       +5.6 ps clk_core,           +8.5 ps clk_core,
                                        +5.7 ps clk_pkt             +8.0 ps clk_pkt
sign-off hold at FF                     +3.8 ps                     +7.3 ps
endpoints under 5 / 8 / 10 ps at FF     2 / 65 / 173                0 / 9 / 106
sign-off setup at SS, clk_core          +84.8 ps                    +84.8 ps
power at TT on the workload             135.89 mW                   not run
sign-off verdict                        SIGNOFF PASS, 29 passed     timing group passed
======================================  ==========================  ==========================

With 5 ps the sign-off read the worst hold at FF at +3.8 ps, on scan_in[5] to u_front_end.pop_key[19]/SI,
where the flow had read +5.6 ps after the stage. The two timers differ by up to about 5 ps on port paths,
because the flow reads both corners in one session and counts the port budgets from its own reference
register. Release 2.1 kept +8.7 ps, and a block timed flat inside a chip loses a few picoseconds of hold
to the chip's own clock and wires. Commit b360fa3 therefore sets the margin to 8 ps: 70 more delay cells,
54,102 cells and 592 hold buffers, both within the targets of release 2.2 (54,150 and 650), for +7.3 ps
at FF. Every delay cell is an HB1xp67; no endpoint needed a second one, and no setup, slew, capacitance
or fanout miss reached the stage, so the router's repair was not called.

Not run or not checked
----------------------

* The run at 8 ps had only the timing group of the sign-off. Its power, IR drop and the rest were judged
  in the sign-off run of the next record, which rebuilt the same commit.
* Why the router's repair buffered pins with 5 to 21 ps of slack was not found; the stage no longer
  uses it for hold.
* The reading of the 430 buffers came from short timing sessions on the routed and ECO databases of the
  run "Hold recovery", which are not part of the project and were not kept.
