Extraction correlation
======================

Release 2.4 is release 2.3 with the flow's extraction of routed wires reading as the sign-off's does, and
the ECO stage's hold margin set from what remains between the two (Azulite-HLE Design Specification,
section Extraction and the hold margin). No RTL changes. The locked bench, model and
limits, the outline, the pin plan, the scan chains and the memory clock gates are those of release 2.3,
and placement, the clock tree and routing up to the ECO stage are the same files as release 2.3's.

The cause on release 2.3's final database
-----------------------------------------

Release 2.3 signed off with hold at FF of +4.7 ps, on the scan link from N0's ``rsp_xlat[11]`` to N1's
``result_wdata[42]``, which the flow's final stage read at +11.4 ps. ``make correlation`` (new, below)
put release 2.3's extraction beside the sign-off's reports of the run "Memory clock gating": 12 of 175
figures lay outside their limits, the worst hold at FF 6.3 ps and the capture stage of
``clkbuf_2_1__f__016056_`` 7.2 ps apart at FF and 7.7 ps at TT::

  func   FF     worst setup               312.44    313.36   -0.92  1.0 within
  func   FF     worst hold                 10.97      4.66   +6.32  1.0 OUTSIDE
  func   FF     clk_core mean arrival     165.01    166.51   -1.51  2.0 within
  func   SS     worst setup               113.64    119.67   -6.03  1.0 OUTSIDE
  func   FF     min path slack     11.42      4.70   +6.72  stages 17, largest stage difference -7.23
                (capture ^ clkbuf_2_1__f__016056_/Y) 2.0 OUTSIDE

The flow's settings were then changed one at a time, each timed on the same final database in a session
of one corner, in functional mode, with the flow's own timer:

* The corners and derates are not the cause. A session with the slow and the fast corner loaded read the
  link at +11.42 ps, as one with the fast corner alone did, with the same 5% derates from the constraints.
* The via resistance is not the cause. The database holds V1 to V3 at 17.2, V4 and V5 at 11.8 and V6 at
  8.2 ohms a cut from the flow's ``set_layer_rc``, which are the resistances that the sign-off sets on the
  cut layers (the seven-layer LEF has none). Wire resistance comes from the extraction rules on both sides.
* The extraction options are not the cause. With ``-for_timing`` and without, with ``-exact``,
  ``-selective``, ``-cc_model 10``, ``-context_depth 5``, ``-coupling_threshold 0.1`` and ``-max_res 50``
  the link read +11.42 ps; with ``-lef_res`` +11.46 ps.
* The timer is not the cause. OpenROAD's own timer on the flow's SPEF file read the link at +11.42 ps.
  An extraction of the same DEF in OpenROAD with the sign-off's settings (the cut resistances above, the
  rules' first model, no options) gave 55,925 nets and 725,847 resistors, as the sign-off's log gives, and
  OpenROAD's timer on it read +4.66 ps.

The cause is how the two extractions build the capture feed's network. ``clknet_0__016056_`` runs from
the BUFx24 at N1's request gate to four branch buffers, one of them 80 um north on a single M7 wire at
x 210.384 um from y 101.136 to 181.200 um. The sign-off's extraction makes that wire one resistor of
1,002 ohms and hangs 12.93 fF at its far node and 3.15 fF at its near one; the flow's engine cut it into
21 pieces of 47.7 ohms with about 0.4 fF at each node:

=============================================  ===================  ===================
``clknet_0__016056_`` at FF                    sign-off's reading   release 2.3's flow
=============================================  ===================  ===================
capacitance (ground + couplings)               38.75 fF             36.37 fF
sum of resistances                             3,356 ohm            3,332 ohm
resistors                                      41                   78
Elmore delay to ``clkbuf_2_1__f__016056_/A``   22.9 ps              15.3 ps
wire delay to that pin (timer)                 19.15 ps             13.26 ps
slew at that pin                               60.2 ps              44.6 ps
stage ``clkbuf_2_1__f__016056_/Y``             40.7 ps              33.5 ps
=============================================  ===================  ===================

Hanging a long wire's couplings at its far end reads it slower than a line that spreads them, and the
flow's engine spread them. The sign-off's reading is not wrong for the seven-layer stack: its cut
resistances and rules are the stack's, and M7 carries the tree's long feeds on every kit with that many
layers. The flow was made to read as the sign-off does, and no second reading was needed in the ECO stage
(R36).

The fix
-------

The layout tool has an older extraction engine (selected in tools/, section Extraction) that keeps a run
of wire whole up to ``-max_res``. Its figures on the same database, one corner a session, functional
mode, with the sign-off's alongside (ps):

=========================================  ======  ======  ======  =====  ======  =====  =====================  =====================
Extraction                                 hold    setup   setup   hold   setup   hold   clk_core mean          clk_pkt mean
                                           FF      FF      SS      SS     TT      TT     FF / TT / SS           FF / TT / SS
=========================================  ======  ======  ======  =====  ======  =====  =====================  =====================
sign-off                                   4.66    313.36  119.67  28.80  276.54  18.15  166.5 / 196.4 / 253.6  87.8 / 104.3 / 135.8
A: default engine (release 2.3)            10.97   312.44  113.64  29.73  275.36  18.26  165.0 / 195.1 / 252.1  87.7 / 104.2 / 135.8
B: older engine, ``-max_res 50``           10.53   312.47  116.06  28.67                 164.8 / -     / 251.5  87.4 / -     / 135.2
C: older engine, ``-max_res 100000``       4.61    312.52  116.04  27.95  276.21  17.29  166.7 / 196.4 / 253.1  87.8 / 104.1 / 135.5
D: C with ``-context_depth 1``             4.38    313.00  119.50  27.62  276.12  16.72  165.3 / 194.5 / 250.5  87.1 / 103.2 / 134.2
E: C with ``-context_depth 2`` (chosen)    4.53    312.64  117.27  27.82  275.54  17.20  166.5 / 196.0 / 252.6  87.5 / 103.8 / 135.1
=========================================  ======  ======  ======  =====  ======  =====  =====================  =====================

C mends the long feeds, but its capacitance runs high: against OpenROAD's extraction of the same DEF, the
median net reads 7.8% more (12.4% in A), which leaves setup at SS 3.6 ps under. Depth 1 of the
surroundings brings the median net to 0.8% more and setup at SS to within 0.2 ps, but the clock nets to
1.9% less, so the mean arrival at SS falls 3.1 ps short and hold at SS and TT 1.2 and 1.4 ps. Depth 2
(E), with the median net 5.6% more and the clock nets 3.0% more, holds the worst hold of every corner and
the mean arrivals within 1.0 ps and leaves setup 2.4 ps under at SS, on the pessimistic side. A
``-max_res`` of 1,000 to 1,200 ohms cuts the 1,002 ohm wire again (the link at +9.1 and +5.7 ps); 1,500
and more give E's figures.

E still makes one resistor of a run of several shapes where the sign-off keeps each, and that is the
remainder. N3's compare gate feed ``clknet_0__016082_`` becomes one resistor of 1,333.8 ohms with 9.79 fF
at its far end where the sign-off has 28 resistors, so the flow reads the launch clock of N3's response
registers 1.9 ps later and their hold 2.2 to 2.8 ps higher (``rsp_row[6]`` +11.09 against +8.8 ps). N2's
response gate net ``_016029_`` becomes one resistor of 948.6 ohms with 12.28 fF at its end, which puts
that branch's capture 2.6 ps later at TT. ``make correlation`` on release 2.3's database with E left 4
figures of 175 outside, all setup: 2.4 ps at SS and 1.0 ps at TT in functional mode, 1.2 ps at SS in
shift mode, and that one stage at TT.

The flow now extracts in ``extract_wires`` (flow/extraction.tcl), with E's options from the settings,
in the route, ECO and final stages and in the checks that time a routed database. The engine is set
inside it, after the routed database is saved, so placement, the tree with its lead steps and the repair
on global routes are unchanged: the placed, tree and routed DEF files are the same files as release
2.3's. The route and ECO stages extracted with ``-for_timing`` and the final stage without; all now write
the SPEF file and read it back, which timed the same to the picosecond.

The ECO hold margin
-------------------

The ECO stage compares slack that already holds the constraints' 10 ps hold uncertainty, so its margin
is the hold target at sign-off plus the remainder, with the uncertainty not added again (R35). Among the
endpoints that E read under 15 ps at FF on release 2.3's final database (5,265 of them), the sign-off read
the median 0.07 ps lower, 1% of them more than 0.38 ps lower, and seven of N3's response registers 2.2 to
2.8 ps lower. The remainder is the largest, 2.8 ps, and the margin 7.3 + 2.8 = 10.1 ps (flow settings,
section ECO). A margin of 7.3 ps plus the median would leave those seven registers to be read under
+7.3 ps at sign-off if the ECO left them at its margin.

The ECO stage then put 153 delay cells on the routed database (166 in release 2.3), each in front of one
endpoint under 10.1 ps, none on a memory pin: 32 on scan inputs and 121 on data inputs. The link from N0
to N1 got one. The build has 599 hold buffers, 13 fewer than release 2.3, and 54,112 cells.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit fb16830 from a clean clone. The sign-off
passed 28 checks, and ``make check-views`` failed on one figure (next section). Once that was mended, the
same command rebuilt commit b9649d7 from another clean clone, to the same final DEF (md5 6ce2563c), and ran
the whole sign-off and the own checks in 27.2 minutes::

  PASS  lock, size, structure, design, bench (16 of 16), crossings, coverage, placement, lvs,
        gatesim (24 of 24), grid, electrical, parasitics, corners, slack (39 of 39), macros, power, drc,
        equiv, mutants, routing, ir, exceptions, constrained, clocks, sdc, rtl, goals
  N/A   rebuilt, frozen, antenna, levels, faults, record (16 figures written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On this machine ``make flow THREADS=8`` on release 2.3's commit ccb830e gave the same placed, tree and
routed DEF files as this build and the same abstract, byte for byte.

Every own check passed except ``make correlation``, which failed on 6 of its 175 figures (below), and
``make signoff`` therefore ended with an error. The record replaced these figures of runs/signoff.csv:
hold slack 4.7 to 8.8 ps, cell area 9,806.7 to 9,805.9 um2, power 78.3776 to 78.3775 mW, wire length
793,923 to 793,916 um. Setup slack, synthesized cells and timed endpoints are unchanged.

``signoff run signoff/azulite_hle.toml --release`` then judged the same build in 22.3 minutes, after the
clone had moved to the release commit d7bb59e, which adds this record, the documents and the pending
rows::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI passed all eight steps on d7bb59e in a clean clone with an empty HOME, in 15.6 minutes.

The hand-off file at resp_valid
-------------------------------

The first sign-off build (commit fb16830) passed the sign-off, and ``make check-views`` failed on one
figure::

  views: handoff_slow_func resp_valid hold       108.1     100.4     -7.73  resp_valid
  check: handoff_slow_func_resp_valid_hold 7.73 1 FAIL

Two registers launch to resp_valid: its own output register and the packet domain's reset synchronizer.
The project's constraints give each path the credit for the clock path that its register shares with
the reference register, 20.71 ps for the output register and 6.97 ps for the synchronizer. The hand-off
file holds one number per port, and the writer took the credit of the worst path alone. On release 2.3's
extraction the output register's path was the worst. On the corrected extraction the synchronizer's is
(+108.12 against +114.13 ps), so the file gave the output register 13.74 ps less credit and read it at
+100.39 ps. Commit b9649d7 sets each output's arrival from every launching path so that the port's worst
slack is the project's (-min -130.93 ps at resp_valid, against -138.66). ``make check-views`` on the
same build then read every hand-off file within 0.005 ps and every model within 1.72 ps. The failure
was the check's first on a real build, beside its three bad inputs.

Correlation of the sign-off build
---------------------------------

``make correlation`` on the sign-off build against its own sign-off run left 6 of 175 figures outside
their limits, and failed::

  func   SS     worst setup               117.27    119.67   -2.40  1.0 OUTSIDE
  func   TT     worst setup               275.53    276.54   -1.00  1.0 OUTSIDE
  func   FF     worst hold                 10.11      8.82   +1.29  1.0 OUTSIDE
  shift  SS     worst setup               360.94    362.13   -1.19  1.0 OUTSIDE
  shift  FF     worst hold                 10.11      8.82   +1.29  1.0 OUTSIDE
  func   TT     max path slack    356.27    364.90   -8.63  stages 13, largest stage difference +2.64
                (capture ^ clkbuf_1_0__f__016029_/Y) 2.0 OUTSIDE

Every mean clock arrival and the latency are within 1.0 ps, hold at SS and TT within 0.6 ps, and every
other clock stage of the 150 listed paths within 1.9 ps. The worst hold at FF is now 1.29 ps apart because
the two sides name different endpoints: the ECO mended every endpoint that the flow read under 10.1 ps,
so the flow's worst is an endpoint at +10.11 ps, while the sign-off's is N3's ``rsp_row[6]`` at +8.82 ps,
which the flow reads at +11.09 ps for the merged resistor above. The setup misses are the extra
capacitance of depth 2 on long data paths, on the pessimistic side. These are the targets that release
2.4 misses after the five settings above (A to E, with three ``-max_res`` values besides). tb/pending lists
each under a key of its own with its figure and cause, and the README lists them as open.

Targets
-------

===========================================  ==========================  ==========================  ==========================
Figure                                       Release 2.3                 Release 2.4                 Target
===========================================  ==========================  ==========================  ==========================
flow against sign-off, worst setup and       12 of 175 outside; hold     6 of 175 outside; hold at   within 1.0 ps (missed)
hold by mode and corner                      at FF 6.3 ps apart          FF 1.3, setup at SS 2.4
                                             (+11.0 against +4.7)        (+117.3 against +119.7)
clock latency, mean arrivals, clock stages   one stage 7.2 ps apart      one stage 2.6 ps apart at   within 2.0 ps, or listed
of listed paths                              at FF, 7.7 at TT            TT, mean arrivals within    with its cause (listed)
                                                                         1.0
worst hold at FF (sign-off)                  +4.7 ps                     +8.8 ps                     at least +7.3 ps
hold buffers (``make hold-classes``)         612, 15 on memory pins      599, 15 on memory pins      at most 612, none added
on scan / data / memory / logic pins         77 / 466 / 15 / 54          61 / 469 / 15 / 54
ECO delay cells                              166                         153
standard cells at sign-off                   54,125                      54,112                      at most 54,125
power at TT on the workload                  78.38 mW                    78.38 mW                    at most 78.9 mW
static drop, VDD / VSS                       1.42% / 1.49%               1.42% / 1.49%               at most 1.45% / 1.52%
insertion delay at SS, clk_core / clk_pkt    301.0 / 157.9 ps            306.2 / 157.5 ps            at most 350 ps
setup at SS, clk_core / clk_pkt / shift      +119.7 / +200.3 / +362.1    +119.7 / +200.8 / +362.1    met
outline, pin plan, abstract                  release 2.2's               release 2.3's, the          the same, the abstract
                                                                         abstract byte for byte      byte for byte
===========================================  ==========================  ==========================  ==========================

Own checks on the corrected extraction
--------------------------------------

The own checks that time the routed database now extract in ``extract_wires``, so their figures move with
the clock tree's reading. Release 2.3's figures are those of the run "Memory clock gating":

============================================  =========================  =========================
Own figure                                    Release 2.3                Release 2.4
============================================  =========================  =========================
insertion delay at SS, clk_core / clk_pkt     301.0 / 157.9 ps           306.2 / 157.5 ps
insertion delay at TT                         234.5 / 121.7 ps           238.5 / 121.6 ps
insertion delay at FF                         201.8 / 103.2 ps           204.1 / 103.2 ps
memory clock lead, SS / TT / FF               76.0 / 49.5 / 42.8 ps      75.3 / 49.1 / 42.6 ps
compare cycle setup, SS / TT / FF             +175.3 / +355.0 / +455.6   +176.5 / +356.3 / +452.6
request path setup, SS / TT / FF              +294.0 / +473.1 / +570.7   +295.8 / +474.0 / +571.9
memory pin hold, SS / TT / FF                 +70.8 / +34.8 / +14.0      +69.0 / +33.4 / +12.8
memory gates, setup at SS / hold at FF        +245.9 / +129.8 ps         +247.7 / +127.8 ps
Gray pointer crossings, worst at SS           +359.9 ps (read_gray)      +360.9 ps (read_gray)
port register arrival at SS, clk_pkt          135.8 mean, 124.0 to       135.1 mean, 124.6 to
(hand-off file head)                          147.6 ps                   145.6 ps
port register arrival at SS, clk_core         252.1 mean, 235.3 to       252.6 mean, 232.3 to
                                              268.8 ps                   272.9 ps
hand-off files against the project's          within 0.005 ps            within 0.005 ps (7.73 ps
constraints (``make check-views``)                                       at resp_valid first)
timing models against the block               within 1.72 ps             within 1.72 ps
hold buffers on memory pins                   N2 10, N3 4, B3 1          N2 10, N3 4, B3 1
============================================  =========================  =========================

The clock reads 5.2 ps later at the latest register of clk_core at SS, and 0.5 ps later at the mean,
because the long feeds now carry their couplings at the far end. Every figure stays within its limit.
The memory pin hold at FF falls by 1.2 ps, at B1's result memory, which has no hold buffer, and keeps
12.8 ps. The gating and pointer checks move by less than 2 ps. Placement, the tree and routing are
release 2.3's, so the clock gates' distances to their registers are too; ``make clock-gates`` lists the
599 hold buffers by gate, 259 of them behind the packet interface's input gate.

Worst paths by group
--------------------

From the sign-off's reports, and from the own checks where the sign-off has no group of its own:

=============  ==================  ==========  ==============================================================
Check          Group               Slack       Path
=============  ==================  ==========  ==============================================================
setup, SS      clk_core            +119.7 ps   u_counters.count[48] to count[90], the 48-bit counter's carry
setup, SS      clk_pkt             +200.8 ps   resp_ready to u_pkt_if.tag_read_index[6], the port's budget
setup, SS      crossings           +362.1 ps   request FIFO read_gray[3] to its synchronizer, 500 ps bound
setup, SS      memory gates        +247.7 ps   walker state to F2's read enable, the gate's clock pin (own)
hold, FF       clk_core            +8.8 ps     N3's cmp_row[6] to rsp_row[6]
hold, FF       clk_pkt             +10.1 ps    request FIFO slot[13] value[91] to value[99], a scan link
hold, FF       stream inputs       +10.2 ps    req_data[126] to u_pkt_if.input_word_q[126]
hold, FF       memory gates        +127.8 ps   B1's result_ce to its gate (own)
hold, FF       memory pins         +12.8 ps    B1's result_wdata[21] to its result memory (own)
output hold    scan_out            +24.6 ps    scan_out[14] at FF (``make check-views``, project constraints)
output setup   resp_valid          +295.7 ps   resp_valid at SS (``make check-views``, project constraints)
=============  ==================  ==========  ==============================================================

The worst hold is now N3's compare-to-response link, where the ECO stage read +11.09 ps and added no cell.
The scan link from N0 to N1 that set release 2.3's +4.7 ps got a delay cell.

Hand-off files in OpenROAD's timer
----------------------------------

``make -j3 handoff-timer THREADS=2`` read the hand-off files with OpenROAD's timer on the first sign-off
build's views, rewritten by the writer of commit b9649d7. Those are the files of the record build, byte for
byte, as are its abstract and models. The largest differences, hand-off file less project constraints:

=====  =======  ===========  ============  ===========  ============  ===========  ========
Mode   Corner   Request in   Response out  Scan inputs  Scan outputs  Other ports  Internal
=====  =======  ===========  ============  ===========  ============  ===========  ========
func   SS       +0.2 ps      -14.2 ps      +0.3 ps      -33.4 ps      -14.2 ps     0.00 ps
func   TT       -0.5 ps      -13.5 ps      +0.9 ps      -24.5 ps      -13.5 ps     0.00 ps
func   FF       -0.3 ps      -11.2 ps      -0.9 ps      -19.7 ps      -11.2 ps     0.00 ps
shift  SS       +0.4 ps      -0.7 ps       -2.0 ps      -31.2 ps      -14.4 ps     0.00 ps
shift  TT       -2.9 ps      -14.0 ps      -1.3 ps      -23.8 ps      -14.0 ps     0.00 ps
shift  FF       -2.8 ps      -12.1 ps      +1.4 ps      -21.7 ps      -12.1 ps     0.00 ps
=====  =======  ===========  ============  ===========  ============  ===========  ========

Release 2.3 gave up to 17.1 ps on the stream outputs and 29.5 ps on the scan outputs. The scan outputs
differ more because clk_core's reference register reads 40.5 ps between its early and late arrival at SS,
against 33.5 ps, and the difference at an output is that spread less the shared credit.

Not run or not checked
----------------------

* The flow's figures miss the agreement with the sign-off on 6 of 175 figures: worst setup at SS by
  2.40 ps (functional) and 1.19 ps (shift), at TT by 1.00 ps, worst hold at FF by 1.29 ps in both modes,
  and one clock stage at TT by 2.64 ps. Each is listed in tb/pending with its cause.
* The remainder was measured on release 2.3's database, and the ECO margin rests on it. On the release
  2.4 build the largest hold difference between the flow and the sign-off is that of N3's response
  registers again (+1.29 ps at the worst endpoints), within the 2.8 ps in the margin.
* The extraction engine was compared with OpenROAD's own extraction of the same DEF in the project's
  sessions, and with the sign-off's reports; the sign-off's parasitics were not read into any stage.
* The DRC deck ran on 120 of the die's 600 windows, and ASAP7 has no LVS deck, so LVS traced the metal to
  the cells' pins only.
* Memory timing rests on typical-only views and memory power on the view plus the specification's
  estimate, and the power analysis leaves out glitch power.
