==========================
Malegaon-TWA design review
==========================

The plan of the array was reviewed before design work by working concrete cases through it and
recomputing its budgets. Findings R1 to R10 come from that review and C1 to C4 from a second review
of the corrected plan. Every finding below was fixed in the design or in its documents, and no
requirement was eased. The table gives each failing case, its severity, the fix and the test or
run that covers it. Runs marked later are made on the routed netlists.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 28 22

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
     - ``workload`` (no hold, latency printed), ``holds``
   * - R2
     - Loads took bus transfers of their own, so a batch of 32 transfers cost 33 cycles
       (0.97 dot products a lane a cycle, 0.89 with batches of 8) against one a cycle.
     - medium
     - A load rides beside any transfer (``op_load``, ``op_sel``), and ``op_stream`` marks the
       transfers that carry operands.
     - ``workload``, figure ``dots_per_lane_cycle``
   * - R3
     - A load during a burst paired new weights with old scales. A column of 1.0 (column scale
       119) whose rows 0 to 15 were rewritten with 448 at row scale 127 requantized to the
       saturated 448, so the column load gave 1.75 instead of 448. Row scales lagged the same way,
       because a scale word holds four rows and has no write mask.
     - medium
     - No load starts while a burst is open in any tile, and ``op_loaded`` stays low meanwhile.
     - ``holds`` (load between rows 15 and 16, checked after the burst)
   * - R4
     - A burst cut by ``rst_n`` or by an order break left column scales that disagreed with the
       stored weights. The forward product then used 448 and the transposed product 1.75 until the
       block was rewritten.
     - medium
     - The first row of a burst marks the block's column scales as NaN, and each row's scale word
       is written with the rows still to come as NaN. A cut burst leaves NaN, never a wrong finite
       scale.
     - Core reset run (``rst_n`` at row 10, then loads of that block), write-burst run
   * - R5
     - A synchronous reset did not reach registers behind a closed clock gate. A short ``rst_n``
       during a load left the write path's row counter and column maxima stale, and unknown in a
       four-state run.
     - medium
     - Every clock gate's enable includes the synchronous reset of its registers, and the core
       reset is stretched inside.
     - Core reset run in mid-burst, four-state check
   * - R6
     - At LANES = 3 a column group can span two 16-byte chunks (``op_sel`` 5 holds columns 15 to
       17), so the gather needs 16 reads, not 8. A top that schedules on 8 corrupts the sums or
       collides on an SRAM port.
     - medium
     - The load time is a function of ``op_sel`` (rows 2 reads, columns 8 or 16) that the west band
       computes.
     - LANES 1 and 3 regression, column loads at ``op_sel`` 5 and 10
   * - R7
     - Registering every tile port also registered ``scan_en``, which then shifted through the
       chain that it controls and corrupted every tile chain in shift.
     - medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the tile boundary.
     - Scan shift simulation through every chain (later)
   * - R8
     - By the plan's own register rules the latency came to 25 cycles against at most 24, with a
       tile input register behind the last spine stage and two east-band stages.
     - high
     - Column k's last spine stage is the tile's own input register and the east band has one
       stage, which gives 22 register by register. Placement later spent the two spare cycles on
       capture registers in front of the second-level and final adders, so the count is 24.
     - ``workload``, figures ``latency_forward_cycles`` and ``latency_transposed_cycles``
   * - R9
     - A 145 x 130 um tile could not reach 62% utilization. The macros (6,320 um\ :sup:`2`), about
       5,800 um\ :sup:`2` of cells with scan and 8 to 24% growth came to 68 to 70%, with the lanes'
       band 88% full.
     - medium
     - The tile is sized from the first synthesis with scan and about 15% growth (about
       150 x 145 um), the lanes also use the bay beside the scale SRAMs, and the top grows to about
       720 x 370 um.
     - Floorplan check in CI, die area goal at RTL freeze
   * - R10
     - The clock trunk was balanced at the tiles' clock pins, so tile registers lagged the spine
       registers by the tile's insertion delay. About 4,400 spine-to-tile inputs missed hold at FF
       by about 85 ps, and tile-to-spine paths lost about 200 ps of setup.
     - medium
     - The trunk reaches each tile's clock pin earlier by that tile's insertion delay at each
       corner, taken from the tile's views.
     - Flat timing at SS and FF, sign-off timing of the top (run route-2)
   * - C1
     - A swap with no load outstanding was treated like an early swap. Right after ``rst_n``, with
       ``op_loaded`` low and no load outstanding, the swap waited for a load that could never be
       sent, because ``op_ready`` stayed low, so the operand bus was blocked for good.
     - high
     - An unloaded swap is accepted without a hold, ``ERR_UNLOADED_SWAP`` is set, and every lane
       gives NaN until a completed load is swapped in.
     - ``holds`` (unloaded swaps after ``rst_n`` and stale buffers swapped back in)
   * - C2
     - A core reset between the SRAM writes of one row cleared the write engine with one weight
       chunk written and the other, or the row's scale word, not yet written. The row was left with
       finite data that disagreed with its scales, and queued column-scale marks were lost.
     - medium
     - A reset never drops an accepted write. The write port closes as the core reset starts, and
       the write path drains before the late write-path reset clears it.
     - ``core_reset`` (``rst_n`` right after row 0 and at row 10, every accepted write checked)
   * - C3
     - The port budgets had no clock reference. Counted from a block's clock pin instead of its
       port registers, they differ by the insertion delay (about 250 ps at SS), so a block and its
       neighbours could each meet their budgets and still fail together.
     - medium
     - Port timing counts from the port registers' mean clock arrival, in the constraints and in
       sign-off, and the insertion delays at SS and FF are a binding condition for neighbouring
       clocks, given in the interface document from the routed trees.
     - Sign-off port budget and clock checks, flat timing (run route-2)
   * - C4
     - A burst restarted early needed more column-scale writes than the tile can make. A master
       that breaks order after row 0 again and again adds eight NaN marks a row against one write
       a cycle, so the 16-word queue overflowed and marks were lost.
     - medium
     - An order-breaking write is held in the west band with ``wr_ready`` low until its tile's
       write engine is idle.
     - ``bursts`` (breaks after rows 0 and 8, a new row 0 right after row 8)

The reviews also reworked these points and found them sound: the weight and scale memory maps and
their bank use, write bursts at one row a cycle, the column-scale rule and the requantizer's range,
result order across product changes, the spine's wire count, the pin counts on every edge, the
cell budgets, the gather path, hold at the SRAM inputs, the IR-drop split and the crossing between
``clk`` and ``pclk``.
