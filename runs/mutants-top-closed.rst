Top mutants above the bars
==========================

Two changes followed the first mutant run on the top (``runs/mutants-first.rst``).

New bench cases (commit c7cd183)
   The ``special`` run now writes a block whose product signs the bench knows, and sends
   transposed operands that give E5M2 infinities of both signs in one tile and across tiles, and
   tile partial sums that cancel to 1 to 23 leading zeros at every adder of the reduction, and
   exactly. Applied by hand to a copy of the RTL, the lane's inverted infinity sign failed 27
   checks, and six of the eight forms of the stuck leading-zero term failed 7 to 40 checks each.
   The other two forms stick a term of the lowest byte of the count, which never reaches the
   adder's output, so no test can catch them.

Packed arrays (commit 1f73ff5)
   The mutant check's prover stopped at ``Cannot find the model for subcircuit $mem_v2``. Yosys read
   the east band's delay lines and three per-tile arrays of the west band as memories, because
   they were declared unpacked. Declared packed, the logic is the same and the prover runs.

=============================  ==============  ==============  ======
Run                            All mutants     Control         Bars
=============================  ==============  ==============  ======
First (bfe2987)                21 of 30, 70%   13 of 20, 65%   85%, 70%
New cases (c7cd183)            23 of 30, 77%   12 of 20, 60%   85%, 70%
Packed arrays (1f73ff5)        27 of 30, 90%   15 of 20, 75%   85%, 70%
=============================  ==============  ==============  ======

The last run set aside 21 mutants by the tool's rule (a RAM's idle pins, unused reads, scan mode)
and redrew them. The run took 22 minutes at -j 4, most of it in the proofs. Survivors left:

* A clock gate's test-enable pin inverted, and gate enables that lose their reset term
  (``u_spine`` stage 3, ``u_tile_3`` operand gate): the gated registers hold data only, and the
  proof did not close within its time.
* The upper halves of the 32-bit stream and write counters, which a short run can't reach.
* A fill byte enable stuck at 1 in a lane buffer: the byte is written again by the load's last
  step with the right value.
* The lane's ``stage_valid`` reset and the load sequencer's ``fill_done`` reset value: at the top,
  the tiles' ``res_valid`` is not read (the east band tracks results by its own tag), and the tile
  bench catches both at its level.
