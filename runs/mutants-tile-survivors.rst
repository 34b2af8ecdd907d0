Tile mutant survivors
=====================

The tile's mutant check passes its bars with every mutant and 18 of 20 control mutants caught.
The RTL of ``twa_tile`` did not change with commit 51449ec (only the west band and the reset
lengths of the top did), and the run on that commit, ``signoff run signoff/twa_tile.toml --only
mutants -j 3``, left the same two survivors as run ci-3 on commit a7c0524:

=================  ==============  ==============  ========  ==========================
Run                All mutants     Control         Time      Survivors
=================  ==============  ==============  ========  ==========================
ci-3 (a7c0524)     30 of 30        18 of 20        n/m       91, 105
51449ec, before    30 of 30        18 of 20        230 s     91, 105
51449ec, after     30 of 30        18 of 20        213 s     91, 105
=================  ==============  ==============  ========  ==========================

Both survivors are in the load sequencer ``twa_tile_ctrl``::

  survivor 91 (control): rtl/twa_tile_ctrl.sv:83: u_ctrl.lane_late_scale[1] inverted
  survivor 105 (control): rtl/twa_tile_ctrl.sv:263: u_ctrl.capture_lane_scale[1] stuck at 1

Both stay open. No bench case at LANES = 2 can catch them, and the sign-off bench cannot change
the lane count. Neither is equivalent at the tile's ports either, because a write between the two
scale reads of a load would show them, so no equivalence proof can close them without the port
rules as assumptions.

Why LANES = 2 hides them
------------------------

Survivor 91 chooses whether lane 1 takes its row scale from the first or the second read of a row
load. At LANES = 2 a row group gives lanes 0 and 1 rows 2g and 2g + 1, and the row-scale map puts
both rows in one scale word, so both reads return the same word. They could differ only if the
word were written between them or the load's selection changed, and the tile port rules forbid
both (a load starts only with the write engine idle, and loads are spaced by the fill time).

Survivor 105 makes lane 1 capture a column-scale word at every scale read. At LANES = 2 the
columns 2g and 2g + 1 share one column-scale word, so a column load never crosses into a second
word. The extra captures come before the first use at edge 5 of the load and hold the same word.

Caught at LANES = 3
-------------------

At LANES = 3 lanes fall into different scale words, and the lane regression
(``tests/run_lanes.sh``, in CI) runs this logic. Each survivor was applied by hand to a copy of
the RTL of commit 51449ec, and the tile bench was built at LANES = 3 with the regression's runs:

==============  ===========================================================================
RTL             Result at LANES = 3
==============  ===========================================================================
as committed    groups, special, random (seed 3), bursts and reset pass
survivor 91     all five runs fail (groups 91, special 335, random 3,334, bursts 42,
                reset 28 failures)
survivor 105    4 of 5 fail (groups 69, special 61, random 1,625, reset 2); bursts passes
==============  ===========================================================================

The failures fall on lane 1 at the row and column groups that the maps predict. The tile bench
was left unchanged, and the two survivors stay listed as caught only by the lane regression.
