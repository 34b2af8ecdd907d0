==============================
Malegaon-TWA integration notes
==============================

You receive ``twa_top`` as one hardened block for ASAP7. It contains eight hardened ``twa_tile``
blocks and 48 SRAM macros, runs its core clock ``clk`` at 741 ps (1.35 GHz at SS) and its APB
clock ``pclk`` at 10 ns, and has two resets. Your chip places 256 copies of it. These notes give
what each copy needs from the chip around it. The ports and registers are specified in
*Malegaon-TWA ports and registers* and the design in *Malegaon-TWA specification*.

Each figure names the run that made it. The layout figures come from run route-19, which built
both levels from a clean clone at commit 5d00782. Its tile is the tile of run route-10, rebuilt
identical, because the changes since then apply to the top alone. A figure from sign-off names its
sign-off run.


Outline and pins
================

The block is a rectangle of 721.548 x 394.2 um, a whole number of placement sites (0.054 um) and
rows (0.27 um). The tiles stand in two rows of four about a west-east spine, and the north edge
has no pins. The abstract obstructs M1 to M9 over the whole outline, so none of your wires may
cross the block, and your supply reaches it from above M9.

.. list-table:: Outline (route-19, final DEF)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Outline
     - 721.548 x 394.2 um (284,434 um\ :sup:`2`)
   * - Core inside the outline
     - 2.16 um from every edge
   * - Layers used inside
     - signals M1 to M7, power M1, M2 and M4 to M9
   * - Obstructed in the abstract
     - M1 to M9, the whole outline

Signal pins sit on the die edge. Pins on the west and east edges use the horizontal layers M4 and
M6, and pins on the south edge the vertical layers M5 and M7. The floorplan fixes ``clk`` and the
span of each group of pins. Within a span the flow places the pins anew in every layout, so take
their exact places from the release's LEF.

.. list-table:: Pin placement (route-19, final DEF)
   :header-rows: 1
   :widths: 10 36 12 42

   * - Edge
     - Pins
     - Layers
     - Position
   * - West
     - ``op_valid``, ``op_stream``, ``op_swap``, ``op_load``, ``op_sel``, ``op_ready``,
       ``op_loaded``, ``wr_valid``, ``wr_tile``, ``wr_row``, ``wr_blk``, ``wr_ready`` (30 pins)
     - M4, M6
     - y = 195.0 to 199.0 um, beside the control logic at the middle of the spine (195.1 to
       196.9 um used)
   * - West
     - ``op_data`` and ``wr_data`` (2,376 pins)
     - M4, M6
     - y = 112.0 to 282.0 um (123.3 to 270.9 um used), the low halves of both buses above the
       control pins and the high halves below
   * - East
     - ``res_valid``, ``res_kind``, ``res_data`` (514 pins)
     - M4
     - y = 152.0 to 242.0 um beside the spine, in bit order (172.2 to 221.5 um used)
   * - South
     - ``clk``
     - M5
     - x = 360.78 um, the middle of the edge
   * - South
     - ``pclk``, ``rst_n``, ``presetn``, ``apb_*`` (84 pins)
     - M5, M7
     - x = 2.2 to 42.2 um, under the west band (30.1 to 42.2 um used)
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out`` (153 pins)
     - M5, M7
     - anywhere on the edge, each top chain's pins near its ends (24.7 to 680.4 um used,
       ``scan_en`` at x = 35.0 um)
   * - Every edge
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole block (see Power)


Clocks
======

``clk`` and ``pclk`` are asynchronous to each other, so you may derive them in any way and with any
phase. Every path between them ends on a synchronizer or on handshake data held stable, and it is
bounded to 741 ps inside the block.

The port budgets count from the block's mean clock arrival, not from its clock pin. The registers of
your chip that drive the operand bus and the write port, and those that capture the results, must
therefore be clocked at that mean arrival, at SS and at FF alike. Feed ``clk`` to the block's pin
earlier than to those neighbours by the insertion delay below, and ``pclk`` likewise for the APB
master. The delays differ between the corners, so a fixed delay that matches one corner leaves the
other unbalanced, and your clock tree to the neighbours must track the block's tree from SS to FF.
The top treats each of its tiles in the same way.

.. list-table:: Mean clock arrival from the clock pin (binding, route-19)
   :header-rows: 1
   :widths: 12 10 10 68

   * - Clock
     - SS
     - FF
     - Register nearest the mean, at SS and at FF
   * - ``clk``
     - 464 ps
     - 280 ps
     - ``u_east.res_data[469]``, ``u_east.g_column[0].delay[57]``
   * - ``pclk``
     - 59 ps
     - 35 ps
     - ``u_apb.scratch[14]``, ``u_apb.apb_prdata[6]``

The delays were measured on the routed database of run route-19 in a timing session with one
corner loaded, the block's functional constraints (a ``BUFx4_ASAP7_75t_R`` driving the pin) and
parasitics extracted with the kit's rules, as the block's view stage does. Sign-off's own
extraction of the same layout reads 478 and 294 ps for ``clk`` and 59 and 35 ps for ``pclk``
(signoff-top-19), so it prices the ``clk`` tree 14 ps slower. A new clock tree changes these
delays. The table gives the values of the layout that these notes describe, which its hand-off
views carry.

The mean is taken over every register of the clock in the top, and sign-off holds each port
register within 37 ps of it at SS. With the arrivals of signoff-top-19, the farthest of the 2,944
``clk`` port registers stands 34.6 ps from the mean at SS, and that run's clock item passed. The
tiles' own registers do not count,
because the top clocks each tile's pin early by the tile's insertion delay.


Port timing
===========

The block was signed off against the budgets below, which are the delays outside the block. An
input budget is the time from the mean clock arrival at the port registers (the launching edge of
your register, once the clocks are balanced) to the moment the data is stable at the block's pin.
An output budget is the time that your wiring and capturing register may take after the pin.
Every minimum is 0, so your launching register must not change an input before that edge, and the
block changes no output before it. The last column gives what remains for the block's own paths
after the budget and the 25 ps of setup uncertainty, which the block carries, as it does the 8 ps
of hold uncertainty.

.. list-table:: Port budgets (sign-off limits and functional constraints)
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
     - Left inside the block at 741 ps
   * - ``op_*``
     - ``clk``
     - 300 / 0
     - 300 / 0
     - 416 ps
   * - ``wr_*``
     - ``clk``
     - 370 / 0
     - 370 / 0
     - 346 ps
   * - ``res_*``
     - ``clk``
     -
     - 330 / 0
     - 386 ps
   * - ``apb_*``
     - ``pclk``
     - 4,000 / 0
     - 4,000 / 0
     - 5,975 ps at 10 ns
   * - ``scan_in[74:0]``, ``scan_out[74:0]``, functional mode
     - ``clk``
     - 100 / 0
     - 100 / 0
     - quiet in this mode: the chip holds ``scan_in`` still and ignores ``scan_out``
   * - ``scan_in[75]``, ``scan_out[75]``, functional mode
     - ``pclk``
     - 4,000 / 0
     - 4,000 / 0
     - quiet in this mode
   * - Every signal port, scan shift
     - its own, 10 ns
     - 4,000 / 0
     - 4,000 / 0
     -
   * - ``rst_n``, ``presetn``
     - none
     - at most 741 ps to the synchronizer, hold cut
     -
     -

Each input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and each output with 5 fF of load, so
drive the pins at least that strongly and keep your load on an output near 5 fF, or time the
interface with your own values against the block's Liberty. Every output except ``scan_out`` comes
straight from a flip-flop. The write inputs go straight into a register, and the operand inputs
reach their registers through a few gates.


Resets
======

``rst_n`` and ``presetn`` are active low and asynchronous, and each may be used alone. Each passes
a two-stage synchronizer in its own clock domain, and every reset inside is synchronous, so ``clk``
must run while ``rst_n`` is low and ``pclk`` while ``presetn`` is low. Hold each reset low for at
least three cycles of its own clock so that its synchronizer catches it. A longer pulse is
stretched inside, so you need not time it.

The core reset ``rst`` lasts at least 88 cycles from the synchronized release of ``rst_n``, and a
write-path reset follows it by 88 cycles at both its start and its end, so that every write
accepted before the reset is still completed. ``op_ready`` rises when the core reset ends and
``wr_ready`` when the write-path reset ends. Wait for the ready ports rather than counting cycles.
The counts in the table are the edges at which the outputs change. A master first samples the new
value one edge later.

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edges of ``clk``
   * - ``rst_n`` low, ``op_ready`` and ``wr_ready`` fall
     - 4 edges after the first edge that samples ``rst_n`` low
   * - ``rst_n`` high, ``op_ready`` rises
     - 91 edges after the first edge that samples ``rst_n`` high
   * - ``wr_ready`` rises
     - 88 edges after ``op_ready`` (179 after that first edge)

On the APB side ``apb_pready`` falls at the third rising edge of ``pclk`` that samples ``presetn``
low and stays 0 until an access after the release. An access started in the first two cycles after
the release completes normally, after up to two wait states.

A core reset keeps the weights and scales in the SRAMs and completes every write that was accepted
before it. It makes both stationary blocks of every lane invalid, so you must load and wait for
``op_loaded`` before the first swap. Results still owed when the reset starts may be lost. Any
result that leaves is correct and belongs to the next transfer in acceptance order, so your
receiver can drop the results that it no longer expects. A burst cut by the reset leaves NaN
scales in that block until you write the block again with a full burst. ``presetn`` alone clears
SCRATCH and the APB side of the crossing while core traffic goes on, and the core error bits and
counters are kept. The outcome at every port is given in *Malegaon-TWA ports and registers*,
section Resets at the ports.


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


Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no power domains. Its supply pins are the M9
straps of its grid, which run north and south over the whole block. Connect your grid to every strap
from above, through V9, because the drop figures below assume that each strap is fed along its
length.

.. list-table:: Supply pins (route-19, final DEF)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Pins
     - 66 ``VDD`` and 66 ``VSS`` straps on M9, 1.6 um wide, from y = 2.151 to 392.049 um
   * - Pitch
     - 10.8 um for each net, ``VSS`` first at x = 7.692 um and ``VDD`` first at x = 10.292 um
       (left edges)
   * - Supply
     - 0.7 V in the drop analysis, 0.63 V at the SS timing corner

.. list-table:: Power grid of the block
   :header-rows: 1
   :widths: 14 43 43

   * - Layer
     - Top
     - Tile
   * - M1, M2
     - rails along the rows, 0.018 um
     - rails along the rows, 0.018 um
   * - M4
     -
     - joins the SRAM pins to M5
   * - M5
     - straps of 0.12 um at 5.4 um
     - straps at the row ends and the SRAM sides
   * - M6
     - straps of 0.288 um at 5.4 um
     - straps of 0.288 um at 5.4 um, the tile's supply pins
   * - M7
     - pairs of 0.544 um at 10.8 um, a pair over the middle of every tile, joined to the tiles'
       M6 pins
     -
   * - M8
     - straps of 1.6 um at 5.4 um
     -
   * - M9
     - straps of 1.6 um at 10.8 um, the block's supply pins
     -

The static drop limit of 2% a rail is shared out inside the block: 0.6% in each tile from its M6
pins and 1.4% in the top from its M9 pins (the sign-off limits of the two levels). The whole limit
is therefore spent from the M9 pins down, and none of it is left to your grid. Any drop in your
grid above the M9 pins adds to the block's and must come from the chip's own budget. Route-19
leaves 0.78% (``VDD``) and 0.73% (``VSS``) of the 2% unused. The top's figure counts each tile's
current at the power of the tile's own sign-off run.

.. list-table:: Static IR drop, worst point a rail (route-19)
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - Tile, from its M6 pins
     - 0.6%
     - 0.38% (2.7 mV)
     - 0.33% (2.3 mV)
     - signoff-tile-19
   * - Top, from its M9 pins
     - 1.4%
     - 0.84% (5.9 mV)
     - 0.94% (6.6 mV)
     - signoff-top-19
   * - Both, added
     - 2.0%
     - 1.22%
     - 1.27%
     -

Sign-off reads 456 mW for the block on the workload run at TT (signoff-top-19). Of that,
93.7 mW is the top's own cells, and each tile counts with the 45.3 mW of its own random run at
TT (signoff-tile-19), 32.8 mW of it in the SRAMs. These are estimates, because the SRAMs' power is
only what their views and the sign-off limits state, and the activity comes from runs without
cell delays.


Scan
====

Every flip-flop is a scan flip-flop, and every chain stays within one clock domain. Tile t uses
``scan_in[8t+7:8t]`` and ``scan_out[8t+7:8t]``, which cross the top without a register. The
top's own ``clk`` registers use bits 64 to 74 and its ``pclk`` registers bit 75. The scan
flip-flops have only an inverted output, so a chain inverts its data at every stage, and your test
program must allow for it.

.. list-table:: Scan chains (route-19, scan chain reports of both levels)
   :header-rows: 1
   :widths: 30 12 22 36

   * - Chains
     - Clock
     - Flip-flops a chain
     - Pins
   * - 64 tile chains (8 in each tile)
     - ``clk``
     - 914
     - ``scan_in[63:0]``, ``scan_out[63:0]``
   * - 11 top chains
     - ``clk``
     - 1,428 or 1,429
     - ``scan_in[74:64]``, ``scan_out[74:64]``
   * - 1 top chain
     - ``pclk``
     - 91
     - ``scan_in[75]``, ``scan_out[75]``

Hold ``scan_en`` at 0 in functional mode. In shift, run every clock at 10 ns with ``scan_en`` at 1.
The constraints hold ``scan_en`` constant in both modes, so they never time a change of it. It
reaches every SE pin and every clock gate's test enable unregistered, through a buffer tree of its
own. Timed flat against the ``clk`` trees of both levels in route-19, on extracted wires, a change
of ``scan_en`` at the pin must come at least 0.42 ns after a rising edge of ``clk`` at the pin and
at least 2.30 ns before the next one at SS, the wider of the two corners. FF needs 0.27 and
1.13 ns. The tiles' SE pins set the second figure, and the top's own SE and test-enable pins need
1.86 ns. Change it near the middle of
the 10 ns shift cycle, for example from the falling edge of your test clock.


Constraints by mode
===================

Each level has one SDC a mode, with the clocks, budgets, drivers and loads of the sign-off limits.
Both modes of the top derate every cell and net by 5% early and late, drive every input with a
``BUFx4_ASAP7_75t_R``, load every output with 5 fF, and count the port delays from the register
nearest the mean clock arrival. The constraints find that register when they are read, through
``at_mean_arrival`` of the sign-off installation (``/opt/signoff/sdc.tcl``). The hand-off SDC has
the register written in by name, so it stands alone.

.. list-table:: Constraints of ``twa_top``
   :header-rows: 1
   :widths: 14 43 43

   * - Item
     - Functional mode (``twa_top.func.sdc``)
     - Scan shift (``twa_top.shift.sdc``)
   * - Clocks
     - ``clk`` at 741 ps, ``pclk`` at 10 ns
     - ``clk`` and ``pclk`` at 10 ns
   * - Uncertainty
     - 25 ps setup, 8 ps hold
     - 25 ps setup, 8 ps hold
   * - ``scan_en``
     - held at 0
     - held at 1
   * - Port delays
     - the budgets of Port timing
     - 4 ns in and out on every signal port
   * - Between ``clk`` and ``pclk``
     - at most 741 ps without clock latency, hold cut
     - at most 741 ps without clock latency, hold cut
   * - ``rst_n``, ``presetn``
     - at most 741 ps to their synchronizers, hold cut
     - at most 741 ps to their synchronizers, hold cut

The tile's constraints have the same structure with ``clk`` alone, and they also derate the SRAMs'
arcs by 10% each way at every corner.


Hand-off views
==============

``make handoff`` writes every view of both levels from their final routed databases into
``build/handoff/twa_top`` and ``build/handoff/twa_tile``. Run it after ``make route``, or set
``HANDOFF_FROM`` to another build folder to take the routed levels from there. It also writes
``build/handoff/manifest.tsv``, which gives each view's level, corner, generating command and
SHA-256, and it fails if a view is missing or empty. Each SDC is read back in a fresh session on
the netlist, the SPEF and the Liberty views, and the target also fails if the SDC sources a file,
calls a procedure or gives other port times than the constraints it was written from. The worst
slacks of these sessions are collected in ``build/handoff/slack.tsv``. On route-19 they read
+4.1 ps of setup at SS and +10.5 ps of hold at FF for the top, against +4.0 and +9.6 ps in
signoff-top-19, and +24.1 and +16.1 ps for the tile, against +31.3 and +16.2 ps in
signoff-tile-19. Nothing that the target builds is committed.

.. list-table:: Views of ``twa_top`` (the tile's are named alike)
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - File
     - Content
   * - GDS
     - ``twa_top.gds``
     - The top's layout with the tiles' layout merged in
   * - LEF
     - ``twa_top.lef``
     - Abstract with the signal and supply pins, obstructing M1 to M9 over the outline
   * - Liberty
     - ``twa_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model at each corner, each written in a session with that corner alone loaded, on
       the hand-off SPEF, from constraints without the pins' driving cell
   * - Netlist
     - ``twa_top.v``
     - The final netlist, instantiating ``twa_tile``
   * - SPEF
     - ``twa_top.spef``
     - Parasitics at each extraction corner of the kit's rules, which hold one, so one file
       serves SS, TT and FF
   * - SDC
     - ``twa_top.func.SS.sdc`` and the like
     - Constraints of each mode at each corner, written from the timing session on the SPEF,
       with the reference register named

To time a copy flat, read both levels' netlists, the top's SPEF and each tile's SPEF on its
instance. Otherwise the top's Liberty views stand for the block at each corner.


Open items and estimates
========================

These notes describe release 1.2 (commit 5d00782, run route-19). Both levels pass sign-off
there (SIGNOFF PASS in signoff-tile-19 and signoff-top-19, both recorded) and in the release runs
of both levels. The notes at commit d8242b2 give release 1.0's values and those at commit 0949c4a
release 1.1's. The items below are open, and the figures they name are estimates until they are
closed.

* Releases 1.0 and 1.1 have three faults at the west band's write port, which commits 5895c61
  and b36000e repair and release 1.2 carries.
  In the earlier releases ``wr_ready`` can be 1 for one cycle while an order-breaking write to a
  busy tile is held behind another break, to the same tile or to one that goes idle a cycle later,
  and the write accepted then waits behind them, so no write is lost and the order holds. A write
  accepted while an early swap holds a transfer that carries a load can take effect before that
  load, which then reads the new rows. To avoid that with an earlier release, swap only while
  ``op_loaded`` is 1, as Throughput in *Malegaon-TWA ports and registers* advises.
* The SRAMs are the kit's ``fakeram`` macros. Their only timing view is typical, so every path
  through them carries a 10% derate at every corner and every timing figure that rests on them is
  an estimate. They are empty cells in the GDS, and their power is only what their views and the
  sign-off limits state (2.2 mW a 256x128 macro and 0.7 mW a 256x32 macro).
* ``make handoff`` ran on route-19's databases, the ones that signoff-tile-19 and signoff-top-19
  read, where it wrote all 26 views and read every port's times back unchanged. The views are
  not committed, so build them at commit 5d00782 as Hand-off views describes.
* Release 1.2 misses two requirements of the block, the first two items below: the block is
  therefore not signed off, although both sign-off runs pass. The other items are the project's
  own aims. Each item is listed with its cause in ``signoff/pending``, the clock spread in the
  README's open items. Flat timing across both levels meets setup and hold (+4.1 ps at SS and
  +7.0 ps at FF on route-19).

.. list-table:: Items still open
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Figure
     - Run
   * - Setup margin on global routes
     - the top's +4.8 ps against 15 ps, on its write inputs (the three other margins of both levels
       are met)
     - route-19
   * - RC correlation
     - 12.32% on the top's worst path against 10% (the west band's operand registers to the operand
       pins of tile 4, estimated 12% fast), 0.80% mean
     - route-19
   * - Clock spread
     - the top's registers 70.2 ps apart at SS on the routed database against the 60 ps aim,
       60.1 ps at FF
     - route-19
   * - Surviving mutants
     - 5 at the top (mutant 2 of 30, and control mutants 90, 96, 99 and 113 of 20) and 2 in the
       tile (control mutants 91 and 105), each argued to change no output that the specification
       defines under the port rules, except mutant 90, whose counter bit is 2^28 transfers away
     - signoff-tile-19, signoff-top-19
