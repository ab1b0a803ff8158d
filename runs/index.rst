Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the macros, and the specification's uncertainties. Before the clock tree the clocks
are ideal. Every slack rests on the macros' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / clk_pkt (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells (besides taps)
     - Area (um2, cells + macros)
   * - :doc:`001-first-synthesis`
     - 4f838d9 with WALKERS 16 and the bit-serial CRC
     - placement
     - -188.2 / +81.6
     - -1,974.9
     - not run
     - not run
     - not run
     - 58,245
     - 25,682 at synthesis
   * - :doc:`002-crc-and-walkers`
     - 526a9bd
     - placement
     - +50.7 / +84.9
     - 0
     - not run
     - not run
     - not run
     - 51,797
     - 26,741
   * - :doc:`003-first-routing`
     - 4a3a115, with the test controls timed against clk_pkt alone
     - detailed routing; extraction refused the shorts
     - +73.6 / +104.6 (flow constraints)
     - 0
     - +2.8 at FF
     - 0
     - 23
     - 60,614
     - not extracted
   * - :doc:`004-first-signoff`
     - 35209c3
     - GDS and the whole sign-off, FAIL on 5 checks
     - +156.2 at SS (both clocks); shift -1,168.9
     - 0 in func
     - +7.0 at FF
     - 0
     - 0
     - 60,135
     - 27,281 (9,491 cells, 17,790 macros)
   * - :doc:`005-grid-and-ports`
     - c6e2fa8
     - GDS and the whole sign-off, FAIL on IR drop only
     - +83.1 / +138.4; shift +750.1
     - 0
     - +7.3 at FF
     - 0
     - 0
     - 61,455
     - 27,420 (9,629 cells, 17,790 macros)
   * - :doc:`006-handoff-views`
     - 12bba01
     - hand-off views of the "Grid and ports" layout, compared with the block
     - not timed again
     - not timed again
     - not timed again
     - not run
     - not run
     - as "Grid and ports"
     - as "Grid and ports"
   * - :doc:`007-grid-on-the-feed-points`
     - 76c1a64, and trials on the placement of "Grid and ports"
     - power grid trials; one routed layout with the sign-off's drop analysis
     - +77.7 clk_core at placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - :doc:`008-hold-at-its-cause`
     - 2805428 to 76c1a64, 4 threads
     - routed layout, the sign-off's slack check
     - +145.2 (worst of both clocks)
     - 0
     - +4.6
     - not recorded
     - not run
     - 52,770
     - not recorded
   * - :doc:`009-closing-on-c34210d`
     - c34210d
     - GDS, views and the whole sign-off: SIGNOFF PASS
     - +148.3 / +153.6; shift +740.6
     - 0
     - +7.6 at FF
     - 0
     - 0 in its windows; 1 marker in a further draw
     - 53,318
     - 26,879 (9,089 cells, 17,790 macros)
   * - :doc:`010-closing`
     - 3f9056c
     - GDS, views and the whole sign-off: SIGNOFF PASS
     - +177.4 / +153.2; shift +731.1
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 53,664
     - 26,944 (9,154 cells, 17,790 macros)
   * - :doc:`011-memory-hold`
     - trial on 6ed4aa0, 4 threads
     - GDS and views; the sign-off's slack, clocks and electrical checks
     - +138.6 / +154.1; shift +733.7
     - 0
     - +9.4 at FF
     - 0
     - 0 (router's check only)
     - 53,463
     - 27,145 by the flow's area report (27,164 for release 1.0)
   * - :doc:`012-closing-1-1`
     - e34cfb2
     - GDS, views and the whole sign-off: SIGNOFF PASS
     - +120.1 / +135.4; shift +724.4
     - 0
     - +9.0 at FF
     - 0
     - 0
     - 53,666 (516 spare)
     - 27,002 (9,212 cells, 17,790 macros)

   * - :doc:`013-update-lock-eco`
     - f577d56
     - release 1.1 and its metal-only ECO to GDS, views and the whole sign-off of both: SIGNOFF PASS
     - +119.5 / +135.4; shift +724.8
     - 0
     - +9.0 at FF
     - 0 in the global route of the 68 touched nets, which does not count the held wires
     - 0
     - 53,666 (516 spare, 30 of them connected)
     - 27,002 (9,212 cells, 17,790 macros)

   * - :doc:`014-trial-at-1-ghz`
     - b44ef31, release 1.2's function at 1000 ps
     - GDS and views, then the whole sign-off: slack passed, bench and the rtl check read newer RTL
     - +98.1 / +106.1 (flow); sign-off +105.6 at SS; placed -322.3 / -1.6
     - 0 after the clock tree
     - +8.1 at FF
     - 0
     - 0
     - 52,659 (516 spare)
     - 27,002 (9,212 cells, 17,790 macros)

   * - :doc:`015-closing-2-0`
     - 7b8e1d7 (RTL freeze 81a7d5d)
     - GDS, views and the whole sign-off: 24 passed, the locked bench's lock run fails
     - +90.6 / +225.8; shift +365.4
     - 0
     - +8.9 at FF
     - 0
     - 0
     - 55,920 (516 spare)
     - 27,693 (9,903 cells, 17,790 macros)

   * - :doc:`016-signing-off-2-0`
     - d6ad6f4, the layout of 7b8e1d7 with the corrected lock run
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - +90.6 / +225.8; shift +365.4
     - 0
     - +8.9 at FF
     - 0
     - 0
     - 55,920 (516 spare)
     - 27,693 (9,903 cells, 17,790 macros)

   * - :doc:`017-clock-gates-at-their-registers`
     - 62619e6, clock gates moved to their registers and copied by the tree builder
     - GDS and views; the sign-off's equivalence, slack and electrical checks alone, which read hold at
       -0.4 ps before the ECO stage's delay cell
     - +57.4 / +80.1 (flow, after routing)
     - 0
     - +0.6 after routing (flow), -0.4 at FF (sign-off); +6.9 (flow) with the delay cell
     - 0
     - 0
     - 54,500 (516 spare)
     - 27,707, the layout of the next run

   * - :doc:`018-copies-of-clock-gates`
     - c34d489, and two layouts beside it through the ECO stage
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed; 137.18 mW against the 136.11 allowed
     - +62.6 / +217.9; shift +347.1
     - 0
     - +6.5 at FF
     - 0
     - 0
     - 54,500 (516 spare)
     - 27,707 (9,917 cells, 17,790 macros)

   * - :doc:`019-hold-recovery`
     - e0f6718
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - +74.6 / +212.4; shift +363.6
     - 0
     - +8.7 at FF
     - 0
     - 0
     - 54,418 (516 spare)
     - 27,597 (9,807 cells, 17,790 macros)

   * - :doc:`020-delay-cells-at-the-missing-endpoints`
     - ae38e44 (margin 5 ps), and the ECO and final stages again with 8 ps
     - GDS and the whole sign-off at 5 ps: SIGNOFF PASS, 29 passed; timing group alone at 8 ps
     - +84.8 / +218.8 at both margins
     - 0
     - +3.8 at FF (5 ps), +7.3 at FF (8 ps)
     - 0
     - 0
     - 54,032 (5 ps), 54,102 (8 ps), 516 spare
     - 27,564 (9,774 cells, 17,790 macros) at 5 ps

   * - :doc:`021-balanced-scan-chains`
     - b360fa3
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - +84.8 / +218.8; shift +361.4
     - 0
     - +7.3 at FF
     - 0
     - 0
     - 54,102 (516 spare)
     - 27,568 (9,778 cells, 17,790 macros)

   * - :doc:`022-memory-clock-gate-trials`
     - 107328c to 164931c
     - four tree trials, two routed trials, one whole sign-off (164931c): SIGNOFF PASS, 28 passed
     - after the tree +64.6 / +83.1 (LVT gates) to +43.9 / +73.7 (flow); signed off +119.7 / +200.3
     - 0
     - +8.0 to +11.0 (flow); +4.7 at FF signed off
     - 0
     - 0
     - 53,914 after the tree to 54,082 routed; 54,053 signed off
     - 27,592 (9,802 cells, 17,790 macros) signed off

   * - :doc:`023-memory-clock-gating`
     - fc18b26
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - +119.7 / +200.3; shift +362.1
     - 0
     - +4.7 at FF
     - 0
     - 0
     - 54,125 (516 spare)
     - 27,597 (9,807 cells, 17,790 macros)

   * - :doc:`024-extraction-correlation`
     - fb16830, then b9649d7 with the corrected hand-off file writer
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed, on both; the view comparison failed at
       resp_valid on fb16830 and passed on b9649d7; the comparison with the sign-off missed 6 of 175 figures;
       release run on d7bb59e SIGNOFF PASS, 29 passed
     - +119.7 / +200.8; shift +362.1
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 54,112 (516 spare)
     - 27,596 (9,806 cells, 17,790 macros)

   * - :doc:`025-sign-off-extraction`
     - fd12b44
     - GDS, views and the whole sign-off: SIGNOFF PASS, 28 passed; every own check passed, the comparison
       with the sign-off put 175 of 175 figures within their limits; release run on 0d158b1 SIGNOFF PASS,
       29 passed
     - +119.7 / +200.2; shift +362.1
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 54,066 (516 spare)
     - 27,593 (9,803 cells, 17,790 macros)
   * - :doc:`026-scan-enable-phase`
     - e3f0105
     - GDS, views and the whole sign-off on release 2.5's layout, byte for byte: SIGNOFF PASS, 28 passed;
       every own check passed, the extra bench fails on the earlier memory gate checks; release run on
       0c73463 SIGNOFF PASS, 29 passed
     - +119.7 / +200.2; shift +362.1
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 54,066 (516 spare)
     - 27,593 (9,803 cells, 17,790 macros)
   * - :doc:`027-clean-checkout`
     - 66984bc
     - GDS, views and the whole sign-off from a clean clone with no build folder, on release 2.5's layout
       byte for byte: SIGNOFF PASS, 27 passed, lock not compared; every own check passed; release run
       on 0f6b5f0 SIGNOFF PASS, 29 passed, lock among them
     - +119.7 / +200.2; shift +362.1
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 54,066 (516 spare)
     - 27,593 (9,803 cells, 17,790 macros)

runs/signoff.csv holds the figures that the sign-off recorded in the run "Clean checkout", written
by ``make signoff SIGNOFF_ARGS=--record``, which are those of the runs "Scan enable phase" and
"Sign-off extraction" unchanged. The
run "Extraction correlation" recorded those of release 2.4
before it, the run "Memory clock gating" those of release 2.3, the run "Balanced scan chains" those of release 2.2, the run "Hold recovery" those of release 2.1, and the run "Signing off 2.0" those of the run "Closing 2.0"
for release 2.0, and the run "Copies of clock gates" and the first sign-off build of the run "Memory clock gate trials"
recorded their own in their clones only. The sign-off compares later runs with it.
