Limits repaired on global routes (route-17)
===========================================

Run route-17 is ``make signoff THREADS=6`` in a clean clone at commit 6132f96 with an empty build
folder. Against route-16 (``route-16.rst``) it adds one change to the top (commit 6132f96): the
global-route stage repairs slew and load limits again, the scan enable's tree included, before its
timing repairs. The tile and the top's placement and tree are route-16's, rebuilt identical, and
the layout is that of trial route-16d.

Cause and fix
-------------

Route-16's top sign-off failed the slew limit on the scan-enable pin of the west band's upper
write-data clock gate (323.6 ps against 320 ps), which the global-route stage's own report had
flagged at 286 ps, and the port skew (38.4 ps against 37.05 ps on ``u_west.in_data[1511]``). The
limit repair on the global routes brings the enable's worst slew there to 187.3 ps, with no pin
over the 256 ps aim, and the new routes put ``u_west.in_data[1511]`` 31.9 ps after the mean in the
project's clock report (39.8 ps in route-16).

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +61.3       +28.0       -3.3          +16.7
route-15   +84.8       +45.8       +15.8         +11.7
=========  ==========  ==========  ============  ==========

The top misses the tree and global-route margins, for the causes given in ``route-16.rst``, so
``make margins`` fails. The path behind the global-route figure is again ``op_data[1845]`` to
``u_west.in_data[1845]``, whose hold buffers the routed repair leaves in place.

Layout figures
--------------

=================================  ==============  ==============
Top                                route-15        route-17
=================================  ==============  ==============
Cells at synthesis                 50,985          50,981
Cells (routed, no fill or taps)    94,183          96,319
Hold buffers                       21,540          21,580
Flip-flop output buffers           2,489           2,395
SLVT share                         13.81%          13.63%
Mean clock arrival, SS / FF        450.1 / 281.5   486.7 / 300.7
Register spread routed, SS / FF    54.5 / 42.2     51.7 / 41.6
Register spread after the tree     48.8 / 39.4     41.9 / 33.7
Routed setup SS / hold FF (flow)   +5.3 / +15.6    +4.0 / +11.8
=================================  ==============  ==============

Project checks
--------------

================  ========================================================================
Check             Result on route-17
================  ========================================================================
Stage margins     tile passes; top misses the tree and global-route margins: FAIL
Flat timing       SS setup +4.0 ps (boundary +13.2 ps), SS hold +38.0 ps, FF setup
                  +200.2 ps, FF hold +2.2 ps (boundary +43.1 ps): pass
RC correlation    tile 0.75% and 5.08%: pass; top 1.16% and 19.00%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 13.63%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 486.7 ps, spread 51.7 ps at SS routed (41.6 ps at FF): within the aim
Regression        21 benches, four-state check included: pass
================  ========================================================================

The flat timing check is the one of commit 8883114, which fails on any negative slack, and it
passes at both corners. The worst RC correlation path is now ``u_spine.write_valid[1][5]`` to the
write-valid pin of tile 5, whose estimate is 19.00% slower than its extracted delay.

Sign-off
--------

Both recorded runs passed, signoff-tile-17 (28 items, the tile's figures of signoff-tile-14, as the
tile is identical, ``runs/signoff-tile-17.txt``) and signoff-top-17 (29 items, 72 minutes,
``runs/signoff-top-17.txt``). The figures they wrote are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 548 s
   PASS  slack        36 of 36 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 3454 s
   PASS  mutants      2 of 2 items passed, 3788 s
   PASS  drc          3 of 3 items passed, 4339 s
   figures: ... power_mw=457.05 period_ns=0.741 setup_slack_ns=0.015828 hold_slack_ns=0.012397 ...
   SIGNOFF PASS twa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============  ==============
Top, sign-off                     signoff-top-15  signoff-top-17
================================  ==============  ==============
Setup at SS / hold at FF          +9.2 / +14.0    +15.8 / +12.4
Port registers from the mean, SS  17.8 ps         28.4 ps
Clock pin slew at TT              23.5 ps         26.1 ps
Worst pin slew at SS (320 ps)     not recorded    287.3 ps
IR drop, worst rail               1.01%           0.86%
Power at TT, workload             451.5 mW        457.0 mW
Mutants caught, all and control   28/30, 16/20    28/30, 16/20
Line and branch coverage          99.1%, 98.8%    99.1%, 98.8%
DRC violations (584 windows)      0               0
================================  ==============  ==============

``make signoff`` as a whole ends with a failure, because the top's stage margins and RC
correlation fail. The mutant survivors are 2, 9, 90, 96, 99 and 113, the draw having changed with
the RTL (``mutants-top-survivors.rst``).

Hand-off and release runs
-------------------------

``make handoff`` on route-17's databases wrote all 26 views and read every port's times back
unchanged. Read back with the netlist and SPEF, the top gives +4.0 ps of setup at SS and +12.7 ps
of hold at FF, and the tile +24.1 ps and +16.1 ps. The tile's release run (``signoff run
signoff/twa_tile.toml --release`` in the same checkout) passed with 29 items, its figures equal to
the record. The top's release run passed with 30 items in 69 minutes, its figures equal to the
record as well (``runs/signoff-top-17-release.txt``).

Not checked
-----------

The floorplan check was not run on route-17 itself. CI runs ci-16 (commit 6132f96) and ci-17
(commit 99efd93, the records), clean clones with an empty ``HOME``, passed all 26 parts in 1,903 s
and 2,102 s, the floorplan check among them. The top's DRC covers the deck's sample of 584 of
2,920 windows. The integration notes were not brought to route-17, so no release was declared.
