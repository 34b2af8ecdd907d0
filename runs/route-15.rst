Long clock nets spaced at the top (route-15)
============================================

Run route-15 is ``make signoff THREADS=6`` in a clean clone at commit f18b517 with an empty build
folder. Against route-14 it adds one change to the top (commit f18b517): before global routing,
every clock net whose pins span 40 um or more is given a non-default rule with double spacing on
M4 to M7 (94 nets). The tile is unchanged and came out identical to route-14's, and the top's
placement and tree are route-14's, since the change acts only from global routing on.

Cause and fix
-------------

In route-14 the top's registers lay 48.8 ps apart after the tree and 64.9 ps on the routed
database, over the 60 ps aim. The trace in ``route-14.rst`` found the growth on long clock nets,
which the tree builder and the gate balancing see only as estimates: routed, nets of 40 um or
more carried 1.05 to 1.21 times their estimated wire capacitance, and the write skid gate's root
net 1.86 times, mostly as coupling to neighbouring signal wires. Two trials that moved late gates
up the tree spread the registers further. Spacing the long clock nets keeps the tree as it was
balanced and makes the routed wires carry about what the estimates gave them (trial route-14c,
which this run repeats from a clean build).

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +84.8       +45.8       +15.8         +11.7
route-14   +84.8       +45.8       +39.8         +36.0
=========  ==========  ==========  ============  ==========

All four margins hold at both levels. The spacing costs the top 24 ps on the global routes and
after extraction, and leaves 0.8 ps over the global-route margin.

Layout figures
--------------

=================================  ==============  ==============
Top                                route-14        route-15
=================================  ==============  ==============
Cells (routed, no fill or taps)    92,658          94,183
Hold buffers                       20,248          21,540
Flip-flop output buffers           2,494           2,489
SLVT share                         15.17%          13.81%
Mean clock arrival, SS / FF        457.0 / 285.2   450.1 / 281.5
Register spread routed, SS / FF    64.9 / 52.8     54.5 / 42.2
Register spread after the tree     48.8 / 39.4     48.8 / 39.4
Routed setup SS / hold FF (flow)   +4.6 / +15.0    +5.3 / +15.6
=================================  ==============  ==============

The routed register spread is within the 60 ps aim at both corners. The write skid gate's
registers stand 16.8 ps after the mean (466.9 against 450.1 ps; 29.2 ps in route-14). The
earliest register is ``u_spine.write_valid[2][2]`` (420.6 ps), the latest
``u_spine.north[2][2][15]`` (475.0 ps).

Project checks
--------------

================  ========================================================================
Check             Result on route-15
================  ========================================================================
Stage margins     tile and top pass (above)
Flat timing       SS setup +5.3 ps (boundary +11.6 ps), FF hold +10.8 ps (boundary +35.5 ps):
                  pass
RC correlation    tile 0.75% and 5.08%: pass; top 1.58% and 16.97%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 13.81%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 450.1 ps, spread 54.5 ps at SS routed (42.2 ps at FF): within the aim
Regression        21 benches, four-state check included: pass
================  ========================================================================

Sign-off
--------

Both recorded runs passed, signoff-tile-15 (28 items, the tile's figures of signoff-tile-14, as
the tile is identical) and signoff-top-15 (29 items, ``runs/signoff-top-15.txt``). The figures
they wrote are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 871 s
   PASS  slack        36 of 36 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 6833 s
   PASS  drc          3 of 3 items passed, 8165 s
   figures: ... setup_slack_ns=0.009176 hold_slack_ns=0.014035 ...
   SIGNOFF PASS twa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============  ==============
Top, sign-off                     signoff-top-14  signoff-top-15
================================  ==============  ==============
Setup at SS / hold at FF          +13.1 / +12.2   +9.2 / +14.0
Port registers from the mean, SS  29.7 ps         17.8 ps
Clock pin slew at TT              25.0 ps         23.5 ps
IR drop, worst rail               1.06%           1.01%
Power at TT, workload             450.8 mW        451.5 mW
Mutants caught, all and control   28/30, 15/20    28/30, 16/20
DRC violations (584 windows)      0               0
================================  ==============  ==============

The mutant item found control mutant 113 equivalent by its own proof, as the release run of
route-14 did, so 16 of 20 control mutants were caught. ``make signoff`` as a whole ends with a
failure, because the top's RC correlation fails.

Not checked
-----------

The floorplan check and ``make handoff`` were not run on route-15, and no release run was made.
CI run ci-15, a clean clone of commit bd42d84 with an empty ``HOME``, passed all 26 parts in
1,695 s, the floorplan check among them.
The top's DRC covers the deck's sample of 584 of 2,920 windows.
