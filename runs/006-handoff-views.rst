Hand-off views
==============

The hand-off views were rebuilt from the final database of the build of commit 12bba01
(build/azulite_hle/final), the layout whose DEF the sign-off of the run "Grid and ports" read, and
compared with the block at SS, TT and FF. The run was::

  make handoff check-views fail-views-corner VIEW_DIR=build/handoff_work THREADS=4 \
      -o build/azulite_hle/final/azulite_hle.odb -o build/kit/kit.done

The two ``-o`` options kept make from redoing the final stage and the kit, whose scripts changed in the
same work. The whole chain also ran once into an empty folder, in 80 seconds.

Before this run the timing views were written by a script that ignored the view folder, the abstract
came from the final stage with every M7 strap as a supply pin, and the netlist, parasitics, GDS and
abstract were not in the view folder. The GDS merge left each memory as a reference to a cell that the
stream did not define, so the chip's merge would have found nothing to replace. The hand-off now writes
every view into the view folder, the abstract with supply pins at the sign-off's feed points only, and
the GDS with the three memories as empty cells of their own names. ``make check-views`` times an empty
top around the abstract and each model against the block's netlist and parasitics.

==========================  ========================================  ========================================
Item                        Before                                    After
==========================  ========================================  ========================================
abstract supply pins        41 M7 straps a rail, the full height      35 points a rail, 0.544 um squares at
                                                                      the feed points
memories in the GDS         references without a cell                 empty cells fakeram_256x128,
                                                                      fakeram_256x64, fakeregfile_64x64
views folder                models and constraints                    GDS, abstract, models, SPEF at three
                                                                      corners, netlists, constraints
timing models               not compared                              within 1.3 ps of the block
==========================  ========================================  ========================================

The models themselves came out byte for byte as the last full build wrote them. The comparison applies
the block's functional constraints with the clocks counted at the block's pins in both sessions, because
a top around a model can't see the mean register arrival from which the sign-off counts the budgets.
It prints the worst slack of each stream port group in the block and in the model and the largest
difference over the bits, model less block::

  views: fast     req_data   hold       -57.5     -58.4      -0.9  req_data[153]
  views: fast     resp_data  hold       119.7     120.4      +0.7  resp_data[62]
  views: every model is within 5 ps of the block

=============  =====  ======  ======  ======
Port           Check  SS      TT      FF
=============  =====  ======  ======  ======
req_valid      setup  +0.7    +0.6    +0.7
req_valid      hold   -1.0    -0.9    -0.8
req_data       setup  +0.7    +0.7    +0.7
req_data       hold   -1.0    -0.9    -0.9
resp_ready     setup  +0.7    +0.6    +0.6
resp_ready     hold   -1.0    -0.9    -0.9
req_ready      setup  -1.2    -1.3    -1.1
req_ready      hold   +0.7    +0.6    +0.6
resp_valid     setup  -1.1    -1.1    -1.0
resp_valid     hold   +0.7    +0.6    +0.6
resp_data      setup  -1.2    -1.2    -1.0
resp_data      hold   +0.7    +0.6    +0.7
=============  =====  ======  ======  ======

Differences are in ps, and a positive one means that the model shows more slack than the block. No
figure differs by more than the 5 ps tolerance, and the model is at most 0.7 ps optimistic. The block
sessions also read where clk_pkt reaches its registers on average: 118.8 ps after the pin at SS,
91.7 ps at TT and 77.2 ps at FF. The integration guide derives the boundary's hold margin from these.

``make fail-views-corner`` times the fast model against the slow block, and all 12 figures fail, the
largest by 129.1 ps::

  check: views_slow_req_ready_setup 129.1 5 FAIL
  fail-views-corner: fails as expected (exit 1): check: views_slow_req_valid_setup 99.7 5 FAIL

Three one-off runs on copies of the scripts, which are not kept, decided what the guide tells the chip
team. With the derates taken off in both sessions, the setup and hold of the inputs differed by 10.4 to
19.0 ps, while the clock-to-output figures still agreed. The models' setup and hold arcs therefore hold
the block's own derates, and their delay arcs take the top's. A slow model written with the driving
cells left in the constraints, and a fast model written with both corners loaded, gave the same figures
as the hand-off models. The layout tool's model writer does not show these two faults, which other tools
have shown, and the view script still writes each corner in a session of its own without the driving
cells.

The final stage writes the typical SPEF as a copy of the one extraction, because the kit has one set of
extraction rules, and that was left as it is. The model writer warns that it leaves out exceptions with
``-to``, which here are the bounds on clock-to-clock crossings that no port path takes. The GDS of the
views folder was read back once in KLayout, which found the three memory cells defined and empty. The
sign-off has not read a GDS with these cells yet, and the views were read by the layout tool and its
timer only.
