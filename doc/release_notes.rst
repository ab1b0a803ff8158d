=========================
Azulite-HLE Release Notes
=========================

Azulite-HLE is delivered as the hard block ``azulite_hle``. A release is one commit that builds from a
clean clone with ``make signoff`` and is judged by the limits of that commit. Each section below gives
what changed from the release before, the targets of the change and the figures of the run that signed
it off. Runs are named by the titles of their run records in runs/.

Building a release
==================

Every release builds from a clean clone of its commit with ``make signoff``, and is judged by the limits
of that commit. Releases 2.5 and 2.5.1 stop at the first line of ``make signoff`` in a clone without a
build folder, so make one first (``mkdir build``) or link build/ to a folder on another disk.
Releases before 2.5 were signed off with build/ linked to another disk, and none was tried in a clone
without a build folder.

=======  ===========  ========================  ====================================================================
Release  Commit       Signed off in run record  Build from a clean clone
=======  ===========  ========================  ====================================================================
2.5.2    0f6b5f0      "Clean checkout"          ``git checkout 0f6b5f0``, then ``make signoff``
2.5.1    0c73463      "Scan enable phase"       ``git checkout 0c73463``, ``mkdir build``, then ``make signoff``
2.5      0d158b1      "Sign-off extraction"     ``git checkout 0d158b1``, ``mkdir build``, then ``make signoff``
2.4      d7bb59e      "Extraction correlation"  ``git checkout d7bb59e``, then ``make signoff``
2.3      ccb830e      "Memory clock gating"     ``git checkout ccb830e``, then ``make signoff``
2.2      9589e21      "Balanced scan chains"    ``git checkout 9589e21``, then ``make signoff``
2.1      d31cf55      "Hold recovery"           ``git checkout d31cf55``, then ``make signoff``
2.0      40ce905      "Signing off 2.0"         ``git checkout 40ce905``, then ``make signoff``
1.2      7de928f      "Update lock ECO"         ``git checkout 7de928f``, then ``make signoff``
1.1      37e036b      "Closing 1.1"             ``git checkout 37e036b``, then ``make signoff``
1.0      8d82567      "Closing"                 ``git checkout 8d82567``, then ``make signoff``
=======  ===========  ========================  ====================================================================

A release commit adds its run records and documents to the layout commit that its sign-off run rebuilt,
and changes no stage of the flow beyond a comment, so ``make flow`` gives the same final DEF. Release 2.3
is commit ccb830e on the layout of commit fc18b26, and release 2.2 is commit 9589e21 on that of commit
b360fa3. Release 1.2's ``make signoff`` builds release 1.1 and then the ECO on it, and needs a quiet
machine. The outline is that of the RTL freeze of release 1.0. The RTL of releases 2.0 to 2.2 is frozen at
commit 81a7d5d, and after freeze an RTL change needs a reason from a report, a review or a failing test:
release 2.3 changes the memory wrappers for the power report of the run "Balanced scan chains", and
release 2.4 and release 2.5 change no RTL. Release 2.5.1 changes only assertions, for a failing test,
and release 2.5.2 changes only the first lines of ``make signoff``.
Release 2.4's commit still builds with the layout tool's own extraction, which it sets in tools/, and on
this machine it gave its final DEF again (md5 6ce2563c).

Release 2.5.2
=============

Release 2.5.2 lets ``make signoff`` start in a clean clone that has no build folder, where release 2.5.1
stopped at its first line. Nothing else changes, and the layout is release 2.5's byte for byte. The run
"Clean checkout" rebuilt commit 66984bc from a clean clone with no build folder with ``make signoff
SIGNOFF_ARGS=--record``: the sign-off ended in SIGNOFF PASS with 27 checks, the lock not compared in
that clone, and every own check passed, in 59.5 minutes, 42.3 of them in the sign-off command. Release
2.5.2 is commit 0f6b5f0, which adds the run record and the documents to commit 66984bc and changes no
stage of the flow. ``signoff run signoff/azulite_hle.toml --release`` on the same build at 0f6b5f0, in a
clone with the locked limits, ended in SIGNOFF PASS with 29 checks, the lock and the record among them,
in about 46 minutes. CI (``.ci/run``) passed all nine steps on 0f6b5f0 in a clean clone with an empty
HOME, in 22 minutes, beside the release run.

What changed from release 2.5.1:

* ``make signoff`` makes build/ before it writes the start time there.

The function, ports, timing targets, outline, pin plan, scan chains, locked bench, model and limits of
release 2.5.1 apply unchanged, and every timing, power, drop, cell, coverage and mutant figure is
release 2.5.1's.

Release 2.5.1
=============

Release 2.5.1 corrects the memory clock gate checks, which failed on a legal input in shift mode, and
adds a test of that input. Only assertions change in the RTL. Synthesis gives the same netlist, and the
layout is release 2.5's byte for byte. The run "Scan enable phase" rebuilt commit e3f0105 from a clean
clone with ``make signoff SIGNOFF_ARGS=--record``: the sign-off ended in SIGNOFF PASS with 28 checks and
every own check passed, in 72.3 minutes, 53.2 of them in the sign-off command. Release 2.5.1 is commit
0c73463, which adds the run record and the documents to commit e3f0105 and changes no stage of the flow.
``signoff run signoff/azulite_hle.toml --release`` on the same build at 0c73463 ended in SIGNOFF PASS with
29 checks, the record among them, in 42.4 minutes. CI (``.ci/run``) passed all nine steps on 0c73463 in a
clean clone with an empty HOME, in 19.9 minutes, beside the release run.

What changed from release 2.5:

* Each memory wrapper reads the enable (ce, wen or ren, or scan_en) at the rising edge of clk, where the
  gate's latch closes, and checks that the gated clock has risen at the end of that time step. The checks
  took the enable at the falling edge before, and scan_en, a port that can change while clk_core is low,
  failed all 24 of them when it fell in the low phase.
* The extra bench ``tests/scan_enable_phase_tb.sv`` moves scan_en in both phases of clk_core in shift
  mode. The sign-off runs it with its coverage and mutant checks, ``make scan-enable-phase`` runs it in
  CI, and ``make fail-scan-enable-phase`` sees it fail on wrappers with the earlier checks.
* The interface, the integration guide and the design specification correct the power-up opening to
  about 262 clk_pkt cycles, the range of a PROBE hit's age, the outcome of a packet reset, which request
  streams keep one request per core cycle, and the transfers during a configuration clear.

The function, ports, timing targets, outline, pin plan, scan chains, locked bench, model and limits of
release 2.5 apply unchanged, and every timing, power, drop and cell figure is release 2.5's.

Release 2.5
===========

Release 2.5 extracts routed wires with the extraction that the sign-off makes, so that the flow agrees
with the sign-off on every figure of ``make correlation`` and ``make signoff`` passes whole. The run
"Sign-off extraction" rebuilt commit fd12b44 from a clean clone with ``make signoff
SIGNOFF_ARGS=--record``: the sign-off ended in SIGNOFF PASS with 28 checks and every own check passed, in
28.1 minutes, 19.4 of them in the sign-off command. Release 2.5 is commit 0d158b1, which adds the run
record and the documents to commit fd12b44 and changes no stage of the flow. ``signoff run
signoff/azulite_hle.toml --release`` on the same build at 0d158b1 ended in SIGNOFF PASS with 29 checks, the
record among them, in 21.4 minutes. CI (``.ci/run``) passed all eight steps on
0d158b1 in a clean clone with an empty HOME, in 7.5 minutes, the annotation and remainder checks on
their bad inputs among them.

What changed from release 2.4:

* Every stage that times routed wires writes its DEF, extracts it with OpenROAD's extraction in a session
  of its own (tools/, section Extraction), and reads the one SPEF file back into the layout tool for every
  corner. On release 2.4's final DEF the file equals the sign-off's, and the layout tool times the scan
  link that set release 2.3's hold at the sign-off's +4.66 ps.
* A stage fails on a signal net that its file leaves out or reaches only in part, with the net named.
  ``make check-annotation`` and four bad-input targets run in CI, and ``make annotation-routed`` runs them
  on the final database.
* The ECO stage judges hold at FF in a session of the fast corner alone, in the flow, functional and shift
  constraints read after the parasitics, extracts again after each round that changes the database, and
  fails on any endpoint left under its margin after the routing fixes.
* The ECO margin is 8.2 ps, the +7.3 ps target plus a remainder of 0.850 ps taken endpoint by endpoint
  (Azulite-HLE Design Specification, section Extraction and the hold margin). The ECO put 107 delay cells
  in, against 153. ``make remainder`` measures the remainder again against a sign-off run.
* Checks on the final database read the final stage's file once its note matches the final DEF.
* ``make signoff`` prints its time in all, in the flow, in the sign-off command and in the own checks.

The function, ports, timing targets, outline, pin plan, scan chains, memory clock gates, locked bench,
model and limits of release 2.4 apply unchanged. The placed, tree and routed DEF files and the abstract
are release 2.4's files.

=========================================  ==========================  ==========================  ===========================
Target                                     Release 2.4                 Release 2.5                 Limit of release 2.5
=========================================  ==========================  ==========================  ===========================
flow against sign-off, 175 figures         6 outside their limits      all within                  all within
tb/pending                                 five correlation rows       empty                       those rows gone
unannotated or partly annotated nets       not checked                 none                        none
worst hold at FF                           +8.8 ps                     +8.5 ps                     at least +7.3 ps
ECO margin                                 10.1 ps                     8.2 ps                      7.3 ps plus the remainder
hold buffers                               599, 15 on memory pins      553, 15 on memory pins      at most 599, none added
standard cells at sign-off                 54,112                      54,066                      at most 54,112
power at TT on the workload                78.38 mW                    78.38 mW                    at most 78.4 mW
static drop                                1.42% VDD, 1.49% VSS        1.42% VDD, 1.49% VSS        at most 1.45% and 1.52%
insertion delay at SS, own check           306.2 / 157.5 ps            303.8 / 158.0 ps            at most 350 ps
``make signoff`` at 8 threads              27.2 min                    28.1 min                    about 35 min
1.0 GHz targets, outline, pins             held, abstract of 2.3       held, same abstract         held, abstract of 2.4
=========================================  ==========================  ==========================  ===========================

The change review is in the Azulite-HLE Design Review, section Release 2.5 change review (R39 to R44).

Release 2.4
===========

Release 2.4 makes the flow's extraction of routed wires read as the sign-off's does, and sets the ECO
stage's hold margin from what remains between the two. Worst hold at FF rises from +4.7 ps to +8.8 ps with
13 fewer hold buffers. Its layout is that of commit fb16830, and
the run "Extraction correlation" rebuilt commit b9649d7, which corrects the hand-off file writer, from a
clean clone with ``make signoff SIGNOFF_ARGS=--record`` to the same final DEF. That run ended in SIGNOFF
PASS with 28 checks, and every own check passed except the comparison with the sign-off, which misses six
figures (below). ``signoff run signoff/azulite_hle.toml --release`` on the same build ended in SIGNOFF PASS
with 29, the record among them. Release 2.4 is commit d7bb59e, which adds the run record and the
documents to commit b9649d7 and changes no stage of the flow. CI (``.ci/run``) passed all eight steps on
d7bb59e in a clean clone with an empty HOME, in 15.6 minutes.

What changed from release 2.3:

* The route, ECO and final stages and the own checks that time a routed database extract with one
  procedure, ``extract_wires``, and one set of options. The layout tool's engine, set in tools/, keeps a
  run of wire whole as the sign-off's extraction keeps each routed shape, so a long clock feed is read
  with its couplings at the far end, as the sign-off reads it. The engine is set after the routed database
  is saved, so the placed, tree and routed DEF files are release 2.3's files.
* The ECO stage's hold margin is 10.1 ps, the sign-off target of +7.3 ps plus the 2.8 ps that the
  sign-off still reads N3's response registers below the flow (Azulite-HLE Design Specification, section
  Extraction and the hold margin). It put 153 delay cells in, against 166.
* ``make correlation`` puts the flow's worst setup and hold, mean clock arrivals and clock latency by mode
  and corner, and each clock stage of the sign-off's listed paths, beside a sign-off run's reports, and
  fails on a figure outside its limit. ``make signoff`` runs it after the own checks.
* The hand-off constraint files set each output's clock credit from every register that launches to it,
  so that the port's worst slack is the project's. resp_valid, which its own register and the reset
  synchronizer both drive, read 7.73 ps low at SS in the first build.
* ``make fail-memory-gate-closed`` sees the memory clock edge assertion fail on a gate held closed, as
  ``make fail-memory-gate-open`` does on a gate held open.

The function, ports, timing targets, outline, pin plan, scan chains, memory clock gates, locked bench,
model and limits of release 2.3 apply unchanged, and the abstract is the same file.

=========================================  ==========================  ==========================  ===========================
Target                                     Release 2.3                 Release 2.4                 Limit of release 2.4
=========================================  ==========================  ==========================  ===========================
flow against sign-off, worst setup and     12 of 175 figures outside,  6 of 175 outside, hold at   within 1.0 ps (missed)
hold by mode and corner                    hold at FF 6.3 ps apart     FF 1.3 ps, setup at SS 2.4
clock figures and stages of listed paths   one stage 7.2 ps apart      one stage 2.6 ps apart      within 2.0 ps, or listed
worst hold at FF                           +4.7 ps                     +8.8 ps                     at least +7.3 ps
hold buffers                               612, 15 on memory pins      599, 15 on memory pins      at most 612, none added
standard cells at sign-off                 54,125                      54,112                      at most 54,125
power at TT on the workload                78.38 mW                    78.38 mW                    at most 78.9 mW
static drop                                1.42% VDD, 1.49% VSS        1.42% VDD, 1.49% VSS        at most 1.45% and 1.52%
insertion delay at SS, own check           301.0 / 157.9 ps            306.2 / 157.5 ps            at most 350 ps
1.0 GHz targets, outline, pins             held, abstract of 2.2       held, same abstract         held, abstract of 2.3
=========================================  ==========================  ==========================  ===========================

The agreement between the flow and the sign-off is missed on six figures after five extraction
settings: worst setup at SS by 2.40 ps (1.19 ps in shift mode) and at TT by 1.00 ps, where the flow reads
long data wires with more capacitance, worst hold at FF by 1.29 ps, and one clock stage at TT by 2.64 ps,
where the flow's engine makes one resistor of a run of shapes that the sign-off keeps apart (run record
"Extraction correlation"). tb/pending lists each miss with its figure and cause, and the release goes on
from this routed database. The ECO margin of 10.1 ps holds the hold remainder.

The change review is in the Azulite-HLE Design Review, section Release 2.4 change review (R35 to R38).

Release 2.3
===========

Release 2.3 gates each memory clock pin with the enable that its memory samples, and draws 78.38 mW at TT
on the workload against 135.89 mW. Its layout is that of commit fc18b26, which the run "Memory clock
gating" rebuilt from a clean clone with ``make signoff SIGNOFF_ARGS=--record``. That run ended in SIGNOFF
PASS with 28 checks and every own check passed, and ``signoff run signoff/azulite_hle.toml --release`` on
the same build ended in SIGNOFF PASS with 29, the record among them. Release 2.3 is commit ccb830e, which
adds the run records and documents and a corrected comment in the flow settings, with which ``make flow``
gives the same final DEF. CI (``.ci/run``) passed all eight steps on ccb830e in a clean clone with an empty
HOME, in 17.3 minutes, with the release run beside it.

What changed from release 2.2:

* Each of the 24 memory clock pins has a clock gate of its own behind the new wrapper
  hle_memory_clock_gate (ICGx4, swapped to SLVT in the tree stage), with scan_en as test enable. The key
  and result wrappers gate clk with their registered ce, and the free-list wrapper gates wclk with wen and
  rclk with ren. The macros still see ce, we, ren and wen, so every access keeps its cycle. These gates
  are the one exception to the rule that a gate's enable includes its domain's reset (R32).
* Each wrapper asserts, in every bench run, that the memory clock rises in exactly the cycles whose
  enable or scan_en is high. ``make fail-memory-gate-open`` sees the assertion fail on a gate enable tied
  high.
* ``make memory-duty`` counts each memory's enable duty on the RTL run of the workload, and the
  specification derives the memories' power from it (section Memory clock power): 61.6 mW, against
  61.76 mW in the sign-off.
* Each gate stands beside its memory clock pin. The tree stage feeds the gate's clock input from the level
  of the register tree at which the memory pin, gate delay included, leads its bank registers by 60 ps at
  SS and 30 ps at FF, and at which the memory's input pins keep 15 ps of hold at FF. The memory clock
  buffers of release 2.2 are gone.
* ``make memory-leads`` lists each gate's distance to its pin and its gating check, and ``make
  hold-classes`` lists the hold buffers on memory pins by memory.
* The ECO stage's hold margin is 11 ps, against 8 ps.
* ``make handoff-timer`` reads the hand-off constraint files with OpenROAD's timer, and ``make
  power-kinds`` gives the sign-off's power by memory kind.
* The README picture shows the memories, the logic cells and the straps apart.

The memories by kind are key, result and free list, in that order.

The function, ports, timing targets, outline, pin plan, scan chain pins, locked bench, model and limits of
release 2.2 apply unchanged, and the abstract is the same file. The cell target is release 2.2's 54,102
plus the 24 gates and 124 for the tree and repair changes, rounded up to 54,250.

================================  ====================================  ====================  ========================================
Target                            Release 2.2 ("Balanced scan chains")  Release 2.3           Limit of release 2.3
================================  ====================================  ====================  ========================================
power at TT on the workload       135.89 mW                             78.38 mW              at most 95 mW
clock network                     5.35 mW                               5.23 mW
registers                         7.21 mW                               7.21 mW
combinational                     4.13 mW                               4.18 mW
memories                          119.20 mW                             61.76 mW
leakage, over all groups          2.74 mW                               2.74 mW
memories by kind                  50.94 / 41.50 / 26.76 mW              33.27 / 23.17 / 5.32
static drop                       2.51% VDD, 2.66% VSS                  1.42% VDD, 1.49% VSS  not above release 2.2's
hold buffers                      592, 57 on memory pins                612, 15 on memory     at most 650, none added on memory pins
standard cells at sign-off        54,102                                54,125                at most 54,250
memory clock lead                 73.4 ps SS, 39.1 FF                   76.0 ps SS, 42.8 FF   release 2.2's aim, hold met at the pins
memory pin hold at FF             +9.6 ps                               +14.0 ps              met without added delay cells
gating setup, 24 memory gates     none                                  +245.9 ps, worst      listed, every one met at SS
1.0 GHz targets, outline, pins    held, abstract of release 2.1         held, same abstract   held, abstract of release 2.2
================================  ====================================  ====================  ========================================

The worst hold at FF is +4.7 ps, against +7.3 ps in release 2.2, on a scan link whose capture clock the
sign-off's extraction makes 8.1 ps later than the flow's (run record "Memory clock gate trials"). The
change review is in the Azulite-HLE Design Review, section Release 2.3 change review (R32 to R34).

Release 2.2
===========

Release 2.2 balances the scan chains of release 2.1 and hands off constraints that read on their own.
Its layout is that of commit b360fa3, which the run "Balanced scan chains" rebuilt from a clean clone
with ``make signoff SIGNOFF_ARGS=--record``. That run ended in SIGNOFF PASS with 28 checks and every own
check passed, and ``signoff run signoff/azulite_hle.toml --release`` on the same build ended in SIGNOFF PASS
with 29, the record among them.
Release 2.2 is commit 9589e21, which adds the run records and documents and changes no stage of the
flow. CI (``.ci/run``) passed all eight steps on 9589e21 in a clean clone with an empty HOME, in 12.5
minutes, and before that on c689d6b, which has the scan chains, the own scan checks and the first form of
the ECO stage, in 23.0 minutes with a sign-off run beside it.

What changed from release 2.1:

* Scan chains 0 and 1 move to clk_pkt. clk_pkt then has four chains (14, 15, 0 and 1 from west to east)
  of 767 and 768 flops, and clk_core has twelve (2 to 13) of 919 and 920. The longest chain holds 920
  flops, so a load takes 9.2 us at 100 MHz against 15.4 us. No chain crosses a clock domain, and 165
  links between leaves have a lock-up latch (138 before).
* The pins of chains 0 and 1 keep their names, edges, layers and positions (x 24.0 to 45.6 um on the
  south edge, next to chains 14 and 15), and the pin plan names them as a group of their own, so the
  abstract is the file of release 2.1, byte for byte. scan_in[0], scan_in[1], scan_out[0] and scan_out[1]
  are timed against clk_pkt in every mode, and the timing models change at those four pins.
* The own scan checks hold the longest chain to 920 flops and each chain to one clock, at placement in
  CI and after the restitch in the sign-off build, and each fails on a bad input.
* The ECO stage mends only the endpoints under its 8 ps hold margin after routing, with one delay cell
  each, in place of the repair over the whole design that inserted 430 buffers in release 2.1. It added
  81 cells (16 on scan inputs, 65 on flop data inputs), run records "Delay cells at the missing
  endpoints" and "Balanced scan chains".
* One hand-off constraint file is written for each mode and corner (func and shift at SS, TT and FF),
  with a second file of the block's internal exceptions for flat timing, and each reads without the
  sign-off command. Every port budget is a number against the clock edge at the block's clock pin, with
  that corner's clock arrival at the register nearest the mean folded in, and the head of the file names
  the corner, the mean and the register.
* ``make check-views`` times the block at each corner in both modes with the project's constraints and
  with the hand-off file, and the port slacks agreed within 0.001 ps. It fails on a file of another
  corner and on a name that matches nothing.
* The RTL, the synthesized netlist, the locked bench and the limits of release 2.0 apply unchanged.

The targets against release 2.1 were these, and every 1.0 GHz target, the outline, the pin plan and the
abstract must hold. The hold buffer target is release 2.1's 926 less the 430 of the repair over the whole
design, plus 150 for the restitched links and their lock-up latches, which are decided again. That gives
646, rounded up to 650. The cell target is 54,418 less the same 430 plus the same 150, which gives 54,138,
rounded up to 54,150.

================================  ====================================  ====================  ========================================
Target                            Release 2.1 ("Hold recovery")         Release 2.2           Limit of release 2.2
================================  ====================================  ====================  ========================================
longest scan chain                1,536 flops                           920 flops             at most 920, at placement in CI and
                                                                                              after the restitch in the sign-off build
scan chains shifted end to end    16 of 16                              16 of 16              16 of 16
hold buffers                      926                                   592                   at most 650
standard cells                    54,418                                54,102                at most 54,150
power at TT on the workload       135.98 mW                             135.89 mW             not above 135.98 mW
clock network                     5.42 mW                               5.35 mW
registers                         7.21 mW                               7.21 mW
combinational                     4.15 mW                               4.13 mW
memories                          119.20 mW                             119.20 mW
leakage, over all groups          2.74 mW                               2.74 mW
hand-off port budgets             one file per mode, which needs the    within 0.001 ps       within 1 ps of the project's
                                  sign-off command's script                                   constraints at SS, TT and FF
1.0 GHz targets, outline, pins    held, abstract of release 2.0         held, same abstract   held, abstract of release 2.1
================================  ====================================  ====================  ========================================

The change review is in the Azulite-HLE Design Review, section Release 2.2 change review (R28 to R31).

Release 2.1
===========

Release 2.1 is commit d31cf55, the 1.0 GHz core speed grade with the hold buffers of release 2.0
recovered. Its layout is that of commit e0f6718, which the run "Hold recovery" rebuilt from a clean clone
with ``make signoff SIGNOFF_ARGS=--record``. That run ended in SIGNOFF PASS with 28 checks and every own
check passed, and ``signoff run signoff/azulite_hle.toml --release`` on the same build ended in SIGNOFF
PASS with 29. Later commits add the run records and documents and change no stage of the flow. CI
(``.ci/run``) passed all eight steps on e0f6718 in a clean clone with an empty HOME, in 23.2 minutes with
a sign-off run beside it.

What changed from release 2.0:

* After global placement each clock gate moves to the centre of the registers that it clocks
  (flow/place.tcl). In release 2.0 the compare-stage gates of B3 and N0 to N3 stood up to 29 um from
  their registers, below one branch net of clk_core that read up to 26 ps later routed than when the
  tree was balanced, and 318 paths missed hold after routing.
* The ECO stage gives each endpoint that stays under its 2 ps hold margin one delay cell in front of its
  pin, and legalizes only the new cell.
* The clock tree stage reports setup and hold before any repair, and ``make clock-gates`` lists the
  clock gates against their registers and the hold buffers by the gate of the register that each serves.
* The RTL, testbench, limits, constraints, outline, pin plan and abstract are those of release 2.0.

Release 2.1 met its three targets against release 2.0:

======================================  ======================  ======================  =================
Figure                                  Release 2.0             Release 2.1             Target
======================================  ======================  ======================  =================
hold buffers                            2,352                   926                     at most 1,100
on scan inputs, data, memories, other   181, 1,852, 168, 151    133, 666, 98, 29
standard cells                          55,920                  54,418                  at most 54,700
power at TT on the workload             136.11 mW               135.98 mW               at most 136.11 mW
clock network                           5.49 mW                 5.42 mW
registers                               7.21 mW                 7.21 mW
combinational                           4.21 mW                 4.15 mW
memories                                119.20 mW               119.20 mW
leakage, over all groups                2.73 mW                 2.74 mW
======================================  ======================  ======================  =================

A first layout also let the tree builder copy gates whose registers stand in two places. It signed off
with 569 hold buffers and 54,500 cells but drew 137.18 mW, because each copy brings the clock ungated to
a gate of its own, so the copies were dropped (run records "Clock gates at their registers" and "Copies
of clock gates"). Every other figure of release 2.1 is in the run record "Hold recovery".

Open at release 2.1: the ECO stage's repair over the whole design inserted 430 of the 926 hold buffers
for three endpoints, the clk_pkt chains stayed 1,535 and 1,536 flops long, and the power target was met
by 0.13 mW, less than the memory power estimate and the missing glitch power leave uncertain. The seven
mutant survivors are those of release 2.0.

Release 2.0
===========

Release 2.0 is commit 40ce905, the 1.0 GHz core speed grade. It was signed off in the run "Signing off
2.0", which rebuilt commit d6ad6f4 from a clean clone: ``make signoff SIGNOFF_ARGS=--record`` ended in
SIGNOFF PASS with 28 checks and every own check passed, and the release run on the same build in SIGNOFF
PASS with 29. Its layout is that of commit 7b8e1d7 of the run "Closing 2.0", cell for cell. Later commits
add the bank mutant proof and its wrapper, run it in CI, and add the run records and documents, and none
changes a stage of the flow. CI (``.ci/run``) passed all eight steps on fb4ae7c in a clean clone with an
empty HOME, in 22.4 minutes with a sign-off run beside it. To build it, check out 40ce905 in a clean clone
and run ``make signoff``. Its clock gates stay where the placer puts them.

What changed from release 1.2:

* clk_core runs at 1.0 GHz (1000 ps) in the functional mode. The sign-off limits, the bench's period and
  the sustained rate of 1,000 M lookups/s follow it. The function, ports, formats, registers and cycle
  counts are those of release 1.2.
* The memory power for the drop analysis is 3.53, 2.36 and 1.18 mW per key, result and free-list memory,
  the 850 MHz estimate scaled by 1000/850.
* The update lock is part of rtl/, model/ and tb/, and eco/ and the ECO's rules left the main line.
* The request FIFO has 16 words instead of 8, so that its loop is covered at the worst phase of the two
  clocks with a late synchronizer (Azulite-HLE Design Specification, section FIFO loops at a 1:1 clock
  ratio). The own throughput check runs the workload at 0.99 and 1.01 ns, and at 1.00 ns with one more
  synchronizer stage.
* The end of an age epoch is computed a cycle ahead, and the update bus selects its winner by the
  arbiter's pick before the enable. Both keep the behaviour cycle for cycle, and both cut the worst paths
  of the 1.0 GHz trial (run record "Trial at 1.0 GHz").
* Each Gray pointer crossing is bounded to 500 ps from its launching clock pin.
* The locked testbench's lock run waits for the stall at its second core reset with the lock set, as its
  reset_core run does, and three assertions in the packet interface and the walkers hold out the states
  in which three surviving mutants would show. Synthesis ignores them.
* The layout is new, in the same outline and pin plan, and the abstract is the same file as release
  1.2's rebuilt from its commit. The spare cells are placed again and none is used.

The RTL of release 2.0 is frozen at commit 81a7d5d. Placed at that commit, the worst clk_core slack at SS
with ideal clocks was -36.0 ps, within 5% of the period (run record "Trial at 1.0 GHz"). Commit d6ad6f4
later added the three assertions, which synthesis ignores, so the synthesized netlist is the same. The
outline stays that of the RTL freeze of release 1.0, and the starting utilization is 49.0% with the
16-word request FIFO.

=========================================  ==========================================
Figure ("Closing 2.0", "Signing off 2.0")  Release 2.0
=========================================  ==========================================
setup at SS, clk_core / clk_pkt            +90.6 / +225.8 ps
shift setup                                +365.4 ps
hold at FF                                 +8.9 ps
static drop, VDD / VSS                     2.51% / 2.66%
power at TT on the workload                136.11 mW
standard cells                             55,920, 516 spare, 2,352 hold buffers
bench, gate-level runs                     12 of 12, 24 of 24
coverage, lines / branches                 99.76% / 98.49%
mutants, all / control                     26 of 30 / 17 of 20
=========================================  ==========================================

Open at release 2.0: the hold buffers doubled against release 1.1, 1,687 of them added after routing for
bank N3's compare stage, the clk_pkt chains grew to 1,535 and 1,536 flops, and the cells stood over
50,000. Release 2.1 addressed the hold buffers.

Release 1.2
===========

Release 1.2 is commit 7de928f, the 850 MHz grade with the update lock, made as a metal-only ECO on the
layout of release 1.1. It was signed off in the run "Update lock ECO" on the build files of commit
f577d56: the sign-off of release 1.1's rebuilt layout ended in SIGNOFF PASS with 28 checks, that of the
ECO's configuration (azulite_hle_eco1) with 29, frozen among them, and the ECO's release run with 30.

What changed from release 1.1:

* The update lock, the configuration register UPDATE_LOCK at address 3 and the status LOCKED (6), as the
  Azulite-HLE Interface gives them in its section Update lock.
* The change lives in eco/ of commit 7de928f, which holds patches of the RTL, the reference model and the
  testbench that make applies to a copy, and the ECO's scripts. rtl/, tb/ and model/ are those of release
  1.1.
* The layout is release 1.1's with 30 spare cells connected and 68 nets rerouted. Twelve metal and via
  masks differ, and M1, V0 and every base layer are equal. The abstract is the same file, and scan chain
  5 holds one flop more (789), the lock.
* Setup at SS on clk_core fell by 0.6 ps, to +119.5 ps, with clk_pkt at +135.4 ps. Hold is unchanged.

To build it, check out 7de928f in a clean clone and run ``make signoff``, which builds release 1.1 and
then the ECO. It is judged by the limits of its own commit, not by the 1.0 GHz limits of release 2.0. In
the run "Closing 2.0" it was rebuilt this way to GDS and views. The ECO's register comparison stopped
twice while other runs shared the machine, because the equivalence checker left points undecided after
the expected difference, and it passed on the third try with less beside it. Give the build a quiet
machine.

Release 1.1
===========

Release 1.1 is commit 37e036b, signed off in the run "Closing 1.1" on the build files of commit e34cfb2
with SIGNOFF PASS and 28 checks. Its release run on the same build ended in SIGNOFF PASS with 29.

What changed from release 1.0:

* Every signal pin stands at a fixed place of the pin plan, in bit order, and holds from release to
  release. The placement check of CI fails on a pin off its edge, layer, order or position.
* 516 spare cells in 43 groups (gates, a scan flop and tie cells each) allow a fix in the metal layers
  only.
* Each memory clock is fed so that it leads its bank registers at FF as well as at SS, and the memory
  pins take 48 hold buffers instead of 526. ``make memory-leads`` prints the leads at SS, TT and FF.
* The RTL holds the assertion one_free_at_a_time beside the release arbiter. It adds no logic, and the
  synthesized netlist is the same as in release 1.0.
* Timing moved with the new placement: setup at SS fell from +177.4 to +120.1 ps on clk_core and from
  +153.2 to +135.4 ps on clk_pkt, and hold at FF rose from +8.5 to +9.0 ps. The timing models changed
  with it.

It builds from a clean clone of its commit with ``make signoff``, as its closing run did. No later run
record repeats that build.

Release 1.0
===========

Release 1.0 is commit 8d82567, signed off in the run "Closing" on commit 3f9056c, whose release run also
ended in SIGNOFF PASS (29 checks). Setup at SS was +177.4 ps on clk_core and +153.2 ps on clk_pkt, and
hold at FF +8.5 ps. Its pins were placed by the pin placer from each placement, and it has no spare
cells. It builds from a clean clone of its commit with ``make signoff``, and no later run record
repeats that build.

The RTL of release 1.0 was frozen at commit 59641f6, which also fixed the outline that every later release
keeps: a die of 290.79 x 193.86 um (56,372.5 um2), a 3:2 outline, with a core of 286.47 x 189.54 um and a
starting utilization of 47.9%.
