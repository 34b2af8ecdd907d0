Project checks on the routed build
==================================

Run route-2 is ``make route`` at commit 67be506: both levels from synthesis to GDS, with the
fitted layer table in the flow, one clock gate a 264-bit operand block and the tile's new grid
pairs. Run route-3 (commit 7bb8000) rebuilt the top alone, after its scan pins got the operand
bus budget back in functional mode; the tile is the same. These are the project's own checks on
route-3, each run by its make target, with route-2's figures where they differ.

Stage margins (``make margins``)
   SS setup slack in ps against the specification's margins (60, 35, 15 and 0 ps).

   ==============  ==========  ==========  ============  ==========
   Level           Placement   Tree        Global route  Extraction
   ==============  ==========  ==========  ============  ==========
   tile            +47.1       +15.8       +16.9         +21.2
   top             -10.5       -93.7       -58.9         -20.3
   top, route-2    +52.1       -98.4       -77.4         -50.7
   ==============  ==========  ==========  ============  ==========

   The tile misses the first two margins on the lanes' alignment paths (``distance_2`` and
   ``group_maximum_1``). A lane rewrite with prefix compares and a prefix subtraction reached
   +61.3 and +35.2 ps on the platform's table in a trial run, inside the run-to-run spread of about
   10 ps after the tree, and is not in this build. The top misses on its port paths (at placement
   the scan inputs to the tiles, with their 300 ps budget) and on the FP32 adders' gated registers,
   whose clocks come up to 160 ps from the mean (``runs/top-route.rst``).

Flat timing (``make flat-timing``)
   Both netlists, the tile's extracted parasitics on each of the eight copies by ``-path``, one
   corner a session; 1,267,654 cells, no loaded driver without parasitics.

   =======  =================  ==================  ===============================
   Corner   Setup worst / TNS  Hold worst / TNS    Through the tile boundaries
   =======  =================  ==================  ===============================
   SS       -41.4 / -595 ps    -0.2 / -0.2 ps      setup -41.4 ps, hold +77.9 ps
   FF       +153.7 / 0 ps      -21.6 / -4,100 ps   setup +160.2 ps, hold +19.6 ps
   =======  =================  ==================  ===============================

   The worst setup path crosses into a tile: the scan inputs, with the operand bus budget, reach
   the tiles' chains too late. The hold misses at FF are at the top's input ports. Flat, the port
   budgets count from the mean arrival over the tiles' registers as well as the top's, which moves
   them against the top's own timing. In route-2 (zero external delay on the scan pins) every path
   through a tile boundary met (+11.7 ps at SS), and the worst paths were the top's outputs
   (-66.6 ps).

RC fit and correlation (``make fit-rc``, ``make rc-correlation``)
   The table ``flow/tech/rc_fit.tcl`` was fitted to the extraction of the route-1 tile: 47,216
   signal nets, R with R^2 = 1.0000, C with R^2 = 0.972 (median error 11% a net of 20 um or more).
   M2 comes out at 0.0297 kohm/um against the platform's 0.0462; the other layers are within 15%.
   The correlation pairs the 1,000 worst extracted setup paths with the same paths on
   global-route estimates, and counts each path's delay from its start pin, so that an input
   port's external delay does not dilute the error.

   ======  ==========  ==========  ===================================================
   Level   Mean error  Worst path  Worst path
   ======  ==========  ==========  ===================================================
   tile    1.16%       14.13%      ``scan_in[2]`` to ``write_data[71]`` SI, 127.4 ps
                                   extracted, 145.4 ps estimated
   top     2.38%       24.06%      ``u_east.res_data[175]`` to ``res_data[175]``, 170.8 ps
                                   extracted, 211.9 ps estimated
   ======  ==========  ==========  ===================================================

   Both levels miss the 10% bar on single long wires, which global routing prices slow: at the
   tile a scan input's wire from its pin to the chain's first flip-flop (next worst 7.6%), at the
   top the wires from the east band to the result pins, from the west band to tile 4's operand
   pins and from the tiles' scan outputs to the south edge (17 to 24%). The table was fitted to
   the tile's short wires; the top's long ones are estimated 20% slow. In route-2 the top passed
   (1.03% mean, 6.73% worst), because its worst paths were then short port paths.

Scan shift (``make scan-shift``)
   Every chain is traced in the routed netlist from ``scan_in`` to ``scan_out`` (length and
   polarity from the netlist, not from the simulation), and a random pattern is shifted through
   at 10 ns: the tile's 8 chains of 914, and the top's 76 (64 through the tiles, 11 of 1,400 or
   1,401 on ``clk``, one of 91 on ``pclk``), all pass. The bad case, a tile with the last links of
   chains 1 and 2 swapped, fails on exactly those chains.

SLVT share (``make slvt``)
   0% at both levels: no SLVT cell is in the approved list (0 of 44,027 tile cells in route-2).

Equivalence (``make equiv``)
   Both routed netlists are proved equal to the RTL with ``scan_en`` held low and the scan
   outputs left out; the top with the eight tiles as boxes compared at their pins (17 s and 16 s).
   The bad case, one XOR2 turned into an XNOR2, is found unequal.

Four-state check (``make regress``, ``make xcheck-bad``)
   No control output is unknown after reset in the four-state simulation of the top. With the
   result-valid register's reset removed, 442 unknown outputs are reported and the check fails.
