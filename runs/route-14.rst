Slew limits mended at their cause (route-14)
============================================

Run route-14 is ``make signoff THREADS=6`` in a clean clone at commit 0949c4a with an empty build
folder. Against route-13 it adds one change to the top (commit 0949c4a): every flip-flop output
whose wire spans over 70 um gets a buffer beside the flip-flop, kept from later repair, at
placement before and after the setup repair, after the tree's repair and on the global routes.
The tile is unchanged and came out identical to route-10's.

Cause and fix
-------------

Route-13's top sign-off missed its slew limit on 17 spine gate inputs (worst ``remap17041/A2``,
0.437 ns against 0.32). Each was driven by a west band input flip-flop, about 100 um to the west,
over a routed wire of about 200 um and 40 fF. Scan flip-flops are never resized, and an SDFHx2
output reaches 320 ps of slew at about 37 fF. No repair before routing saw a limit on these nets,
and the routed repair could not route its buffers for them in three rounds. The trials in
``route-13.rst`` ruled out repairing limits on global routes (the global-route margin failed) and
more routed repair rounds (30 minutes, setup from +35 to +7 ps, one pin left). Buffering at
placement alone left 24 pins, all on gates that the setup repair had rebuilt at the spine after
the buffering, so the buffering is repeated after each timing repair before routing.

In this run the buffering took 1,915 outputs at placement, 459 after the placement's setup repair,
109 after the tree and 11 on the global routes. The routed repair ended with no pin past its
library's limit (route-13 ended with 17 of 44); it still reports its own aims for hold and for
limits less their margins as not reached after its three rounds. The same layout, built first in
a work tree (trial route-13i), passed sign-off's electrical and slack items (setup +13.1 ps, hold
+12.2 ps).

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +84.8       +45.8       +39.8         +36.0
route-13   +76.0       +42.9       +29.6         +34.9
=========  ==========  ==========  ============  ==========

All four margins hold at both levels (``make margins``).

Layout figures
--------------

=================================  ==============  ==============
Top                                route-10        route-14
=================================  ==============  ==============
Cells (routed, no fill or taps)    82,026          92,658
Hold buffers                       14,150          20,248
Flip-flop output buffers           none            2,494
SLVT share                         21.55%          15.17%
Mean clock arrival, SS / FF        489.4 / 300.0   457.0 / 285.2
Register spread routed, SS / FF    67.6 / 47.1     64.9 / 52.8
Register spread after the tree     52.9 / 34.1     48.8 / 39.4
Routed setup SS / hold FF (flow)   +15.7 / +10.1   +4.6 / +15.0
=================================  ==============  ==============

The routed repair gave up setup slack for slew: +36.2 ps before it, +4.6 ps after its three
rounds in the flow's two-corner session. The hold buffers follow the 20 ps hold margin before
routing (route-12 had 20,376). The routed register spread, 64.9 ps at SS, is over the 60 ps aim
again (50.5 ps in route-13); the earliest register is ``u_spine.write_valid[2][2]`` (424.2 ps), the
latest the skid register ``u_west.skid_data[168]`` (489.1 ps). The 132 registers behind
``u_west.g_skid[1].u_gate`` grow most from the tree to the routed database (latest 472.0 to
489.1 ps), and the ungated registers' earliest moves from 430.1 to 424.2 ps. That gate's wire to
its first buffer is 1.1 um, so unlike route-12 the delay grows in the buffers below it or in the
tree above it.

Clock spread trace
------------------

The clock path to ``u_west.skid_data[168]`` was reported with the tree's database on placement
estimates and with the routed database on extracted wires, both at SS in one-corner sessions
(scratch scripts, not kept). Its arrival grows by 17.3 ps, spread over every level from the leaf
buffer that feeds the gate down:

=======================================  =================  =================  ========
Part of the clock path (capture, SS)     after the tree     routed             growth
=======================================  =================  =================  ========
Tree down to the gate's clock pin        351.2 ps           355.9 ps           +4.7 ps
Clock gate ``ICGx2``                     27.2 ps            29.2 ps            +2.0 ps
Gate's root buffer ``BUFx10``, 8 leaves  29.1 ps (18.0 fF)  32.8 ps (27.3 fF)  +3.7 ps
Root buffer's wire to the leaf           4.3 ps             7.6 ps             +3.3 ps
Leaf buffer ``BUFx6f`` and its wire      26.0 ps            29.7 ps            +3.7 ps
Whole path, clock port to register       438.0 ps           455.3 ps           +17.3 ps
=======================================  =================  =================  ========

Two nets carry it. The gate's root net spans two groups of its registers about 40 um apart (two
of its eight leaves at x = 91 to 95 um, six at 135 to 143 um), with 96 um of routed wire, whose
capacitance is 20.3 fF extracted against 10.9 fF estimated on the same placement (1.86 times).
The gate's own clock comes from ``clknet_leaf_24_clk``, a 136 um net that feeds four clock gates
and three buffers from x = 45 to 133 um, with the skid gate at its far end; its wire capacitance
is 26.3 fF against 18.6 fF (1.42 times). Over all 1,473 clock nets the extracted wire
capacitance is 1.08 times the estimate, and 1.05 to 1.21 times on average in 20 um bands of nets of 40 um or more, so the
tree builder and the gate balancing, which see only the estimates, under-count most the long
nets that this gate sits on. At the end of the tree stage the gate's registers already stand
13.1 ps after the mean (470.5 against 457.4 ps), beyond the balancing's 10 ps tolerance: the last
balancing round left the gate alone, so the repair and legalization after it moved the group.

Balancing on global-route estimates was considered and measured on the same tree: after a
global route of the tree's database, the group stands 18.6 ps after the mean (507.6 against
489.0 ps), between the placement estimate (+13.1) and the routed figure (+29.2), while every
register reads about 32 ps later than routed and the spread reads 74.1 ps. Those estimates would
move the gates by the wrong amounts, so they were not used. Two trials below were made
from this trace.

Trials after the run
--------------------

Each trial rebuilt the top in a work tree with one change, at the same thread count (6). The
first two started from route-14's placement at commit f50fa7a, changed the tree stage and were
judged at the tree stage by ``make clock-report``'s script on placement estimates at SS and by
the stage's own slack; neither change was kept. The third started from route-14's tree at commit
71cfc68, changed global routing and was judged on the routed database.

============  ======================================================  ===========================
Trial         Change                                                  Result at the tree stage
============  ======================================================  ===========================
route-14a     a gate or tile more than 10 ps late that no net above   77 pins moved, mean latency
              matches is moved to the nearest earlier net above and   454.7 to 482.3 ps, spread
              buffered back (``BUFx12f``), in every balancing round,  134.7 ps (48.8 in
              and one more round after the stage's repair, then hold  route-14), setup -7.3 ps
              repair                                                  (35 ps wanted); stopped
route-14b     the same, in the round after the repair only            8 pins moved; skid group
                                                                      +5.1 ps from the mean
                                                                      (+13.1 in route-14), but
                                                                      spread 81.1 ps and setup
                                                                      +29.3 ps; stopped
route-14c     every clock net whose pins span 40 um or more (94       routed spread 54.5 ps at SS
              nets) routed with double spacing on M4 to M7            and 42.2 ps at FF; margins
              (commit f18b517)                                        +15.8 ps on global routes,
                                                                      +11.7 ps after extraction;
                                                                      kept
============  ======================================================  ===========================

In route-14b the balancing moved ``u_tile_5/clk`` from ``clknet_leaf_7_clk`` up to
``clknet_5_5__f_clk``, which also feeds the branch of ``u_east.g_column[0].g_delay[1].u_gate``;
that gate's 128 registers then came 46 ps after the mean (504.5 ps, 456.9 ps in route-14), and
the tile's own pin came later rather than earlier (19.9 ps late before the move, 16.8 ps after).
A pin moved up the tree brings a long wire to a net that feeds many others, and the balancing
judges only the moved pin. Moving clock pins by their timing alone therefore does not serve.

Route-14c leaves the tree as it was balanced and makes the long clock wires carry what the
estimates gave them, by spacing them from their neighbours. In its routed database the skid
gate's registers stand 16.8 ps after the mean (466.9 against 450.1 ps, 29.2 ps in route-14), the
mean moves from 457.0 to 450.1 ps, and the latest register is ``u_spine.north[2][2][15]``
(475.0 ps). The routed gate passes (no router violation, routed setup +5.3 ps and hold +15.6 ps
at FF in the flow's session), and the top's RC correlation reads 16.97% worst and 1.58% mean,
as before. Spacing costs setup on the global routes (+15.8 ps against +39.8 ps in route-14,
with 15 ps wanted) and after extraction (+11.7 against +36.0 ps). Sign-off was not run on the
trial; run route-15, ``make signoff`` at commit f18b517, judges it.

Project checks
--------------

================  ========================================================================
Check             Result on route-14
================  ========================================================================
Stage margins     tile and top pass (above)
Flat timing       SS setup +4.6 ps (boundary +19.5 ps), FF hold +8.6 ps (boundary +30.9 ps):
                  pass
RC correlation    tile 0.75% and 5.08%: pass; top 1.42% and 16.33%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 15.17%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 457.0 ps, spread 64.9 ps at SS routed (52.8 ps at FF): over the aim
================  ========================================================================

The top's worst correlation errors are register paths to the result outputs and to the tiles'
write pins, estimated 12 to 16% fast:

.. code-block:: text

    extracted  estimated    error  startpoint -> endpoint
        165.3      138.3  -16.33%  u_east.res_data[181]$_DFF_P_/QN -> res_data[181]
        197.2      166.9  -15.37%  u_spine.write_data[1][94]$_DFF_P_/QN -> u_tile_5/wr_data[94]
        155.2      131.4  -15.34%  u_east.res_data[81]$_DFF_P_/QN -> res_data[81]

Sign-off
--------

Both recorded runs passed, signoff-tile-14 (28 items, the same figures as signoff-tile-10) and
signoff-top-14 (29 items, ``runs/signoff-top-14.txt``). The figures they wrote are in
``runs/signoff.csv``. The tile's release run after them passed too (29 items,
``runs/signoff-tile-14.txt``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1004 s
   PASS  slack        36 of 36 items passed, 1014 s
   PASS  clocks       16 of 16 items passed, 6949 s
   PASS  drc          3 of 3 items passed, 8014 s
   figures: ... setup_slack_ns=0.013104 hold_slack_ns=0.012237 ...
   SIGNOFF PASS twa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==============  ==============
Top, sign-off                      signoff-top-10  signoff-top-14
=================================  ==============  ==============
Setup at SS / hold at FF           +18.8 / +11.2   +13.1 / +12.2
Port registers from the mean, SS   21.2 ps         29.7 ps
Clock pin slew at TT               30.9 ps         25.0 ps
IR drop, worst rail                0.87%           1.06% (VSS)
Power at TT, workload              449.0 mW        450.8 mW
Mutants caught, all and control    28/30, 16/20    28/30, 15/20
=================================  ==============  ==============

Control mutant 113 (``u_tile_0.core_reset`` stuck at 0 as the condition that clears
``stage_valid``) was not among signoff-top-10's survivors and survives in signoff-top-14 with the
RTL and the benches unchanged. It changes no output (``runs/mutants-top-survivors.rst``): every
core reset lasts at least 88 cycles, and ``stage_valid`` is empty after 9, so no bench can catch
it. Sign-off's own proof found it equivalent in the second run on commit 51449ec and did not
close this time.

``make signoff`` as a whole ends with a failure, because the top's RC correlation fails.
The top's release run (``signoff run signoff/twa_top.toml --release``), made after the
recorded run in the same build, passed with 30 items in 111 minutes, its figures equal to the
record (``runs/signoff-top-14-release.txt``). Its mutant item found control mutant 113 equivalent
by its own proof and drew another in its place, so 16 of 20 control mutants were caught. Commit
0949c4a is therefore release 1.1.

Not checked
-----------

The floorplan check was not run on route-14 (it runs in CI, which passed at commit 8b13655 in
run ci-12 on the same code). The routed register spread was traced at one register of the gate whose registers grow most; trials route-14a and route-14b were judged at the tree stage only and not routed, and route-14c was not run through sign-off. CI run ci-14, a clean clone of commit 71cfc68 (route-14's code with the records of this session) with an empty ``HOME``, passed all 26 parts in 1,646 s. The top's
DRC covers the deck's sample of 584 of 2,920 windows.
