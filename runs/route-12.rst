Stage margins met, port skew missed (route-12)
==============================================

Run route-12 is ``make signoff THREADS=6`` in a clean clone at commit 36aa8a3 with an empty build
folder. It carries two changes to the top against route-10, both from the trials in the route-11
record. The scan pins are timed with 100 ps outside the block in functional mode (commit a712427),
because they carry no data there, and the repair after the tree and after global route keeps a
hold margin of 20 ps in place of 10 (commit 36aa8a3). The tile is unchanged and came out
identical to route-10's. The top's sign-off run failed its clock item, so both changes were taken
back (commit 3df6c9f), and release 1.0 stays at d8242b2.

Trial route-11c (the same two changes in a work tree) had shown the cause of route-11b's hold
misses. With a 10 ps margin the west band's input registers left their last hold buffers to the
routed repair, whose buffers there could not be routed, and sign-off read those inputs 6.6 ps worse
than the flow. With 20 ps they get their buffers before routing.

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
twa_top    +76.0       +40.1       +31.3         +24.3
route-10   +2.6        -54.3       +15.6         +7.3
=========  ==========  ==========  ============  ==========

All four margins hold at both levels on this run. The worst path after the tree is now a write
input of tile 3 (``u_tile_3/wr_valid``).

Layout figures
--------------

=================================  ==============  ==============
Top                                route-10        route-12
=================================  ==============  ==============
Cells (routed, no fill or taps)    82,026          91,199
Hold buffers                       14,150          20,376
SLVT share                         21.55%          18.90%
Mean clock arrival, SS / FF        489.4 / 300.0   462.9 / 286.4
Register spread routed, SS / FF    67.6 / 47.1     84.4 / 50.4
Register spread after the tree     52.9 / 34.1     55.5 / 42.3
Routed setup SS / hold FF (flow)   +15.7 / +10.1   +7.4 / +12.8
=================================  ==============  ==============

The higher hold margin costs 6,200 hold buffers, as the 20 ps trial route-8 did. The tree is
26 ps shallower at SS, but the routed register spread grew to 84.4 ps at SS, over the 60 ps aim.

Project checks
--------------

================  ========================================================================
Check             Result on route-12
================  ========================================================================
Stage margins     tile and top pass (above)
Flat timing       SS setup +7.4 ps (boundary +8.5 ps), FF hold +10.3 ps (boundary +35.5 ps):
                  pass
RC correlation    tile 0.75% and 5.08%: pass; top 2.34% and 21.33%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 18.90%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 462.9 ps, spread 84.4 ps at SS routed (50.4 ps at FF): pass
================  ========================================================================

The lone scan wires have left the top's 1,000 worst paths. The worst errors are now register
paths from the west band into the spine and the tiles, estimated up to 21.3% fast or 17.0% slow:

.. code-block:: text

   294.4      231.6  -21.33%  u_west.in_data[1888]$_DFF_P_/QN -> u_spine.south[1][3][40]$_DFF_P_/D
   218.7      172.2  -21.26%  u_spine.write_data[1][263]$_DFF_P_/QN -> u_tile_1/wr_data[263]
   259.5      303.7   17.03%  u_west.in_data[178]$_DFF_P_/QN -> u_tile_4/op_data[178]

The regression passed (21 runs at LANES = 1 and 3 with the four-state check). The hand-off views
(``make handoff``) were built and read back, with +7.4 ps of setup at SS and +12.7 ps of hold at FF
at the top, and the tile's release run passed (29 items).

Sign-off
--------

The tile's recorded run passed (SIGNOFF PASS, 28 items, the same figures as signoff-tile-10). The
top's run (signoff-top-12) passed its slack items (setup and hold at every mode and corner, hold
+10.2 ps at FF),
electrical rules, IR drop, power, LVS, routing, equivalence, the RTL check, the benches and
coverage, but failed its clock item:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3337 s
     fail port_skew/func/SS/clk: 0.057786 ns (at most 0.03705), u_west.in_data[1947]$_DFF_P_/CLK at 0.53,
          mean 0.4722; 264 of 2944 port registers over
     fail port_skew/func/TT/clk: 0.041745 ns (at most 0.03705), ...; 34 of 2944 port registers over

The 264 registers are the operand input registers behind ``u_west.g_operand[7].u_gate``. After
the tree they stood at 462.0 to 475.6 ps at SS, within the limit, and after routing at 503.4 to
520.8 ps. On the routed database the gate drives 9.2 fF to its first buffer with 75.6 ps of slew
and 61.8 ps of delay, so the wire between the gate and the buffer that was moved among its
registers is the likely cause. The run was stopped after this item, before its DRC, mutant, level
and goal items.

Next steps
----------

Keep the two changes, which remove the margin misses, and hold each operand gate next to its first
buffer after the leaves are moved, then judge the port registers' arrival on the routed database
with ``make clock-report`` before the whole sign-off run.
