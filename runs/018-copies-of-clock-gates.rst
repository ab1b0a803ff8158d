Copies of clock gates
=====================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt commit c34d489 from a clean clone, with each
clock gate moved to its registers and the tree builder's copies of gates (run record "Clock gates at
their registers"). It ended in SIGNOFF PASS with 28 checks, and every own check passed, in 58.6
minutes. Two of the three targets of release 2.1 were met and one was missed:

===========================================  ===========  ===========  =====================
Figure                                       release 2.0  this run     target of release 2.1
===========================================  ===========  ===========  =====================
hold buffers                                 2,352        569          at most 1,100
standard cells                               55,920       54,500       at most 54,700
power at TT on the workload                  136.11 mW    137.18 mW    at most 136.11 mW
clock network                                5.49 mW      6.59 mW
registers                                    7.21 mW      7.20 mW
combinational                                4.21 mW      4.19 mW
memories                                     119.20 mW    119.20 mW
leakage, over all groups                     2.73 mW      2.73 mW
setup, func, SS                              +90.6 ps     +62.6 ps
hold, FF                                     +8.9 ps      +6.5 ps
===========================================  ===========  ===========  =====================

The power groups are the sign-off's, and leakage is part of each group. The sign-off's figures for
each instance put the rise in the clock network: the 569 clock gates drew 0.83 mW against 0.24 mW for
174, and the 699 tree buffers 5.76 mW against 5.26 mW for 943. Each copy brings the clock ungated to a
gate of its own, and 147 of the 395 copies were of the reorder entries' gates, whose registers load
about once in 32 requests. The hold buffers saved 0.08 mW.

Attempts
--------

Two layouts were built from the same placement through the ECO stage, with 4 threads, and their power
was read with ``signoff run --only power``.

* Copies of the banks' 24 pipeline gates alone, with every other gate held by set_dont_touch while the
  tree was built: 118 copies. Hold after routing missed at 3 endpoints by up to 6.9 ps, and the ECO
  stage's repair then added 576 cells. The result had 1,146 hold buffers and 54,808 cells, with
  135.99 mW (clock network 5.40 mW).
* No copies at all, the gates moved as before: hold after routing missed at one endpoint by 5.4 ps,
  setup was +68.9 ps on clk_core and +96.1 ps on clk_pkt, and the ECO stage's repair added 430 cells.
  The result had 926 hold buffers and 54,418 cells, with 135.98 mW (clock network 5.42 mW, registers
  7.21, combinational 4.15, memories 119.20, leakage 2.74).

Only the second met all three targets, so commit 1b7db79 builds the tree without copies and commit
e0f6718 drops the hook that asked for them. The run "Hold recovery" signs that layout off.

In both attempts the ECO stage's repair over the whole design inserted several hundred buffers for
three or fewer endpoints: in the second, the repair reported three endpoints under hold and inserted
430 hold buffers. A delay cell for each such endpoint, as the stage already gives to endpoints left
under its margin, would have served with a handful. That change was not made for release 2.1.
