Second west band repair, top global routes (route-18)
=====================================================

Run route-18 is ``make signoff THREADS=6`` in a clean clone at commit d0c2fb6 with an empty build
folder. Against route-17 it carries a second RTL change to the west band after the freeze (commit
b36000e), the top bench case that finds its fault (commits 4d3f386 and 06f03b1) and a new
global-route stage at the top (commits dd79893 and d0c2fb6). The tile is unchanged, and its sign-off
run passed again. The top was synthesized again (51,013 cells in its synthesis report, 51,005 by
sign-off's count), so its placement and tree are new. The top's sign-off run was stopped after an
hour, because its timing session put 67 port registers more than 37 ps after the mean clock arrival.
Run route-19 (``route-19.rst``) repeats the sign-off with the fix.

West band repair
----------------

``wr_ready`` opened one cycle early when a held order break left the west band with a second break
behind it whose tile went idle exactly one cycle later. In the bench case, once every tile is idle,
rows 0 of tiles 4 and 0 and then rows 5 of tiles 4 and 0 (all block 7) are offered back to back.
``wr_ready`` was 1 at edge 25, where row 5 of tile 4 left, while row 5 of tile 0 was held until
edge 26. The write kept in the input register behind a skid entry that stays was counted as held
only while its tile would still be busy two cycles on. It is now counted as held while its tile is
busy in the next cycle. No write was lost before the repair. On the west band of commit 7bbe8c8
the holds run fails twice::

   BENCH FAIL at edge 500: wr_ready 1 before edge 501 (25 from the first write) while the order break to tile 0 row 5 is held
   BENCH FAIL at edge 506: row 6 of tile 4 was taken at edge 25, not at edge 26 where the break to tile 0 leaves

On the repaired band it passes, and so do the eleven other runs of the bench. The case also reads
back every row of block 7 through loads and streams.

Global routes of the new top
----------------------------

The first layout of commit b36000e (trial route-18a, the flow of commit 7bbe8c8) met the placement
and tree margins (+75.1 and +40.8 ps) and missed the global-route and extraction margins (-29.4
and -32.4 ps). Three causes were measured on it:

* The global-route stage's hold repair times the wires of the buffers it adds from their
  placement until they are routed. Once routed, detoured round the west band's pins, the chain
  on ``op_data[223]`` lost 58 ps of setup at SS and gained 13.5 ps of hold at FF.
* Setup repair took none of those buffers out, so input paths kept up to 47 ps of hold slack
  beyond the margin at FF while they missed setup at SS.
* Clock nets that reach clock gates count as leaves and took the signal layers. The 150 um net
  ``clknet_leaf_14_clk`` to a write gate went on M2 and M3, and on global routes the write
  registers behind the gate stood 73 ps after the mean, against 2 ps after the tree (trial
  route-18c).

Commit d0c2fb6 keeps clock nets of 40 um or more on M4 to M7 on both routers, without their
double spacing, adds a second repair round on the global routes with passes that take out hold
buffers no longer needed, and repairs hold to 10 ps there. The trials start from route-18a's tree
and run the global-route and detailed-routing stages at six threads.

==========  =================================================  ============  ==========  =========
Trial       Global-route stage                                 Global route  Extraction  RC worst
==========  =================================================  ============  ==========  =========
route-18a   as in route-17                                     -29.4         -32.4       10.89%
route-18b   second repair round                                -14.0         -47.7       n/m
route-18c   18b, long late nets on M6 and M7                   -1.3          -41.4       n/m
route-18d   18c, long clock nets on M4 to M7, take-out pass    -23.7         not run     n/m
route-18e   18d without the late nets, spacing kept            -3.6          -12.7       8.60%
route-18f   18e without the double spacing                     -3.4          +1.2        9.60%
route-18g   18e, hold to 10 ps on global routes                -6.7          not run     n/m
route-18h   18f, a last take-out pass                          -3.8          not run     n/m
route-18    18f, hold to 10 ps, last take-out pass (d0c2fb6)   +4.8          +5.8        12.32%
route-18i   route-18, gates balanced again on global routes    -69.0         not run     n/m
==========  =================================================  ============  ==========  =========

Notes on the trials:

* route-18c: 1,458 nets of 40 um or more with under 150 ps of slack were kept on M6 and M7, as
  the detailed router lifts late nets there. In route-18d one of them, behind a repair buffer, took
  725 ps of slew to ``u_tile_5/op_data[221]`` (-143.6 ps after the first round), so late nets were
  not kept.
* route-18e: with double spacing the write registers read 39 ps after the mean on global routes
  and 19 ps extracted, because estimates price every wire at the normal spacing. Without it
  (route-18f) both read 32 to 34 ps, and the hold buffers bought on global routes no longer cost
  setup after extraction.
* route-18i: a second gate balance on the global routes tapped no gate higher, and one net to a
  tile pin detoured (-69.0 ps).

In route-18 the margin on global routes is short on the write inputs (``wr_data`` to
``u_west.w_data``), whose registers stand 33 ps after the mean, so that hold at FF and setup at SS
leave no room for 15 ps.

Run route-18
------------

``make signoff`` reproduced route-18 exactly. The project's checks on it:

================  ========================================================================
Check             Result on route-18
================  ========================================================================
Stage margins     tile passes; top +75.1, +40.8, +4.8, +5.8: global route missed, FAIL
Flat timing       SS setup +5.4 ps (at the tile boundary), SS hold +37.7 ps, FF setup
                  +190.5 ps, FF hold +5.8 ps (boundary +39.7 ps): pass
RC correlation    tile 0.75% and 5.08%: pass; top 0.80% and 12.32%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 13.86%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 464.7 ps, spread 77.2 ps at SS routed (60.6 ps at FF): over the aim
Regression        21 benches, four-state check included: pass
================  ========================================================================

The worst RC correlation paths are now ``u_west.in_data[35]`` and ``[176]`` to the operand pins of
tile 4, estimated 12% fast: on global routes their nets lie on M6 and M7, and routed they drop to
M2 to M5.

The tile's sign-off run passed (28 items, the tile of route-17). The top's run was stopped after
an hour, with its slack items written. Its timing session at SS put the mean register arrival at
479.3 ps and 67 of the operand input registers more than 37.05 ps after it, up to 39.8 ps
(``u_west.in_data[926]``, behind operand gate 3), so the port skew item would have failed. The
project's clock report read 41.6 ps for the same register group. The branches below the west
band's gates met the mean after the tree and grew late once routed round the band's hold
buffers. Nothing of the top's run was recorded.

Not checked
-----------

The hand-off views were begun on route-18 and stopped with its sign-off. The top's sign-off
items other than the slack items did not finish.
