The release run at one commit
=============================

Run route-10 is ``make signoff THREADS=6`` in a clean clone at commit d8242b2 with an empty build
folder, started again because the machine stopped during route-9's top sign-off run (see the
route-9 record). It builds both levels to GDS, runs the tile's whole sign-off and then the top's,
each with ``--record``, and the project's checks. ``make handoff THREADS=3`` and the release runs
(``signoff run signoff/NAME.toml --release``) followed in the same clone and build folder.

Both layouts came out stage for stage as in route-9: the same slack after every stage, the same
cell counts and the same clock report. The tile is also the tile of route-5, since none of its
inputs changed. The layout took 11 minutes from synthesis to the top's GDS (tile 2 minutes).

Stage margins
-------------

Setup slack at SS after each stage's repair, from ``make margins`` (``build/signoff/logs``):

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +2.6        -54.3       +15.6         +7.3
=========  ==========  ==========  ============  ==========

The tile meets all four. The top misses placement by 57.4 ps and the tree by 89.3 ps. Its worst
paths at both stages are scan wires of about 300 um between the north tiles and the south edge:

.. code-block:: text

   scan_out[25] (output)                 887.0  941.3  -54.3 (VIOLATED)
   scan_out[17] (output)                 887.0  939.6  -52.6 (VIOLATED)
   u_tile_1/scan_in[2] (twa_tile)        988.5 1015.4  -26.8 (VIOLATED)

On ``scan_out[25]`` the tile's clock pin is reached at 301 ps and its ``scan_out[1]`` pin at
722.7 ps (the tile's own tree, a flip-flop's 93 ps and two inverters and the output buffer). That
leaves 164 ps for the wire and its five buffers to the south edge, which the estimate prices on
the average layer. Global routing puts these wires on M6 and M7, and after global route the same
paths meet. The causes, the three attempts and the next step are in ``signoff/pending``.

RC correlation
--------------

Estimated from global routes with ``flow/tech/rc_fit.tcl`` against extracted delay, over the
1,000 worst setup paths, on the routed database before the routed repair (``make
rc-correlation``):

=========  ===========  ==========  =======
Level      Mean error   Worst path  Verdict
=========  ===========  ==========  =======
Limit      5%           10%
twa_tile   0.75%        5.08%       pass
twa_top    2.24%        42.79%      FAIL
=========  ===========  ==========  =======

At the top, 823 of the 1,000 paths start at input ports. The 24 paths over 10% are the lone
scan wires between the top's scan ports and the tiles' scan pins, worst
``scan_in[60] -> u_tile_7/scan_in[4]`` (68.7 ps extracted, 98.1 ps estimated).

The table was fitted to the tile of commit c344208. Fitted again by ``make fit-rc`` to
route-10's tile (into a file outside the checkout), it moves by at most 4.8% (M4 capacitance
0.157 to 0.165 fF/um, M2 0.172 to 0.174), and the correlation on route-10 with that table reads
0.81% and 6.44% for the tile and 2.21% and 42.65% for the top, no better. The committed table
therefore stays. Fitted on the top itself, M7 comes out at 0.163 fF/um against the platform's
0.147 that the table keeps for it, so a higher wire capacitance does not explain why those wires
are estimated slow. The extraction reads them with little coupling, because the tiles' own metal
is not part of the top's extraction.

Project checks
--------------

================  ========================================================================
Check             Result on route-10
================  ========================================================================
Flat timing       SS setup +5.2 ps (boundary +5.2 ps), FF hold +4.3 ps (boundary +26.7 ps);
                  8 tile copies, 1,262,878 cells, every driver annotated: pass
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 21.55% (17,680 of 82,026 cells): pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low, registers
                  matched freely, the top's tiles compared at their pins: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top 15,715 registers, mean 489.4 ps and spread 67.6 ps at SS routed
                  (47.1 ps at FF; 52.9 and 34.1 ps after the tree); tile 35.4 ps: pass
Regression        21 runs at LANES = 1 and 3 with the four-state check: pass
Stage margins     tile pass, top FAIL (above)
RC correlation    tile pass, top FAIL (above)
================  ========================================================================

The floorplan check is not part of ``make signoff``. It passed at both levels on route-9's
identical layout.

Hand-off views
--------------

``make handoff`` wrote 26 views and the manifest. Read back in fresh timing sessions with the
netlist and SPEF, every port time was unchanged, and the top gave +9.1 ps of setup at SS and
+10.2 ps of hold at FF, the tile +24.1 and +16.1 ps.

Sign-off runs
-------------

============================  ===============  =======================================================
Run                           Result           Figures
============================  ===============  =======================================================
signoff-tile-10 (record)      SIGNOFF PASS     28 items; setup +31.3 ps SS, hold +16.2 ps FF, IR drop
                                               0.38% (VDD), 45.3 mW, 10 minutes
tile release run              SIGNOFF PASS     29 items with the release bars and the record (14 of 14
                                               figures equal)
signoff-top-10 (record)       SIGNOFF PASS     29 items; setup +18.8 ps SS, hold +11.2 ps FF, IR drop
                                               0.87% (VDD) and 0.84% (VSS) against 1.4%, 449.0 mW,
                                               clock-pin slew 30.9 ps at TT, port registers within
                                               21.2 ps of the mean at SS, 65 minutes
top release run               SIGNOFF PASS     30 items with the release bars and the record (18 of 18
                                               figures equal), 68 minutes
============================  ===============  =======================================================

The top's mutant item passed with 28 of 30 mutants and 16 of 20 control mutants caught. The
survivors are the six of the run on commit 51449ec (mutants 2 and 9, control mutants 90, 96, 99
and 112). Excerpts: ``runs/signoff-tile-10.txt`` (the tile's release run), ``runs/signoff-top-10.txt``
and ``runs/signoff-top-10-release.txt``. The figures of both recorded runs are in ``runs/signoff.csv``.

``make signoff`` itself exits with an error, because the stage margins and the RC correlation
fail at the top. Every other part passed, and the whole command took 76 minutes.
