First placement of both levels
==============================

Run ``place-1`` took both levels from an empty build folder through synthesis, floorplan, scan
swap and placement (``make place views images THREADS=8``, 2 min 34 s) at the RTL of commit
136ca89. Timing is at SS with 5% OCV derates, 25 ps of setup uncertainty and ideal clocks.

=====================  ==================  ====================
Figure                 ``twa_tile``        ``twa_top``
=====================  ==================  ====================
Cells at synthesis     35,738              44,515
Die                    151.2 x 146.88 um   719.2 x 374.2 um
Utilization, placed    58%                 71% (tiles as macros)
Worst setup slack      +15.8 ps            -110.0 ps
Total negative slack   0                   -18,621 ps
=====================  ==================  ====================

The tile met the placement goal (worst setup slack at least -37 ps). Every one of the top's worst
endpoints was the first register stage of the FP32 adder of the reduction::

  u_reduce.g_lane[0].u_right.first_sum[19]$_DFF_P_/D   676.0  786.0  -110.0 (VIOLATED)
  u_reduce.g_lane[0].u_right.first_sum[14]$_DFF_P_/D   675.9  785.4  -109.6 (VIOLATED)

Synthesis had flagged the same adder as out of reach of the clock by 169 ps. Its first stage did
the exponent compare, a 27-bit alignment shift and the 28-bit add in one cycle. The fix was in the
RTL (run ``place-2``). A second path group came from the write port pins into ``wr_ready``::

  Startpoint: wr_tile[2] (input port clocked by clk)
  Endpoint: u_west.wr_ready$_DFF_P_
     370.0  input external delay
     ...    four rebuffers from the pin, 190 ps
     754.1  data arrival time

Holding each column's pair adders to a 30 um slice of the spine between their two tiles took an
earlier top netlist of the same session from -457 to -116 ps, and is part of the floorplan.
