Top pins, fenced control and registered tile-bound commands
===========================================================

Two causes were left after the adder rebalance (run ``place-2``): wire from the pins, and logic
after the west input register in front of long wires to the tiles.

Pins and regions (commit 3781c54)
   The handshake pins stood anywhere in a 170 um span of the west edge, placed before any cell,
   and the logic in front of ``wr_ready`` settled about 300 um away beside the second column's
   spine registers, so the path from ``wr_tile`` took four rebuffers before any logic. The pins
   of the operand and write handshakes now sit within 4 um of the spine's middle, with that logic
   fenced in an 80 x 40 um region beside them. The result pins are grouped beside the spine on the
   east edge, and the APB pins and resets under the west band, where the counters and reset
   fan-out had drifted along the south edge behind them (an 18-buffer chain, -115 ps). The
   second-level and final adders share a slice of the spine with the registers that feed them. On
   the netlist of bfe2987 this alone gave +23.2 ps and a TNS of 0.

Registered tile-bound commands and operand capture (commit d7ee067)
   Loads and writes now leave the west band from registers of their own at position 2, so the
   decisions to start a load or pass a write (``u_west.fill_count`` to ``u_tile_4/ld_valid``,
   whose tile setup is 289 ps, was +25.6 ps) have a cycle before the wire. The second-level and
   final adders take their operands through capture registers, which spends the two spare cycles
   of the plan: latency is 24 in both products, the specification's limit. A per-tile decode of
   ``wr_tile`` into ``wr_ready`` was tried and placed worse (-47.3 ps), so it was dropped.

Run ``place-3`` rebuilt both levels from an empty folder at commit d7ee067 (``make BUILD=build/r1
place views images THREADS=8``, 1 min 40 s):

=====================  ==================  ====================
Figure                 ``twa_tile``        ``twa_top``
=====================  ==================  ====================
Cells at synthesis     35,738              48,137
Registers              7,312               15,495
Utilization, placed    58%                 71% (tiles as macros)
Worst setup slack      +15.8 ps            +34.2 ps
Total negative slack   0                   0
=====================  ==================  ====================

The top's worst endpoints are now inside the adders, set by logic depth rather than wire::

  u_reduce.g_lane[0].u_right.sum[5]$_DFF_P_/D    693.1  658.9   34.2 (MET)
  u_reduce.g_lane[0].u_left.sum[28]$_DFF_P_/D    692.6  655.4   37.2 (MET)

Both levels meet the placement goal of this stage (at least -37 ps). Neither meets the margin of
60 ps after placement that the specification sets for the final run: the tile lacks 44 ps and the
top 26 ps. The top has 48,137 cells against a plan of 35,000, 28,249 of them in the reduction's
14 FP32 adders and their capture registers. Placement results moved by about 35 ps between runs
of nearly equal netlists, so differences below that are not read as gains.
