First mutant and coverage runs
==============================

Once both benches passed, ``signoff run --only mutants,coverage`` ran on each level (tile at
commit 08e6c19, top at bfe2987).

=======================  ============  ============  ========
Figure                   ``twa_tile``  ``twa_top``   Bar
=======================  ============  ============  ========
Lines covered            99.6%         98.6%         90%
Branches covered         98.8%         97.9%         90%
Mutants caught           30 of 30      21 of 30      85%
Control mutants caught   18 of 20      13 of 20      70%
=======================  ============  ============  ========

The tile's two survivors are in the load sequencer's choice between the first and the second
scale word of a load (``u_ctrl.lane_late_scale[1]`` inverted and
``u_ctrl.capture_lane_scale[1]`` stuck at 1). At LANES = 2 both lanes' rows share one row-scale
word and both lanes' columns one column-scale word, so the two reads return the same word and no
test at this lane count can tell them apart. The regression at LANES = 3, where the words differ,
runs this logic.

Of the top's survivors, two showed gaps in the top bench: a lane's infinity sign inverted
(``inf_sign_4``), because no transposed result was a negative infinity, and a term of the
leading-zero count of the FP32 adder's near path, because no tiles' partial sums nearly cancelled.
Two are in the 32-bit counters' upper halves, which a short run can't reach. The rest change only
clock-gate enables, a test-enable pin, an SRAM's chip enable while idle, or the second scale word
at LANES = 2. The mutant tool replaces such mutants when its prover shows that no output changes,
but on the top its proof model stopped at an inferred memory (``$mem_v2``, from the east band's
delay arrays), so none was tried. The top's mutant check stays in ``signoff/pending``.
