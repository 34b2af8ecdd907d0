Late west band clock branches (route-19)
========================================

Run route-19 is ``make signoff THREADS=6`` in a clean clone at commit 5d00782 with an empty build
folder. Against route-18 (``route-18.rst``) it adds one change to the top's routed repair stage
(commit 5d00782). The tile and the top up to detailed routing are route-18's, rebuilt identical.

Cause and fix
-------------

Route-18's top sign-off put 67 of the west band's operand input registers more than 37.05 ps after
the mean clock arrival at SS, up to 39.8 ps, and the project's clock report read 41.6 ps. After the
tree the gates' branches met the mean. On the global routes their clock nets grew, for example the
net above operand gate 3's leaf from 30.0 to 37.0 fF, as the repairs' new cells in the west band
pushed them round. Before the routed repair, every clock buffer that drives other buffers below a
west band gate whose registers stand more than 25 ps after the mean now becomes a ``BUFx12f``, and
the changed cells are legalized and routed. On route-18 that touched 23 buffers below ten gates.

Trials on route-18's routed database, its tree, or its placement:

===========  ===============================================================  ==============
Trial        Change                                                           Latest port
                                                                              register
===========  ===============================================================  ==============
route-18     none                                                             +41.6 ps
route-19a    gates balanced again on global routes, before the repairs         +60 ps
route-19b    every clock net held within 10% of its first global route         no change
route-19c    the router's routed tree repair (its round was taken back)        no change
route-19d    west band gates aimed 20 ps early at the tree stage               +63.7 ps
route-19e    every buffer of the late branches and the gates' drivers          +43.0 ps
route-19f    inner buffers of the late branches, ``BUFx12f`` (kept)           +35.7 ps
route-19g    as 19f with ``BUFx16f`` and a 20 ps limit                        +38.7 ps
===========  ===============================================================  ==============

The figures are the project's clock report on extracted wires at SS. Route-19a tapped no gate
higher and delayed 42 early ones. Route-19d moved ten west band gates to the net above their
leaves, which then came later under the added load, and it cost the tree margin (+34.3 ps) and
the global-route margin (a tile output net detoured, -107.7 ps). In route-19e the larger leaves
loaded the buffers above them.

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +75.1       +40.8       +4.8          +5.8
route-17   +61.3       +28.0       -3.3          +16.7
=========  ==========  ==========  ============  ==========

The top misses the global-route margin, on the write inputs, so ``make margins`` fails. Its cause
and the trials are in ``route-18.rst``.

Layout figures
--------------

=================================  ==============  ==============
Top                                route-17        route-19
=================================  ==============  ==============
Cells at synthesis                 50,981          51,005
Cells (routed, no fill or taps)    96,319          93,672
Hold buffers                       21,580          18,637
Flip-flop output buffers           2,395           2,399
SLVT share                         13.63%          13.89%
Mean clock arrival, SS / FF        486.7 / 300.7   463.6 / 280.0
Register spread routed, SS / FF    51.7 / 41.6     70.2 / 60.1
Register spread after the tree     41.9 / 33.7     56.7 / 45.1
Routed setup SS / hold FF (flow)   +4.0 / +11.8    +3.6 / +10.2
=================================  ==============  ==============

Project checks
--------------

================  ========================================================================
Check             Result on route-19
================  ========================================================================
Stage margins     tile passes; top misses the global-route margin (+4.8 ps): FAIL
Flat timing       SS setup +4.1 ps (boundary +12.0 ps), SS hold +37.7 ps, FF setup
                  +189.9 ps, FF hold +7.0 ps (boundary +39.7 ps): pass
RC correlation    tile 0.75% and 5.08%: pass; top 0.80% and 12.32%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 13.89%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 463.6 ps, spread 70.2 ps at SS routed (60.1 ps at FF): over the aim
Regression        21 benches, four-state check included: pass
================  ========================================================================

The RC correlation compares the routed database before the routed repair, so it is route-18's:
``u_west.in_data[35]`` and ``[176]`` to the operand pins of tile 4, estimated 12% fast, because
their nets lie on M6 and M7 on the global routes and drop to M2 to M5 when routed.

Sign-off
--------

Both levels passed sign-off. The tile's run in ``make signoff`` passed with 27 items, the tile of
route-17 again (``runs/signoff-tile-19.txt``). The top's run there was killed by the system for lack
of memory after 8 minutes, while the CI trial ci-19, the tile's release run and flat timing sessions
for the integration notes shared the machine, so ``make signoff`` reported it as failed. The same
command, run again alone in the same checkout, passed with 29 items in 75 minutes
(``runs/signoff-top-19.txt``). The clone stood where the lock folder is not found, so the tile's
recorded run lists ``lock`` as not applicable. ``signoff lock`` in the same checkout passed, and the
top's recorded run and the tile's release run compared the lock and passed it. The figures of both
recorded runs are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 541 s
   PASS  slack        36 of 36 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 3510 s
   PASS  mutants      2 of 2 items passed, 3996 s
   PASS  drc          3 of 3 items passed, 4457 s
   figures: ... power_mw=456.11 period_ns=0.741 setup_slack_ns=0.004024 hold_slack_ns=0.009641 ...
   SIGNOFF PASS twa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============  ==============
Top, sign-off                     signoff-top-17  signoff-top-19
================================  ==============  ==============
Setup at SS / hold at FF          +15.8 / +12.4   +4.0 / +9.6
Port registers from the mean, SS  28.4 ps         34.6 ps
Clock pin slew at TT              26.1 ps         26.0 ps
Worst pin slew at SS (320 ps)     287.3 ps        231.9 ps
IR drop, worst rail               0.86%           0.94%
Power at TT, workload             457.0 mW        456.1 mW
Mutants caught, all and control   28/30, 16/20    29/30, 16/20
Line and branch coverage          99.1%, 98.8%    99.1%, 98.8%
DRC violations (584 windows)      0               0
================================  ==============  ==============

The port registers' figure is ``u_west.in_data[926]`` at 512.8 ps against a mean of 478.3 ps;
route-18's run read 39.8 ps for the same register. The holds run now catches mutant 9, so the
survivors are 2, 90, 96, 99 and 113 (``mutants-top-survivors.rst``). ``make signoff`` as a whole
ends with a failure, because the top's global-route margin and RC correlation fail.

Hand-off and release runs
-------------------------

``make handoff`` on route-19's databases wrote all 26 views and read every port's times back
unchanged. Read back with the netlist and SPEF, the top gives +4.1 ps of setup at SS and +10.5 ps of
hold at FF, and the tile +24.1 ps and +16.1 ps. The tile's release run (``signoff run
signoff/twa_tile.toml --release`` in the same checkout) passed with 29 items, its figures equal to
the record. The top's release run passed with 30 items in 58 minutes, its figures equal to the
record as well (``runs/signoff-top-19-release.txt``). Release 1.2 is declared at commit 5d00782.

Not checked
-----------

The floorplan check was not run on route-19 itself. CI run ci-19 (commit 5d00782), a clean clone
with an empty ``HOME``, passed all 26 parts in 2,110 s, the floorplan check among them. The top's
DRC covers the deck's sample of 584 of 2,920 windows. The integration notes' mean clock arrivals
and ``scan_en`` window were measured with scratch timing sessions on route-19's databases, which
are not part of the project's checks.
