Clean checkout
==============

Release 2.5.2 is release 2.5.1 with ``make signoff`` able to start in a checkout that has no build
folder. The RTL, constraints, flow stages, locked bench, model and limits are unchanged, and so is the
layout.

The failing case
----------------

In a clean clone of commit 7417ef6 with no build folder, ``make signoff`` stopped at its first line::

  /bin/sh: 1: cannot create build/signoff_start: Directory nonexistent
  make: *** [Makefile:171: signoff] Error 2

The recipe writes the time of each phase into build/ for the run-time figures, and its first write
came before any stage had made the folder. Every earlier sign-off build had build/ linked to another
disk, so none met the case. The recipe now makes build/ before it writes there. Releases 2.5 and
2.5.1 carry the same first line, so a clean clone of either needs ``mkdir build`` before ``make
signoff``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` rebuilt commit 66984bc in a clean clone with no build folder,
which the recipe then made inside the clone, with 8 threads::

  PASS  size, structure, design, bench (16 of 16), placement, crossings, coverage, grid, lvs, gatesim
        (24 of 24), macros, mutants, electrical, parasitics, slack (39 of 39), corners, power, drc, equiv,
        ir, exceptions, clocks, constrained, sdc, routing, rtl, goals
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen, antenna, rebuilt, levels, faults, record (16 figures written, not compared)
  SIGNOFF PASS azulite_hle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  correlation: 175 figures within their limits, 0 outside
  remainder: margin 8.2 ps against target 7.3 ps plus remainder, 8.150 ps, PASS
  signoff: 59.5 min in all, flow 12.1, sign-off command 42.3, own checks 5.1

The clone stood in a folder with no locked limits beside it, so this run did not compare the lock. The
release run on the same build, from a clone that has them, compared it. Every own check passed, and each bad-input
target failed as it should. The record wrote the 16 figures of runs/signoff.csv unchanged. The placed,
tree, routed, ECO and final DEF files are release 2.5's byte for byte (md5 d91304b6, 10ad751b,
adfc5d1d, a4f2547b, a4f2547b), so every timing, power, drop and cell figure is release 2.5's, and
coverage (lines 99.76%, branches 98.82%) and mutants (26 of 30, control 17 of 20) are release 2.5.1's.

=====================================  =========================  =========================
Figure                                 Release 2.5.1 (7417ef6)    Release 2.5.2 (66984bc)
=====================================  =========================  =========================
``make signoff`` without build/        stops at its first line    SIGNOFF PASS, 27 passed
final DEF                              a4f2547b (with build/)     a4f2547b
``make signoff`` time, 8 threads       72.3 min                   59.5 min
sign-off command                       53.2 min                   42.3 min
=====================================  =========================  =========================

``signoff run signoff/azulite_hle.toml --release`` then judged the same build in about 46 minutes, from a
clone of the release commit 0f6b5f0, which adds this record and the documents, with the locked limits
beside it::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS azulite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI passed all nine steps on 0f6b5f0 in a clean clone with an empty HOME, in 22 minutes, two more than
its aim, with the release run on the same machine.

Nothing else ran beside the ``make signoff`` build. The sign-off command took 42.3 minutes against 19.4 for release
2.5 and 53.2 for release 2.5.1, and the cause of the spread was not traced.

Not checked
-----------

* No test in CI starts ``make signoff`` without a build folder, since the whole target takes about an
  hour. Only this run shows the case.
* The run was made on one machine. The other faults that a clean checkout might meet elsewhere were not
  looked for beyond this run.
