Port skew met, slew missed at the top (route-13)
================================================

Run route-13 is ``make signoff THREADS=6`` in a clean clone at commit 23c2176 with an empty build
folder. It carries the scan pins' 100 ps functional budget and the 20 ps hold margin before routing
again (commit dc2ac9b), and places each of the top's clock gates beside the first buffer it drives
after the tree's leaves are moved (commit 23c2176), the fix for route-12's port skew. The tile is
unchanged. The run was cut short by a shutdown of the machine while the top's sign-off run was in
its later items, so the top has no complete sign-off run and no verdict; the items below are those
that had reported.

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +76.0       +42.9       +29.6         +34.9
=========  ==========  ==========  ============  ==========

All four margins hold at both levels.

Clock
-----

``make clock-report`` puts the top's registers 50.5 ps apart at SS and 41.8 ps at FF on the routed
database (60 ps aim; 84.4 ps at SS in route-12). The 264 operand registers behind
``u_west.g_operand[7].u_gate``, 57.8 ps late in route-12, arrive at 452 to 474 ps against a mean
of 459.4 ps.

Project checks
--------------

================  ========================================================================
Check             Result on route-13
================  ========================================================================
Stage margins     tile and top pass (above)
Flat timing       pass
RC correlation    tile 0.75% and 5.08%: pass; top 0.92% and 13.34%: FAIL (5 paths over 10%,
                  register to tile-pin paths from the west band)
Scan shift        pass at both levels
SLVT share        pass at both levels
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       pass
Clock report      pass (above)
Regression        pass
================  ========================================================================

Sign-off
--------

The tile's recorded run passed (SIGNOFF PASS, 28 items). The top's run had passed its slack item
(36 of 36) and, among others, IR drop, routing, LVS and power, and failed its electrical item:

.. code-block:: text

   slew/func/SS: 17 pins over the limit, worst remap17041/A2 0.4374 ns (at most 0.32)
   slew/func/TT: 1 pin over; the shift mode reads the same pins

The loads are spine gates at x = 138 um whose drivers are west band input registers
(``SDFHx2`` outputs at x = 41 um) with no buffer between. Their global routes already go round
the west band's blocked area (net ``_03914_``: 229 um global route, 201 um routed, 40 fF), which
no repair before routing saw as a limit. The routed repair (three rounds) found 30 pins past their
limit after routing and ran out of rounds with 17 left; its third round kept 521 of its changes.

Trials after the run
--------------------

Each trial rebuilt route-13's layout in a work tree with one change, at the same thread count up
to the tree, and was judged by the flow's own slew report on the routed database and, where it
got that far, by ``signoff run --only electrical,slack``.

============  ======================================================  ===========================
Trial         Change                                                  Result
============  ======================================================  ===========================
route-13b     slew and load repaired on the global routes, 20%        8,224 buffers; setup after
              margin, before the timing repair                        global route -9.6 ps (15 ps
                                                                      margin missed)
route-13c     the same at no margin                                   20,972 buffers, because the
                                                                      repair then keeps room of
                                                                      its own for the routes;
                                                                      stopped
route-13e     the routed repair's own extra rounds for limits         46 rounds, 30 minutes,
                                                                      setup +35.1 to +6.6 ps; one
                                                                      pin left (21% over)
route-13f     six routed repair rounds in place of three              11 pins over at sign-off,
                                                                      worst remap17041/A2 0.438 ns
route-13g     a kept buffer beside each flip-flop whose output        margins +84.8, +41.1, +20.4,
              spans over 70 um, at placement (1,915 outputs)          +42.8 ps; 24 pins left over
route-13h     the same over 50 um (3,506 outputs)                     setup after global route
                                                                      +7.7 ps (15 ps margin
                                                                      missed); stopped
route-13i     route-13g with the buffering repeated after each        margins +84.8, +45.8, +39.8,
              timing repair before routing (commit 0949c4a)           +36.0 ps; sign-off's
                                                                      electrical and slack items
                                                                      pass (+13.1 / +12.2 ps)
============  ======================================================  ===========================

In route-13g every pin left over is the input of a gate that the setup repair at placement had
rebuilt at the spine, after the buffering, on a west band flip-flop's output (for example
``remap18731``, placed at x = 140 um, driven from x = 41 um). Commit 0949c4a therefore buffers
such outputs after each stage's timing repair too, at placement, after the tree and on the global
routes; run route-14 judges it.
