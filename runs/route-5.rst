Clock trees, registered write port and SLVT repair
==================================================

Run route-4 left the top 10.5 ps short of setup at sign-off, with its port registers up to 42 ps
from the mean clock arrival, 68 clock pins over the 60 ps slew limit, a scan-enable net at 0.49 ns
of slew and the ``presetn`` buffer gone, and both levels short of their stage margins. Run route-5
rebuilt both levels from a clean worktree with 6 threads: the tile at commit ec7f54c and the top at
commit 4df06ac, which changes only a top clock setting (the tile's inputs are the same at both).

Tile clock tree (commit 9044255)
   The tile's tree took its buffers from RVT, and a gated register sat behind three levels of them
   under its gate: 322 ps of latency at SS, which the top's whole tree then waits for. With LVT
   buffers alone the tile's tree has 223 ps at SS and 129 ps at FF (views: 185 and 114 ps), and its
   setup after the tree, before repair, went from -32.4 to +16.0 ps in a trial on the route-4
   tile. Inverters in the list made it 256 ps, and letting the builder copy clock gates changed
   nothing.

Top clock tree (commits 9044255, 4df06ac)
   The tree builder takes a clock gate for one register. Behind a weak ``ICGx2`` and two levels of
   buffers, the reduction's gated registers came 60 to 120 ps after the others, and the tiles'
   clock pins arrived 80 ps apart. Each gate now stands in the middle of its registers before the
   tree. After the tree, each gate or tile whose registers come more than 10 ps after the mean is
   tapped on the net above that is early by about the difference, and each earlier one gets
   buffers in front of its clock pin, twice over. A tile counts with its own insertion delay from
   its Liberty view (206 ps at SS for a 30 ps slew). Clocking the tiles' pins early before the tree,
   to let placement see the paths into the tiles as the tree would leave them, was tried and taken
   back: the router already times a block's clock pin early by its insertion delay under ideal
   clocks, so placement read -151.8 ps on the tiles' scan inputs.

Registered write port (commit 51449ec)
   Every write pin now goes straight into the write register, acceptance is decided on the
   registered copy, and a skid entry takes the write that arrives in the cycle in which
   ``wr_ready`` falls. Write pins to first register went from 11 gates to none. The skid lengthens
   the worst drain of the write path after a core reset to 77 cycles, so both resets last 88.

SLVT in repair and the price of area (commits 6ef1b80, a64a5bd)
   Synthesis still maps to RVT and LVT only; repair may now use SLVT. The top, with four times its
   cells' area free, spends area for slack at a higher price than the default.

Lane rewrite (commit b21a91f)
   The rewrite's functions ended in ``return``, which the register check's first Verilog reader
   rejects; the reader it fell back on names array registers as flat vectors. They now assign
   their result to the function name, and sign-off's register check pairs every register.

Figures
-------

Worst setup slack at SS in ps from the flow's reports, and the stage margins of 60, 35, 15 and
0 ps (``make margins``). The last column gives setup at SS and hold at FF after the routed repair.

===========  ======  ============  ============  ============  =================
Run          Level   Placement     Tree          Global route  Routed
===========  ======  ============  ============  ============  =================
route-4      tile    +47.4         +13.7         +10.8         +19.6 / +16.7
route-5      tile    +73.3         +37.2         +22.4         +24.1 / +16.3
route-4      top     -21.2         -128.2        -48.1         -11.7 / +8.1
route-5      top     +2.6          -70.1         +14.7         +21.4 / +4.0
===========  ======  ============  ============  ============  =================

The tile meets all four margins. The top misses three: after placement and after the tree its
worst paths are the tiles' scan outputs to the south edge (a north tile's chain crosses the spine
and a south tile, about 300 um), which the estimates price on the average layer while global
routing puts them on M6 and M7; after global routing it misses by 0.3 ps on a tile scan input.

Clock arrival at the registers (``make clock-report``, midway between early and late):

=============================  ==============  ==============  ==================
Level, database                SS mean/spread  FF mean/spread  Tiles from mean SS
=============================  ==============  ==============  ==================
route-4 top, tree (repaired)   528 / 118       335 / n/m       n/m
route-5 top, tree (repaired)   449.4 / 70.0    286.6 / 69.9    -8 to +14
route-5 top, routed            450.2 / 77.9    283.3 / 64.3    -16 to +3
route-5 tile, routed           219.7 / 35.4    126.7 / 28.3
=============================  ==============  ==============  ==================

The top's spread stays over the 60 ps aim: its latest registers are the reduction's sums behind
their first-stage gates, which setup repair delays on purpose by a few cells of the tree, and its
earliest the east band's tags. Route-4's figure comes from the same measurement made by hand on
its database after the tree.

Hold buffers: 20,764 in route-4 and 20,160 in route-5. Three quarters stand on the operand inputs.
An input has a hold budget of 0 from the mean arrival, and its port register is clocked 4 to 14 ps
after the mean at FF, with the 5% derates on some 290 ps of latency on top, so each input bit
needs about 45 ps of delay. A trial that aimed the input registers' gates 12 ps before the mean
at SS (route-6, stopped after the tree) changed little: the gates already stood within the 10 ps
tolerance of that aim, and the tree stage inserted 11,762 hold buffers against 11,932.

SLVT and leakage (``make slvt``, and the cells' leakage at TT from the timer): the tile has 8.4%
SLVT cells and 42 uW of cell leakage against 21 uW in route-4 (its macros leak 773 uW); the top has
24.0% SLVT, under the 25% limit with little to spare, and 256 uW against 43 uW.

Reset and scan-enable nets (reports ``cts.control.txt`` and ``grt.control.txt``): at global
route the top's worst scan-enable pin has 284 ps of slew (18 pins over the 256 ps aim, none over
the cells' 320 ps), ``rst_n`` 123 ps and ``presetn`` 16 ps, with both reset buffers in place.

Other checks on route-5: routed-stage gate, equivalence of both routed netlists and SLVT share
pass. RC correlation (routed database before the routed repair): tile 0.75% mean and 5.08% worst
(pass), top 2.34% and 25.63% (fails on five lone scan wires from tile scan outputs to the south
edge, estimated 20 to 25% slow: alone over the tiles on M7 they have less coupling than the fitted
table, and a table fitted on the top itself still left 16.7%). Flat timing: SS setup +20.5 ps,
FF hold -0.8 ps on ``op_data[1331]`` into its input register (boundary +29.0 ps).

Hand-off views
--------------

``make handoff`` on route-5 (5.5 minutes, 2 threads) wrote 26 views of both levels with their
manifest. Read back in fresh sessions from the written netlist, SPEF and standalone constraints,
every port's times were unchanged, and the top read +21.4 ps of setup at SS and +4.0 ps of hold at
FF in functional mode, the flow's own figures. Sign-off read +14.5 and +1.8 ps on the same layout
(signoff-top-5a): its extraction prices the clock tree about 1% slower, which the route-4 views
had shown the same way (-12.7 against -10.5 ps).

A tighter budget of 520 ps for the tile's scan pins (against 450), tried so that the tile would
drive its scan outputs sooner for the top, took the tile's own margins from +73.3, +37.2 and
+22.4 ps to +16.8, -14.6 and +3.1 ps after placement, tree and global route; the trial (route-7)
was stopped there.

A hold margin of 20 ps for the top's repairs after the tree and at global route, in place of 10,
tried against the 0.8 ps hold miss of flat timing (route-8), met the global-route margin (+19.1
ps) and left +15.1 ps of hold at FF after the routed repair, but only +4.7 ps of setup against
+21.4, with 15,849 hold buffers inserted after the tree against 11,932 (23,115 routed against
20,160). It was not kept.

Not checked
-----------

The flow's ``report_clock_tree`` figures at the tree stage were not compared with the clock
report's. Power recovery, which could take SLVT cells back where slack allows, was not tried.
