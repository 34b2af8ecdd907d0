First routed top
================

The first top run through the clock tree (commit a1494e1, run route-0) stopped in global routing
with ``GRT-0080``: the stitching stage had placed ``scan_in[75]`` under its chain's first flip-flop,
on the spot of ``apb_prdata[5]``. Pins now go to the nearest free slot of the south edge (commit
94b0f28). With that mended, the top still missed setup by 136 ps after global routing, and the
detailed router stood at 7,466 violations after its fifth iteration and 32 minutes. Five causes
were found in the paths, the placement and the congestion report, and each got its fix.

Input clock gates (commit 3105909)
   The operand and write input registers were gated by ``op_valid & op_ready`` and
   ``wr_valid & wr_ready``. After the tree the gates' enables missed setup by up to 70 ps: a pin
   reached the ICG enable through two gates, against the gate's early clock and its 70 ps setup.
   The gates now open on the registered ``op_ready`` and ``wr_ready``, and the send register's on
   ``w_valid``. Two assertions in ``twa_west`` hold the rules that make this safe (no held swap
   while ``op_ready`` is high, no held write while ``wr_ready`` is high). They fire in the top
   bench when ``op_ready`` is made to ignore a held swap (10 of 14 runs fail).

Scan pins in functional mode (commit ebea4ca)
   The top timed its core scan pins against the operand bus budget of 300 ps, which left 93 ps
   for the wire from the south edge to a north tile. The pins carry no data with ``scan_en`` low,
   so they now have no external delay in that mode and stay timed within one cycle.

Spine height and stage placement (commit a5c28f9)
   The global router left 6.9% of the die over what detailed routing can fill, tightest at the
   spine's west end. At 90 um instead of 70 the share fell to 5.0%. The paths into the tiles'
   ``op_data`` pins started at spine registers placed a column or two west of their tile
   (``u_spine.south[3][3][103]`` stood at x = 223 um, its tile's pin at x = 583 um), behind
   wires of 400 ps. Each spine stage now stands in a 30 um slice at the west side of its column,
   and the input registers of both ports in the west band beside their pins (write registers had
   stood up to 140 um from their pins).

Clock tree (commit 54c9ce2)
   The tree builder keeps about 90 ps of its skew limit back for legalizing and routing
   (``CTS-0911``). At a limit of 25 ps it built a tree of 389 to 853 ps with 166 ps of skew. At
   60 ps it built one of 313 to 728 ps with 144 ps of skew.

Global routing capacity (commit 7e1ae81)
   Global routes that filled every track left the detailed router 21,074 violations after nine
   iterations. With a quarter of each layer's tracks left to the detailed router, no area is over
   its capacity, and the router reaches 4 violations in six iterations and none at the end, in
   three minutes.

Figures
-------

Worst setup slack at SS in ps, 5% OCV and 25 ps uncertainty, clocks propagated from the tree on.
"Over" is the share of the die over what detailed routing can fill after global routing.

==========================  =========  =======  ========  ==========  ======  ====================
Top run                     Placement  Tree     Repaired  Global      Over    Detailed route
                                                tree      route
==========================  =========  =======  ========  ==========  ======  ====================
route-0 (a1494e1)           -26.9      n/m      -74.4     stopped     n/m     not reached
margins, gates, scan pins   +73.7      -166.1   -12.0     -136.1      6.9%    7,466 after 5 its.
spine 90 um                 +66.9      -118.4   -18.2     -100.9      5.0%    not run
stage slices                +42.2      -139.0   -39.2     -38.8       2.6%    not run
west input region           +51.6      -111.7   -34.8     -100.4      3.3%    21,074 after 9 its.
tree limit 60 ps            +51.6      -58.8    -22.3     -69.9       n/m     not run
route-1 (7e1ae81)           +51.6      -58.8    -22.3     -43.7       0.0%    0; -43.4 extracted
==========================  =========  =======  ========  ==========  ======  ====================

The rows without a commit were experiments in their own build folders, each the row above with
one more change. Placement moves from run to run by up to 30 ps, so the rows compare the later
stages best.

What is still open
------------------

Run route-1 misses setup at SS by 43.4 ps after extraction (TNS -2,851 ps) and hold at FF by
1.9 ps. The worst paths run from the operand pins into ``u_west.in_data``. Those registers sit
behind one clock gate for 2,112 flip-flops, and at FF they are clocked up to 68 ps after the
registers' mean arrival (1.6 ps at SS on average), so the pins' zero minimum delay takes up to 16
hold buffers, which then cost setup at SS. The top tree as a whole has 144 ps of skew; the FP32
adders in their regions are clocked 30 to 90 ps after the mean at SS. One gate a block for
``in_data`` was tried and gave a worse tree (-106 ps after it), so it was not kept. The tree's
balance across corners is the next work.
