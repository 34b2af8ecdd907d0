==============================
Malegaon-TWA integration notes
==============================

You receive ``twa_top`` as one hardened block. It contains eight hardened ``twa_tile`` blocks and
48 SRAM macros, and it has one core clock, one APB clock and two resets. These notes say what your
chip must provide and what the masters on the operand bus and the write port must do. The ports
and registers are in *Malegaon-TWA ports and registers* and the design in *Malegaon-TWA
specification*.


Clocks
======

``clk`` runs at 741 ps and ``pclk`` at 10 ns. The two are asynchronous, so you may derive them in
any way and with any phase. In scan shift every clock runs at 10 ns with ``scan_en`` = 1.

The port budgets count from the mean clock arrival at the top's port registers. You must clock
the registers that drive the operand bus and the write port, and the registers that capture the
results, so that they are clocked together with those port registers at SS and at FF. Feed
``clk`` to the top's pin earlier than to those neighbours by the top's port-register insertion
delay, and ``pclk`` likewise for the APB master. The delays are listed in *Malegaon-TWA ports and
registers*, section Port timing (about 654 ps at SS and 364 ps at FF for ``clk`` in run route-2).
The top treats each tile the same way.


Resets
======

``rst_n`` and ``presetn`` are active low and asynchronous, and each may be used alone. Every reset
inside is synchronous, so ``clk`` must run while ``rst_n`` is low and ``pclk`` while ``presetn`` is
low. Hold each reset low for at least three cycles of its own clock so that its synchronizer
catches it. A longer pulse is stretched inside, so you need not time it.

After ``rst_n``, wait for the ports instead of counting cycles. ``op_ready`` rises first, when the
core reset ends, and ``wr_ready`` rises later, when the write-path reset ends. Both reset lengths
are derived in *Malegaon-TWA specification*, section Sizes and margins. You can offer a transfer or
a write in the first cycle in which its ready is high.

A core reset keeps the weights and scales in the SRAMs, and it completes every write that was
accepted before it. It makes both stationary blocks of every lane invalid, so you must load and
wait for ``op_loaded`` before the first swap. Results still owed when the reset starts may be lost.
Any result that leaves is correct and belongs to the next transfer in acceptance order, so your
receiver can drop the results that it no longer expects. A burst cut by the reset leaves NaN
scales in that block until you write the block again with a full burst.

``presetn`` alone clears SCRATCH and the APB side of the crossing, and core traffic goes on. The
core error bits and counters are kept, so software can still read them after an APB reset.


Obligations of the masters
==========================

The operand master and the write master may be separate units, but they share the rules below.
If they break one, the array stays consistent and flags the event, at the cost shown.

.. list-table:: Master obligations
   :header-rows: 1
   :widths: 40 60

   * - Obligation
     - What happens otherwise
   * - Issue each load on a transfer of the batch before the one that uses it.
     - A late load leaves ``op_loaded`` low when the batch's swap is due. The swap is then early.
   * - Swap only while ``op_loaded`` is 1.
     - With a load outstanding, the swap is held with ``op_ready`` low until the load completes,
       its result and every later one leave late by the hold, and ``ERR_EARLY_SWAP`` is set. With
       no load outstanding, the swap is accepted, every lane gives NaN until a completed load is
       swapped in, and ``ERR_UNLOADED_SWAP`` is set.
   * - Finish every burst that you begin, 32 rows of one tile and block in row order.
     - An unfinished burst keeps every load waiting, and any swap held behind such a load blocks the
       operand bus. A burst cut short leaves NaN scales in its block.
   * - Write rows in order, starting at row 0.
     - An order break sets ``ERR_ORDER``, holds the breaking write until its tile's write engine is
       idle, and leaves the block's column scales at NaN unless a full burst of it follows.
   * - Use load codes 0, 1 and 2 only.
     - Code 3 is ignored and sets ``ERR_LOAD_CODE``.
   * - Send a second load before the first starts only to replace it.
     - The waiting load is replaced and never takes place.
   * - Take every result in the cycle in which ``res_valid`` is 1.
     - There is no backpressure and a result is never repeated.

Write the matrix before you stream. A load waits while any burst is open, and ``wr_ready`` falls
while a load waits with no burst open, so writes and loads interleave only at burst boundaries.
Check ERRORS after a batch of work, and clear it by writing 1 to each bit that is set.


Pins
====

The operand bus and the write port enter on the west edge around the spine, the results leave on
the east edge, and APB, scan, clocks and resets are on the south edge, with ``clk`` at its middle.
The full list of sides and layers is in *Malegaon-TWA specification*, section Floorplan.


Power
=====

The top's supply pins are on M9, and M8 and M9 cover the whole die. The specification's static drop
limit of 2% a rail is spent inside the block from those pins down (0.6% in the tiles and 1.4% in
the top). Any drop in your grid above the M9 pins comes on top of it and belongs to the chip's own
budget. The SRAM macros of the eight tiles draw 81.6 mW. The block's total power is measured on the
workload run, and the figure is filled in from the final sign-off run.

.. list-table:: Power and drop (TBD)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Measured
   * - Total power on the workload run at 741 ps
     - TBD
   * - Static drop in the tile, worst rail
     - TBD
   * - Static drop in the top, worst rail
     - TBD


Hand-off views
==============

``make`` builds every view from a clean checkout and the installed tools. Nothing that it builds is
committed.

.. list-table:: Views
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Merged layout of the top with the tiles and the macros
   * - LEF
     - Abstract of the top, with pins and obstructions
   * - Liberty
     - Timing of the top at SS, TT and FF, each written with one corner loaded
   * - Netlist
     - Final Verilog netlist of the top and of the tile
   * - SPEF
     - Extracted parasitics of the top and of the tile
   * - SDC
     - Constraints for the functional mode and for scan shift

The SRAM macros have only a typical timing view, which is used at every corner with a 10% derate.
Every timing figure that rests on it is an estimate.


Scan
====

The top has 76 chains. Tile t uses ``scan_in[8t+7:8t]`` and ``scan_out[8t+7:8t]``, eleven chains
of the top's ``clk`` registers use bits 64 to 74, and the top's ``pclk`` registers use bit 75. Hold
``scan_en`` at 0 in functional mode. In shift, run every clock at 10 ns with ``scan_en`` at 1. The
scan flip-flops have only an inverted output, so a chain inverts its data at every stage, and
your test program must allow for it. The chain lengths are filled in from the stitched netlists.

.. list-table:: Chain lengths (TBD)
   :header-rows: 1
   :widths: 60 40

   * - Chains
     - Flip-flops, longest chain
   * - Tile chains (each tile alike)
     - TBD
   * - Top ``clk`` chains
     - TBD
   * - Top ``pclk`` chain
     - TBD
