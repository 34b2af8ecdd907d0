==========================
Malegaon-TWA design review
==========================

The plan of the array was reviewed before design work by working concrete cases through it and
recomputing its budgets. Findings R1 to R10 come from that review and C1 to C4 from a second review
of the corrected plan. Every finding below was fixed in the design or in its documents, and no
requirement was eased. The table gives each failing case, its severity, the fix and what covers it,
either a bench case by its name in the design's test list or a check or sign-off item with the run
that made it. The project's checks ran on run route-19, the layout of release 1.2 (commit 5d00782),
which carries the repairs of the west band's write port. Scan shift, flat timing, the SLVT share,
equivalence, the routed-stage gate and the regression passed there, the tile met its four stage
margins and the top three of them. The top missed its setup margin on global routes, its RC
correlation and the 60 ps aim for its routed register spread, and none of these bears on a finding
below. Both sign-off runs on route-19 passed, signoff-tile-19 for the tile and signoff-top-19 for
the top, whose item ``bench`` passed every top bench run. Where no case runs the failing case, the
table says so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 7 27 31

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A swap could not wait for a load behind a registered ``op_ready``. A column load fills the
       shadow blocks about a dozen cycles after it is accepted. Refusing every transfer during each
       load would bring the column product down to 0.76 transfers a cycle, and holding the swap
       would put its results 31 to 34 cycles late. Decoding the offered transfer into
       ``op_ready`` leaves 116 ps from pin to pin.
     - high
     - A registered ``op_loaded`` output. The master loads one batch ahead and swaps only while
       ``op_loaded`` is 1. An early swap is held with ``op_ready`` low, its results leave late by
       the hold, and ``ERR_EARLY_SWAP`` is set.
     - ``workload`` (a swap on the first transfer of every batch, with its load one batch ahead,
       so that any hold fails the run), ``holds`` (an early swap right behind a column load, with
       the hold, the late results and ``ERR_EARLY_SWAP`` checked)
   * - R2
     - Loads took bus transfers of their own, so a batch of 32 transfers cost 33 cycles
       (0.97 dot products a lane a cycle, 0.89 with batches of 8) against one a cycle.
     - medium
     - A load rides beside any transfer (``op_load``, ``op_sel``), and ``op_stream`` marks the
       transfers that carry operands.
     - ``workload``, figure ``dots_per_lane_cycle`` (1.0 in signoff-top-19), which the top's
       sign-off item ``goals`` holds to at least 1.0 (passed in signoff-top-19)
   * - R3
     - A load during a burst paired new weights with old scales. A column of 1.0 (column scale
       119) whose rows 0 to 15 were rewritten with 448 at row scale 127 requantized to the
       saturated 448, so the column load gave 1.75 instead of 448. Row scales lagged the same way,
       because a scale word holds four rows and has no write mask.
     - medium
     - No load starts while a burst is open in any tile, and ``op_loaded`` stays low meanwhile.
     - ``holds`` (a column load of the block asked for between rows 15 and 16, shown waiting in
       ``CORE_STATUS`` and checked after row 31), ``order_breaks`` (a load that waits while an
       order break starts a new burst)
   * - R4
     - A burst cut by ``rst_n`` or by an order break left column scales that disagreed with the
       stored weights. The forward product then used 448 and the transposed product 1.75 until the
       block was rewritten.
     - medium
     - The first row of a burst marks the block's column scales as NaN, and each row's scale word
       is written with the rows still to come as NaN. A cut burst leaves NaN, never a wrong finite
       scale.
     - ``core_reset`` (``rst_n`` right after row 0, at row 10, and at row 12 with a load waiting,
       then column loads of the cut block before and after a full burst), ``bursts`` (bursts cut
       by order breaks after rows 0, 8, 12 and 14, then the columns of every block touched), and
       the tile bench's ``reset`` and ``bursts``
   * - R5
     - A synchronous reset did not reach registers behind a closed clock gate. A short ``rst_n``
       during a load left the write path's row counter and column maxima stale, and unknown in a
       four-state run.
     - medium
     - Every clock gate's enable includes the synchronous reset of its registers (``rst_wr`` on
       the write path, ``rst`` elsewhere), and the core reset is stretched inside.
     - ``core_reset`` (a five-cycle ``rst_n`` pulse in mid-traffic with a column load
       outstanding, and resets right after row 0 and at row 10 of bursts), the tile bench's
       ``reset``. The four-state check in ``make regress`` (passed on route-19) applies ``rst_n``
       only at power-up, so the failing case is not run in four states. Losing the reset term of
       the spine's stage-3 operand gate fails no case (control mutant 99 in signoff-top-10,
       signoff-top-14 and signoff-top-19), nor
       did losing that of a tile's operand gate (control mutant 110 in signoff-top-4), because
       those registers differ only while ``res_valid`` is 0.
   * - R6
     - At LANES = 3 a column group can span two 16-byte chunks (``op_sel`` 5 holds columns 15 to
       17), so the gather needs 16 reads, not 8. A top that schedules on 8 corrupts the sums or
       collides on an SRAM port.
     - medium
     - The load time is a function of ``op_sel`` (rows 2 reads, columns 8 or 16) that the west band
       computes.
     - ``make regress``, which passed all 21 runs on route-19. It runs both benches at LANES = 1
       and 3, and ``groups`` loads column groups 5 and 10 (columns 15 to 17 and 30 to 32 at
       LANES = 3), in the tile bench with a stream in the same cycle.
   * - R7
     - Registering every tile port also registered ``scan_en``, which then shifted through the
       chain that it controls and corrupted every tile chain in shift.
     - medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the tile boundary.
     - ``make scan-shift`` on route-19, in which 8 of 8 tile chains and 76 of 76 top chains (64 of
       them through the tiles) shift with ``scan_en`` held at the top's pin
   * - R8
     - By the plan's own register rules the latency came to 25 cycles against at most 24, with a
       tile input register behind the last spine stage and two east-band stages.
     - high
     - Column k's last spine stage is the tile's own input register and the east band has one
       stage, which gives 22 register by register. Placement later spent the two spare cycles on
       capture registers in front of the second-level and final adders, so the count is 24.
     - ``workload``, figures ``latency_forward_cycles`` and ``latency_transposed_cycles`` (the run
       fails unless both are 24, also at LANES = 1 and 3 in ``make regress``, and both were 24 in
       signoff-top-19), and the top's ``goals``, which passed in signoff-top-19. Every other top
       case checks each result's latency.
   * - R9
     - A 145 x 130 um tile could not reach 62% utilization. The macros (6,320 um\ :sup:`2`), about
       5,800 um\ :sup:`2` of cells with scan and 8 to 24% growth came to 68 to 70%, with the lanes'
       band 88% full.
     - medium
     - The tile is sized from the first synthesis with scan and about 15% growth (about
       150 x 145 um), the lanes also use the bay beside the scale SRAMs, and the top grows to about
       720 x 370 um. The routed outlines are 151.2 x 146.88 um and 721.5 x 394.2 um.
     - ``make check-floorplan-tile`` in CI (tile utilization 48 to 64% after placement), and the
       sign-off items ``size`` and ``goals`` (die area at most 22,400 um\ :sup:`2` for the tile
       and 287,000 um\ :sup:`2` for the top). Both passed in signoff-tile-19
       (22,208 um\ :sup:`2`) and in signoff-top-19 (284,434 um\ :sup:`2`).
   * - R10
     - The clock trunk was balanced at the tiles' clock pins, so tile registers lagged the spine
       registers by the tile's insertion delay. About 4,400 spine-to-tile inputs missed hold at FF
       by about 85 ps, and tile-to-spine paths lost about 200 ps of setup.
     - medium
     - The trunk reaches each tile's clock pin earlier by that tile's insertion delay at each
       corner, taken from the tile's views. After the tree, a tile whose registers come more than
       10 ps after the top's mean is tapped higher in the trunk, and an earlier one gets buffers in
       front of its clock pin.
     - ``make flat-timing`` on route-19 (through the tile boundary, setup +12.0 ps at SS and hold
       +39.7 ps at FF), ``make clock-report`` on route-19 (tile registers 10.3 ps early to 8.4 ps
       late against the top's mean at SS), and the top's ``slack`` in signoff-top-19, which timed
       the tiles from their views and met setup by +4.0 ps at SS and hold by +9.6 ps at FF
   * - C1
     - A swap with no load outstanding was treated like an early swap. Right after ``rst_n``, with
       ``op_loaded`` low and no load outstanding, the swap waited for a load that could never be
       sent, because ``op_ready`` stayed low, so the operand bus was blocked for good.
     - high
     - An unloaded swap is accepted without a hold, ``ERR_UNLOADED_SWAP`` is set, and every lane
       gives NaN until a completed load is swapped in.
     - ``holds`` (unloaded swaps right after power-up, and stale buffers swapped back in),
       ``core_reset`` (unloaded swaps after a core reset with finite blocks in both buffers, which
       must give NaN)
   * - C2
     - A core reset between the SRAM writes of one row cleared the write engine with one weight
       chunk written and the other, or the row's scale word, not yet written. The row was left with
       finite data that disagreed with its scales, and queued column-scale marks were lost.
     - medium
     - A reset never drops an accepted write. The write port closes as the core reset starts, and
       the write path drains before the late write-path reset clears it. Since the write port was
       registered first with a skid entry (commit 51449ec), the worst drain takes 77 cycles, so
       both resets last 88 cycles.
     - ``core_reset`` (``rst_n`` right after row 0 with the next row offered during the reset, at
       row 10, and with a closing row 31 in flight, then the blocks read back and
       ``WRITE_COUNT`` checked), the tile bench's ``reset`` (writes that reach a tile during
       ``rst`` are kept). The case that sets the 88 cycles, an order break held in the west band
       with a second break to the same tile in the skid entry as the reset starts, is not run by
       any case. The break that follows the closing row in ``core_reset`` is not held, because its
       tile is idle by then.
   * - C3
     - The port budgets had no clock reference. Counted from a block's clock pin instead of its
       port registers, they differ by the insertion delay (about 250 ps at SS), so a block and its
       neighbours could each meet their budgets and still fail together.
     - medium
     - Port timing counts from the port registers' mean clock arrival, in the constraints and in
       sign-off, and the insertion delays at SS and FF are a binding condition for neighbouring
       clocks, given from the routed trees in *Malegaon-TWA ports and registers*, section Port
       timing, for the tiles and in *Malegaon-TWA integration notes*, section Clocks, for the top.
     - Sign-off items ``clocks`` (port registers against their mean arrival) and ``slack`` (the
       port budgets). Both passed in signoff-tile-19, with every tile port register within
       10.8 ps of the mean at SS, and in signoff-top-19, with every top port register within
       34.6 ps of it against 37 ps. ``make flat-timing`` on route-19 meets
       setup by 4.1 ps at SS and hold by 7.0 ps at FF across both levels, through the tile boundary
       as well (R10).
   * - C4
     - A burst restarted early needed more column-scale writes than the tile can make. A master
       that breaks order after row 0 again and again adds eight NaN marks a row against one write
       a cycle, so the 16-word queue overflowed and marks were lost.
     - medium
     - An order-breaking write is held in the west band with ``wr_ready`` low until its tile's
       write engine is idle.
     - ``bursts`` (breaks after rows 0 and 8 in one tile, each held with ``wr_ready`` low),
       ``order_breaks`` (breaks back to back, behind a held break and while a load waits, a row 0
       right behind a closing row 31, which fills both queue entries, and every row read back),
       ``holds`` (a second break right behind a held one, with ``wr_ready`` low until the second
       leaves the west band).
       No case runs the failing case itself. None sends three burst starts to one tile within
       eight cycles, which would overflow the queue's two entries of eight words without the
       hold. The tile bench holds every break itself.

The reviews also reworked these points and found them sound: the weight and scale memory maps and
their bank use, write bursts at one row a cycle, the column-scale rule and the requantizer's range,
result order across product changes, the spine's wire count, the pin counts on every edge, the
cell budgets, the gather path, hold at the SRAM inputs, the IR-drop split and the crossing between
``clk`` and ``pclk``.
