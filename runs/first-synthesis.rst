First synthesis and the choice of LANES
=======================================

Run ``size-lanes`` (``make size-lanes``) synthesized the tile at each lane count with the
approved cell list, the slow-corner Liberty of the RVT and LVT cells and the tile's functional
constraints, at commit 08e6c19 (the tile RTL of 9874f20). The plan asks for the lane count that
comes nearest to 36,000 cells a tile.

========  ==========  ================
LANES     Tile cells  From 36,000
========  ==========  ================
1         21,214      -41%
2         35,738      -1%
3         51,973      +44%
========  ==========  ================

``LANES`` stays at 2. At LANES = 2 the cells by unit were (``build/twa_tile/reports/synth_units.txt``
of run ``place-1``, same RTL):

=====================  ======
Unit                   Cells
=====================  ======
``g_lane[0].u_lane``   12,854
``g_lane[1].u_lane``   12,860
``u_wbuf``             3,775
``u_fill``             2,029
tile's own logic       1,570
``u_gather``           1,027
``u_ctrl``             381
=====================  ======

The synthesis tool counts 7,198 to 7,312 registers in the tile, before the scan swap. The tile's
outline (151.2 x 146.88 um) was sized from this synthesis so that the routed tile lands near 62%
utilization with scan flip-flops and about 15% growth for the tree, hold buffers and repair.
