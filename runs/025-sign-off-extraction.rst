Sign-off extraction
===================

Release 2.5 is release 2.4 with the routed wires extracted by the extraction that the sign-off makes, in
a separate OpenROAD session, and read back into the layout tool, which times them as before (Azulite-HLE
Design Specification, section Extraction and the hold margin). No RTL changes. The locked bench, model
and limits, the outline, the pin plan, the scan chains and the memory clock gates are release 2.4's.

The first read on release 2.4's database
----------------------------------------

Before any stage changed, the new extraction session (``flow/extract_routed.tcl``) extracted the final DEF
of release 2.4 (md5 6ce2563c, rebuilt on this machine from commit ca5b4b1) and the final DEF of release
2.3 (commit ccb830e, rebuilt the same way). Each file was read into the layout tool with the fast corner
alone, the annotation check ran, and the functional constraints were read after the parasitics:

=============================================  =============================  =============================
Figure                                         release 2.3's DEF              release 2.4's DEF
=============================================  =============================  =============================
nets and resistors in the file                 55,925 and 725,847             55,912 and 725,808
unannotated or partly annotated nets           none of 55,625                 none of 55,612
worst hold at FF, functional, layout tool      +4.651 ps, N0 to N1 scan link  +8.844 ps, N3's rsp_row[6]
worst hold at FF, functional, sign-off         +4.66 ps, the same link        +8.82 ps, the same endpoint
=============================================  =============================  =============================

The capture stage ``clkbuf_2_1__f__016056_/Y`` read 40.71 ps, where the sign-off reads 40.7 ps and the
layout tool's older engine read 33.5 ps. The 730 drivers that the timer lists without parasitics drive
no load (spare cells, unused adder carries and memory outputs). A sign-off run of the timing groups on
release 2.4's build (``--only slack,parasitics,clocks``) then wrote its own parasitics, and they equal the
new session's file line for line, the date aside.

The annotation check
--------------------

Each stage that reads a SPEF file checks it twice (``check_annotation`` in ``flow/extraction.tcl``). The
timer's count of drivers without parasitics, or with a network that misses a load, must be zero once the
drivers without a load are set aside. The timer keeps a net's earlier parasitics when a later file lacks
it, so ``scripts/check_annotation.py`` also holds the file against the database's nets and pins: every net
of two pins or more needs a network in which its resistors join all its pins. Either check names the net
and stops the stage. The bad inputs run in CI on the placed design, with a file that gives each net a star
of its pins, and ``make signoff`` runs them again on the final database and its extracted file::

  fail-annotation-net: fails as expected (exit 1): annotation: FAIL net clk_core is unannotated in the timer, at the driver clk_core
  fail-annotation-branch: fails as expected (exit 1): annotation: FAIL net _000001_ is partly annotated in the timer, at the driver u_pkt_if.output_word_q\[0\]$_SDFF_PP0_/QN
  fail-annotation-stale: fails as expected (exit 1): annotation: FAIL net clk_core is unannotated: the file has no network for it
  fail-annotation-file: fails as expected (exit 1): annotation: FAIL net _000001_ is partly annotated: the network lacks the pin u_pkt_if.output_word_q[0]$_SDFF_PP0_/QN

The stale case reads the good file first and then one with a net taken out, which the timer alone passes.

The remainder and the margin
----------------------------

The ECO stage's hold session (``flow/eco_hold.tcl``: the fast corner alone, each mode's constraints read
after the parasitics) listed every endpoint under 15 ps on release 2.4's final database and its new file.
``scripts/remainder.py`` matched each by name with the sign-off's own hold slack of that endpoint in the
same run as above (its per-endpoint slacks of the fast corner in each mode) and took the largest amount by
which the flow reads an endpoint higher::

  remainder: mode   launch    matched  largest  endpoint
  remainder: func   register     5837   +0.850  u_core.g_bucket_bank[1].u_bank.u_result_sram.u_macro/wd_in[18]
  remainder: func   port           75   +0.043  u_core.u_front_end.pop_key[26]$_DFFE_PP_/SI
  remainder: shift  register     5837   +0.850  u_core.g_bucket_bank[1].u_bank.u_result_sram.u_macro/wd_in[18]
  remainder: shift  port           75   +0.043  u_core.u_front_end.pop_key[26]$_DFFE_PP_/SI

Every endpoint matched. The largest difference, 0.850 ps, is at eight data pins of B1's result memory,
which both sides read near 14 ps. On flops the flow reads at most 0.083 ps higher, and the parasitics are
the same file, so the rest lies in how the two timers treat the memory's typical-only view; the cause was
not traced further. The margin is 7.3 + 0.850 = 8.15 ps, rounded up to 8.2 ps (flow settings, section
ECO). Against the sign-off's ten listed paths a mode, which it reports to 0.1 ps, the flow reads within
0.05 ps, and the worst-against-worst figure of release 2.4 (1.29 ps) is gone.

A session with both corners loaded, as the ECO stage's main session has, read 5 of the 75 port-launched
scan inputs 0.204 ps lower than the session of the fast corner alone, because the reference register of
the port budgets is chosen over both corners. Every other endpoint agreed within 0.007 ps, in each mode,
and reading the three modes' constraints one after another in one session gave the same slacks as a fresh
session for each. The ECO therefore judges hold in a session of the fast corner alone.

The ECO stage
-------------

The ECO reads the route stage's file, judges hold, mends in rounds, extracts after each round and judges
again. The routing fixes found no marker, so the last judgement stood::

  eco: hold at FF, before: 106 endpoints under 8.2 ps, by mode flow 106 (worst -3.98), func 105 (worst -3.98), shift 105 (worst -3.98)
  eco: round 1, a delay cell in front of each of 106 endpoints under 8.2 ps
  eco: hold at FF, round1: 1 endpoints under 8.2 ps, by mode flow 1 (worst +8.11), func 1 (worst +8.11), shift 1 (worst +8.11)
  eco: hold at FF, round2: 0 endpoints under 8.2 ps, by mode flow 0 (worst +8.28), func 0 (worst +8.28), shift 0 (worst +8.28)
  eco: 107 delay cells added, by the pin they serve: scan 10, data 97, memory 0, logic 0, port 0
  eco: the routing fixes changed nothing, so the last judgement of hold stands
  eco: hold at FF judged 3 times, and no endpoint is under 8.2 ps in any mode

Release 2.4's ECO added 153 delay cells at its 10.1 ps margin. The route stage now reads one endpoint at
-3.3 ps at FF on the new file, where release 2.4's engine read +0.4 ps. The same DEF is timed in both
cases, and the ECO mended it in round 1.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit fd12b44 from a clean clone::

  PASS  lock, size, structure, design, bench (16 of 16), crossings, coverage, placement, lvs,
        gatesim (24 of 24), grid, electrical, parasitics, corners, slack (39 of 39), macros, power, drc,
        equiv, mutants, routing, ir, exceptions, constrained, clocks, sdc, rtl, goals
  N/A   rebuilt, frozen, antenna, levels, faults, record (16 figures written, not compared)
  SIGNOFF PASS azulite_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  correlation: 175 figures within their limits, 0 outside
  remainder: margin 8.2 ps against target 7.3 ps plus remainder, 8.150 ps, PASS
  signoff: 28.1 min in all, flow 6.6, sign-off command 19.4, own checks 2.2

Every own check passed, and ``make signoff`` ended without an error. The record replaced these figures of
runs/signoff.csv: hold slack 8.821 to 8.476 ps, cell area 9,805.9 to 9,803.3 um2, power 78.3775 to
78.3759 mW, wire length 793,916 to 793,893 um.

``signoff run signoff/azulite_hle.toml --release`` then judged the same build in 21.4 minutes, after the
clone had moved to the release commit 0d158b1, which adds this record and the documents::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI passed all eight steps on 0d158b1 in a clean clone with an empty HOME, in 7.5 minutes, the four bad
annotation files and the bad remainder margin among its checks.

The placed, tree and routed DEF files are release 2.4's files, byte for byte (md5 d91304b6, 10ad751b,
adfc5d1d), because the route stage writes its DEF before it extracts. The ECO and final DEF files differ
(a4f2547b), since the ECO placed 107 delay cells where release 2.4's placed 153. The abstract is release
2.4's file byte for byte.

Correlation before and after
----------------------------

``make correlation`` against the sign-off run of the same build, release 2.4 before and release 2.5
after, flow less sign-off:

===================================  ====================  ====================  =========
Figure                               Release 2.4           Release 2.5           Limit
===================================  ====================  ====================  =========
func SS worst setup                  -2.40 ps OUTSIDE      -0.12 ps              1.0 ps
func TT worst setup                  -1.00 ps OUTSIDE      -0.35 ps              1.0 ps
func FF worst setup                  -0.48 ps              -0.48 ps              1.0 ps
func FF worst hold                   +1.29 ps OUTSIDE      -0.20 ps              1.0 ps
shift SS worst setup                 -1.19 ps OUTSIDE      +0.01 ps              1.0 ps
shift FF worst hold                  +1.29 ps OUTSIDE      -0.20 ps              1.0 ps
clock latency                        within 1.0 ps         -0.26 ps              2.0 ps
clock stages of the listed paths     one 2.64 ps OUTSIDE   all within            2.0 ps
figures within their limits          169 of 175            175 of 175
===================================  ====================  ====================  =========

The worst hold at FF differs by 0.20 ps because the flow's worst is a reorder buffer scan link at
+8.28 ps, and the sign-off's the same link at +8.48 ps. The five rows of tb/pending are gone, and the list
is empty.

Targets
-------

===========================================  ==========================  ==========================  ==========================
Figure                                       Release 2.4                 Release 2.5                 Target
===========================================  ==========================  ==========================  ==========================
``make correlation``, 175 figures            6 outside their limits      every figure within         every figure within
tb/pending                                   five correlation rows       empty                       those rows gone
``make signoff``                             SIGNOFF PASS, one own       SIGNOFF PASS, every own     SIGNOFF PASS, every own
                                             check failing               check passing               check passing
unannotated or partly annotated nets         not checked                 none, and the check seen    none
                                                                         failing on four bad files
worst hold at FF (sign-off)                  +8.8 ps                     +8.5 ps                     at least +7.3 ps
ECO hold margin                              10.1 ps (7.3 + 2.8)         8.2 ps (7.3 + 0.850)        7.3 + the remainder
endpoints under the margin after the ECO     not counted                 none                        none
hold buffers, on memory pins                 599, 15                     553, 15                     at most 599, none added
standard cells at sign-off                   54,112                      54,066                      at most 54,112
power at TT on the workload                  78.38 mW                    78.38 mW (78.3759)          at most 78.4 mW
static drop, VDD / VSS                       1.42% / 1.49%               1.42% / 1.49%               at most 1.45% / 1.52%
insertion delay at SS, clk_core / clk_pkt    306.2 / 157.5 ps            303.8 / 158.0 ps            at most 350 ps
setup at SS, clk_core / clk_pkt / shift      +119.7 / +200.8 / +362.1    +119.7 / +200.2 / +362.1    met
outline, pin plan, abstract                  release 2.3's, the          release 2.4's, the          the same, the abstract
                                             abstract byte for byte      abstract byte for byte      byte for byte
``make signoff`` at 8 threads                27.2 min (sign-off 22.3)    28.1 min (sign-off 19.4)    about 35 min at most
===========================================  ==========================  ==========================  ==========================

Own checks on the new extraction
--------------------------------

Every own check that times the final database read the final stage's file after its note matched the
final DEF, and extracted nothing. Release 2.4's figures are those of the run "Extraction correlation":

============================================  =========================  =========================
Own figure                                    Release 2.4                Release 2.5
============================================  =========================  =========================
insertion delay at SS, clk_core / clk_pkt     306.2 / 157.5 ps           303.8 / 158.0 ps
insertion delay at TT                         238.5 / 121.6 ps           236.2 / 121.9 ps
insertion delay at FF                         204.1 / 103.2 ps           203.7 / 103.4 ps
memory clock lead, SS / TT / FF               75.3 / 49.1 / 42.6 ps      75.8 / 49.4 / 42.9 ps
compare cycle setup, SS / TT / FF             +176.5 / +356.3 / +452.6   +187.5 / +363.1 / +458.4
request path setup, SS / TT / FF              +295.8 / +474.0 / +571.9   +298.6 / +476.1 / +573.8
memory pin hold, SS / TT / FF                 +69.0 / +33.4 / +12.8      +71.1 / +34.7 / +13.9
memory gates, setup at SS / hold at FF        +247.7 / +127.8 ps         +250.5 / +127.6 ps
Gray pointer crossings, worst at SS           +360.9 ps (read_gray)      +362.1 ps (read_gray)
mean port register arrival at SS (hand-off    clk_core 252.6, clk_pkt    clk_core 253.4, clk_pkt
file head)                                    135.1 ps                   135.7 ps
hand-off files against the project's          within 0.005 ps            within 0.005 ps
constraints (``make check-views``)
timing models against the block               within 1.72 ps             within 1.77 ps
hold buffers on memory pins                   N2 10, N3 4, B3 1          N2 10, N3 4, B3 1
============================================  =========================  =========================

The clock reads 2.4 ps earlier at the latest register of clk_core at SS, where release 2.4's engine made
one resistor of a run of shapes on the long feeds, and the flow now reads the sign-off's clock latency
within 0.26 ps. Every figure stays within its limit.

Run time
--------

One extraction of release 2.4's final database took 32.5 s in the new session, reading the LEF and DEF
and writing the file included, against 9.1 s for the layout tool's older engine in its own session (8.2 s
of extraction). Each stage adds the new session less the engine's time, plus about 7 s for the
annotation check of each file that it reads:

=====================  =============================================  ===========================
Stage                  Extractions and hold sessions                  Time added
=====================  =============================================  ===========================
route                  1 extraction (33.4 s)                          about 0.5 min
ECO                    2 extractions (30.7 and 33.7 s), 3 hold        about 1.5 min
                       sessions at FF, 5 annotation checks; release
                       2.4's ECO ran 6 extractions of the engine
final                  1 extraction (31.7 s)                          about 0.5 min
own checks             none: they read the final stage's file         saves about 0.2 min
=====================  =============================================  ===========================

``make signoff`` took 28.1 minutes in all: the flow 6.6, the sign-off command 19.4 and the own checks 2.2.
Release 2.4's run took 27.2 minutes with the sign-off at 22.3, so the sign-off's own time, which varies
with the machine's load, moves the total more than the new extraction.

Worst paths by group
--------------------

=============  ==================  ==========  ==============================================================
Check          Group               Slack       Path
=============  ==================  ==========  ==============================================================
setup, SS      clk_core            +119.7 ps   u_counters.count[48] to count[90], the 48-bit counter's carry
setup, SS      clk_pkt             +200.2 ps   resp_ready to u_pkt_if.tag_read_index[6], the port's budget
setup, SS      crossings           +362.1 ps   request FIFO read_gray[3] to its synchronizer, 500 ps bound
setup, SS      memory gates        +250.5 ps   walker state to F2's read enable, the gate's clock pin (own)
hold, FF       clk_core            +8.5 ps     reorder buffer g_entry[3].op[1] to g_entry[5].op[1], a scan link
hold, FF       clk_pkt             +8.5 ps     req_data[113] to u_pkt_if.input_word_q[113]
hold, FF       memory gates        +127.6 ps   B1's result_ce to its gate (own)
hold, FF       memory pins         +13.9 ps    B1's result_wdata[21] to its result memory (own)
=============  ==================  ==========  ==============================================================

Hand-off files in OpenROAD's timer
----------------------------------

``make -j3 handoff-timer THREADS=2`` read the hand-off files of this build with OpenROAD's timer. The
largest differences, hand-off file less project constraints:

=====  =======  ===========  ============  ===========  ============  ===========  ========
Mode   Corner   Request in   Response out  Scan inputs  Scan outputs  Other ports  Internal
=====  =======  ===========  ============  ===========  ============  ===========  ========
func   SS       +0.1 ps      -18.3 ps      +3.0 ps      -31.6 ps      -18.3 ps     0.00 ps
func   TT       +0.1 ps      -13.3 ps      +1.4 ps      -25.4 ps      -13.3 ps     0.00 ps
func   FF       -0.3 ps      -11.2 ps      -0.3 ps      -20.6 ps      -11.2 ps     0.00 ps
shift  SS       -2.3 ps      -16.5 ps      +2.0 ps      -30.6 ps      -16.5 ps     0.00 ps
shift  TT       -2.6 ps      -13.6 ps      +1.9 ps      -26.0 ps      -13.6 ps     0.00 ps
shift  FF       -2.7 ps      -12.1 ps      -2.0 ps      -21.0 ps      -12.1 ps     0.00 ps
=====  =======  ===========  ============  ===========  ============  ===========  ========

Release 2.4 gave up to 14.4 ps on the stream outputs and 33.4 ps on the scan outputs. The outputs differ
because the two timers treat a reference pin on an output delay differently (Integration Guide, section
View comparison), so these differences are printed and not judged, as before. The internal paths agree
exactly.

Not run or not checked
----------------------

* The remainder of 0.850 ps at B1's result memory comes from the timers, not the extraction, and its cause
  was not traced. The margin holds it.
* The ECO's main session, with both corners, judges setup and electrical misses only; hold is judged in
  the session of the fast corner alone. The two differ by 0.204 ps on five scan inputs, measured on release
  2.4's final database only.
* The bad annotation inputs in CI run on the placed design with a file of stars, not on an extraction. The
  same targets ran on the final database's extracted file in ``make signoff``.
* The sign-off's output was read only for the comparison and the remainder in this record, never in a
  stage.
* The DRC deck ran on 120 of the die's 600 windows, and ASAP7 has no LVS deck, so LVS traced the metal to
  the cells' pins only.
* Memory timing rests on typical-only views and memory power on the view plus the specification's
  estimate, and the power analysis leaves out glitch power.
