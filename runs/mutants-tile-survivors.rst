Tile mutant survivors
=====================

The tile's mutant check passes its bars (run ci-3, commit a7c0524: every mutant and 18 of 20
control mutants caught), but two control mutants survive in ``twa_tile_ctrl``::

  survivor 91 (control): rtl/twa_tile_ctrl.sv:83: u_ctrl.lane_late_scale[1] inverted
  survivor 105 (control): rtl/twa_tile_ctrl.sv:263: u_ctrl.capture_lane_scale[1] stuck at 1

Both were worked through against the specification to find a test that catches them.

Survivor 91 chooses whether lane 1 takes its row scale from the first or the second read of a row
load. At LANES = 2 a row group gives lanes 0 and 1 rows 2g and 2g + 1, and the row-scale map puts
both rows in one scale word, so both reads return the same word. They could differ only if the
word were written between them or the load's selection changed, and the tile port rules forbid
both (a load starts only with the write engine idle, and loads are spaced by the fill time).

Survivor 105 makes lane 1 capture a column-scale word at every scale read. At LANES = 2 the
columns 2g and 2g + 1 share one column-scale word, so a column load never crosses into a second
word. The extra captures come before the first use at edge 5 of the load and hold the same word.

No input that the specification allows tells either mutant apart at LANES = 2, so no bench case
can catch them; the mutant check's prover finds a difference only for inputs that break the port
rules. At LANES = 3 lanes fall into different scale words, and the lane regression
(``tests/run_lanes.sh``, in CI) catches both. Applied by hand to a copy of the RTL:

======================  ==========  ======================================================
RTL                     LANES       Result
======================  ==========  ======================================================
as committed            2 and 3     every run passes
survivor 91             2           random, special, groups, bursts and reset pass, seeds 1 to 21
survivor 91             3           all five runs fail (28 to 3,334 failures each)
survivor 105            2           all runs pass, seeds 1 to 21
survivor 105            3           4 of 5 runs fail (groups 69, special 61, random 1,625, reset 2)
======================  ==========  ======================================================

The failures fall on lane 1 at exactly the row and column groups that the maps predict (row
selections 16, 32 and 160, column groups 2, 6 and 10). The tile bench was left unchanged, and the
two survivors stay listed as caught only by the lane regression.
