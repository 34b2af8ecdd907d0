Rebalanced FP32 adder in the reduction
======================================

Run ``place-2`` placed the top at commit bfe2987, in which the
FP32 adder's first stage keeps only the exponent compare, both alignments and the near-path
differences, and the far add moves to the second stage as a compound adder.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Worst setup slack      -110.0 ps   -94.3 ps
Worst in the adder     -110.0 ps   -78.6 ps
Total negative slack   -18,621 ps  -4,212 ps
Cells in ``u_reduce``  26,256      27,222
Top cells              44,515      45,506
=====================  ==========  ==========

The adder was checked against 401,024 float32 vectors with the flush rule, and the top bench passed
all runs at latency 22. The worst path moved to the west band (``u_west.wr_ready``), and the
remaining adder misses are in the second-level and final adders, whose operands come across the
spine from other adders: placement adds 60 to 100 ps of wire and buffers in front of a first stage
that is already full. Writes and loads toward tiles 0 and 4 (``wr_valid``, ``ld_valid``) leave
the west band through logic after its input register and miss by 42 to 104 ps, and the result
pins by 39 to 57 ps. Placement varied by about 35 ps from run to run on these netlists.
