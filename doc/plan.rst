==========================
Malegaon-TWA specification
==========================

The Malegaon-TWA array holds a 256 x 512 weight matrix W once, in MXFP8, and computes both the
forward product y = W x and the transposed product g' = W\ :sup:`T` g from that one copy. It runs
at 1.35 GHz (741 ps) at the SS corner of ASAP7 (0.63 V, 100 C). Eight identical hardened tiles
(``twa_tile``) stand in two rows of four on either side of a west-east spine in the top level
(``twa_top``), which also holds the cross-tile FP32 reduction and the APB registers.

What you see at the ports and registers is specified in *Malegaon-TWA ports and registers*. Your
obligations as the integrator are in *Malegaon-TWA integration notes*.


Function
========

Tile t (instance ``u_tile_t``) owns the rows 32t to 32t+31 and all 512 columns. Tiles 0 to 3 form
the north row from west to east and tiles 4 to 7 the south row, so tile t is in column k = t mod 4.

A row block is 32 consecutive columns of one row with one E8M0 row scale, and each row has 16 of
them. A column block is one column of a tile's 32 rows with one E8M0 column scale. Each tile keeps
512 row scales and 512 column scales.

Every tile has ``LANES`` lanes (1 to 3, planned 2). ``LANES`` is set in ``twa_pkg`` from the macro
``TWA_LANES`` and is never overridden by a parameter. A lane holds two stationary blocks of 32 E4M3
weights with one scale each. The active block is used for computing, while a load fills the shadow
block in the background. Each cycle, every lane forms one 32-element block dot product of its
active block with an operand block.

Forward product
   A row load with row group g and column block cb gives lane l of every tile the row block cb of
   local row i = g * LANES + l. The operand is one E4M3 activation block (the 32 entries of x for
   columns 32cb to 32cb+31, with their scale), which is broadcast to every tile. Lane l of tile t
   returns the block's partial sum of y for row 32t + i. The sum over the 16 column blocks is left
   to the downstream accumulator.

Transposed product
   A column load with column group g gives lane l of every tile the column block of column
   j = g * LANES + l. Tile t receives its own E5M2 gradient block, the entries of g for rows 32t to
   32t+31. Each tile's lane forms the partial sum over its 32 rows, and the top adds the eight
   partial sums into one value of g' for column j. Note that the transposed product uses the
   weights as requantized to their column scales.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``twa_west``
     - Input registers, command decode, burst tracking, load and write scheduling, ``op_ready``,
       ``op_loaded`` and ``wr_ready``, error bits and counters, core reset sequencing
   * - ``twa_spine``
     - One register stage per tile column, only where data continues east
   * - ``twa_tile``
     - Weight and scale SRAMs, write engine, column gather, requantizers and lanes
   * - ``twa_reduce``, ``twa_fadd``
     - Cross-tile FP32 reduction of the transposed product
   * - ``twa_east``
     - Alignment of the forward results, result assembly and the output register
   * - ``twa_apb``, ``twa_cdc``
     - APB slave on ``pclk`` and the handshake to the core registers on ``clk``
   * - ``twa_sram_w``, ``twa_sram_s``, ``twa_clock_gate``, ``twa_sync``
     - Wrappers of the SRAM macros, the clock gate cell and the two-flip-flop synchronizer


Number formats
==============

A block has 264 bits. Element k (k = 0 to 31) is in bits 8k+7 to 8k and the E8M0 scale in bits
263 to 256. Every finite element is read as (-1)\ :sup:`s` M 2\ :sup:`X`, with the integer
significand M and exponent X of the table below.

.. list-table:: Element and scale decoding
   :header-rows: 1
   :widths: 18 22 30 30

   * - Format
     - Fields
     - Value
     - Special codes
   * - E4M3
     - s, e[3:0], m[2:0]
     - e = 0 gives M = m, X = -9. e = 1 to 15 gives M = 8 + m, X = e - 10.
     - e = 15 with m = 7 is NaN. There are no infinities. The largest magnitude is 448.
   * - E5M2
     - s, e[4:0], m[1:0]
     - e = 0 gives M = m, X = -16. e = 1 to 30 gives M = 4 + m, X = e - 17.
     - e = 31 with m = 0 is an infinity of sign s. e = 31 with m not 0 is NaN.
   * - E8M0
     - S[7:0]
     - 2\ :sup:`S - 127`, with S = 0 a valid 2\ :sup:`-127`
     - S = 255 is NaN.

Results are IEEE binary32. A NaN result is always ``32'h7FC0_0000``, a zero result is always +0,
and no result is ever subnormal.


Stationary data
===============

Memory maps
-----------

Each tile has four weight SRAMs (``fakeram_256x128`` in ``twa_sram_w``, instances ``u_wsram_0`` to
``u_wsram_3``), one row-scale SRAM (``u_rsram``) and one column-scale SRAM (``u_csram``), both
``fakeram7_256x32`` in ``twa_sram_s``. Each wrapper holds one macro named ``u_macro``. In the table,
r is the local row (0 to 31), j the column (0 to 511), b = j div 32 the row block and c = j div 16
the 16-byte chunk.

.. list-table:: Tile memory map
   :header-rows: 1
   :widths: 22 26 26 26

   * - Content
     - SRAM
     - Word
     - Byte in the word
   * - Element (r, j)
     - ``u_wsram_<r mod 4>``
     - (r div 4) * 32 + c
     - j mod 16
   * - Row scale of row r, block b
     - ``u_rsram``
     - (r div 4) * 16 + b
     - r mod 4
   * - Column scale of column j
     - ``u_csram``
     - j div 4
     - j mod 4

Byte i of a word is in bits 8i+7 to 8i. Words 128 to 255 of both scale SRAMs are unused, because
the macro size is fixed. A wrapper has the ports ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``
and ``rdata``. Read data appears after the edge that samples ``ce`` = 1 and ``we`` = 0 and is valid
for the following cycle only, so it is registered at the next edge. A write replaces the whole
word. No SRAM is read and written in the same cycle.

Writes and bursts
-----------------

A write carries one row block (tile, local row, block), its 32 elements and its row scale. A burst
is the 32 rows of one tile and block, written in row order 0 to 31. The top keeps, for each tile,
whether a burst is open, its block and the next expected row.

* A write to a tile with an open burst continues it when its block is the open block and its row
  is the next expected row. Row 31 ends the burst.
* A write of row 0 to a tile with no open burst starts a full burst.
* Any other write is an order break. The open burst ends where it is, the error bit ``ERR_ORDER``
  is set, and the write starts a new burst at its own row. A burst that starts at a row other than
  0 is partial.

The tile's write engine handles each row of a burst as follows:

#. It writes the two chunks of the row (chunks 2b and 2b+1) into ``u_wsram_<r mod 4>``.
#. It writes the row-scale word of the row. The row's own byte takes its scale, bytes of rows of
   that word already written in the same burst keep theirs, and every other byte is 255.
#. On the first row of a burst, it writes the block's eight column-scale words (8b to 8b+7) as 255
   and restarts the running column maxima.
#. After row 31 of a full burst with every row in order, it writes the eight words again with the
   final column scales.

A burst that is cut by an order break or a core reset therefore leaves the scale 255 (NaN) in
place of every scale that it has not rewritten, and never a finite scale that disagrees with the
stored weights. A partial burst never writes final column scales, so its block's column scales
stay 255 until a full burst of that block.

Column scale
------------

For column j of a full burst, the final column scale cs follows the MX rule:

* cs = 255 when any of the column's 32 elements is NaN or any row scale of the burst is 255.
* Otherwise cs = 0 when every element of the column is zero.
* Otherwise cs = clamp(L - 8 + 127, 0, 254), where L is the largest value of
  floor(log2 M) + X + S - 127 over the nonzero elements, with M and X from the element and S the
  row scale of its row. L is the binary exponent of the column's largest magnitude, and 8 is the
  exponent of the largest E4M3 magnitude.

Loads
-----

The operand bus field ``op_load`` selects a row load or a column load, with ``op_sel`` as its
operand. A load fills the shadow block of every lane in every tile.

Row load
   ``op_sel[8:4]`` is the row group g and ``op_sel[3:0]`` the column block cb. Lane l loads the 32
   elements of local row g * LANES + l in block cb and that row's scale for block cb. The lane then
   serves the forward product.

Column load
   ``op_sel[8:0]`` is the column group g. Lane l loads column j = g * LANES + l of the tile's 32
   rows, with element k of the stationary block taken from local row k. Each element is
   requantized from its row scale to the column scale of column j, and the lane keeps that column
   scale. The lane then serves the transposed product.

A lane whose row is past 31 or whose column is past 511 loads a NULL block. Its result is +0
whatever the operands.

A load reads the SRAMs in N steps. A row load takes N = 2 steps (chunks 2cb and 2cb+1, with the
lanes' row-scale words read on those steps). A column load reads, at step s, word
(s mod 8) * 32 + c from all four weight SRAMs (rows 4(s mod 8) to 4(s mod 8)+3) together with the
matching row-scale word, after the column-scale words of its columns. It takes N = 8 steps, or 16
when the lanes' columns lie in two chunks. That happens only at LANES = 3, for the groups with
g mod 16 = 5 or 10 (group 5, for example, holds columns 15 to 17). Only columns below 512 count, so
group 170 (columns 510, 511 and a NULL lane) takes 8 steps, as does a group with no column in the
matrix.

Load times are counted in tile edges from the edge at which the load enters the tile's input
register.

.. list-table:: Load times
   :header-rows: 1
   :widths: 40 12 24 24

   * - Load
     - N
     - SRAM reads at tile edges
     - Shadow complete (T_FILL)
   * - Rows
     - 2
     - 1 to 3
     - 6
   * - Columns in one chunk
     - 8
     - 1 to 9
     - 14
   * - Columns in two chunks
     - 16
     - 1 to 17
     - 22

A swap that enters a tile's input register T_FILL or more edges after the load did sees the
complete shadow block. A write that enters the tile N + 2 or more edges after the load cannot
collide with it on an SRAM port.

Buffers and swaps
-----------------

Each lane block carries a valid flag. A load sets it on the shadow block when it completes, and a
swap clears it on the block that becomes the shadow. After a core reset both blocks are invalid.
In a transfer the swap comes first, then the operands use the new active block, and then the load
starts into the new shadow. The swap, operand and load rules that the operand master sees are in
*Malegaon-TWA ports and registers*, section Operand bus.

Requantizer
-----------

``twa_requant`` takes an E4M3 element e, its row scale RS and the column scale CS, and returns an
E4M3 byte. The rules apply in this order:

#. RS = 255, CS = 255 or e NaN gives ``8'h7F``.
#. A zero e (either sign) is returned unchanged.
#. Otherwise v = M 2\ :sup:`X + RS - CS`. The magnitude of v is rounded to E4M3 to nearest, ties to
   even, including the subnormal step of 2\ :sup:`-9` below 2\ :sup:`-6`. A magnitude above 448,
   before or after rounding, saturates to 448 (``8'h7E`` with the sign). A magnitude that rounds to
   0 gives a zero. The sign of e is kept in every case.


Lane arithmetic
===============

A lane combines its stationary block (elements w\ :sub:`i`, weight scale WS, the row scale for a
row load and the column scale for a column load) with an operand block (elements x\ :sub:`i`,
scale XS). The operand is E4M3 for a row block and E5M2 for a column block. The first rule that
applies gives the result:

#. An invalid active block (see `Buffers and swaps`_) gives NaN, even when it was loaded as NULL.
#. A NULL block gives +0.
#. NaN when WS = 255, XS = 255, any w\ :sub:`i` is NaN, any x\ :sub:`i` is NaN, an infinite
   x\ :sub:`i` meets M\ :sub:`w,i` = 0, or both a positive and a negative infinite product exist.
   An infinite product is an infinite x\ :sub:`i` with M\ :sub:`w,i` not 0, and its sign is the
   exclusive OR of the two signs.
#. An infinite product gives an infinity of its sign.
#. Otherwise the lane sums the finite products exactly within a 16-bit fraction window:

   * P\ :sub:`i` = M\ :sub:`w,i` M\ :sub:`x,i` (below 2\ :sup:`8`),
     X\ :sub:`p,i` = X\ :sub:`w,i` + X\ :sub:`x,i`, and the sign s\ :sub:`i` is the exclusive OR of
     the signs.
   * Only the products with P\ :sub:`i` not 0 take part. If there are none, the result is +0.
   * E is the largest X\ :sub:`p,i` among them. Each takes
     A\ :sub:`i` = (P\ :sub:`i` << 16) >> (E - X\ :sub:`p,i`), truncated, which is 0 for a
     distance of 24 or more.
   * S is the exact signed sum of the A\ :sub:`i` (its magnitude is below 2\ :sup:`29`). S = 0
     gives +0.
   * V = S 2\ :sup:`E - 16 + WS + XS - 254`. The magnitude of V is rounded once to a 24-bit
     significand, to nearest with ties to even, with an unbounded exponent.
   * A rounded magnitude of 2\ :sup:`128` or more gives an infinity with the sign of S. One below
     2\ :sup:`-126` gives +0. Any other gives the FP32 value with the sign of S.


Cross-tile reduction
====================

For the transposed product, lane l's result is the sum of the eight tiles' lane-l values v\ :sub:`t`
in this fixed order:

   ((v\ :sub:`0` + v\ :sub:`4`) + (v\ :sub:`1` + v\ :sub:`5`)) + ((v\ :sub:`2` + v\ :sub:`6`) + (v\ :sub:`3` + v\ :sub:`7`))

Each addition is an FP32 addition rounded to nearest, ties to even, with these rules:

* A NaN input, or infinities of opposite signs, gives ``32'h7FC0_0000``.
* An infinity and a finite value give that infinity, and an overflow gives an infinity.
* A result below 2\ :sup:`-126` in magnitude, exact zero included, gives +0.


Latency
=======

A stream transfer accepted at edge n gives its result at the ports at edge n + 24, in both
products, which is the limit that the specification sets. The count runs from the west input
register (position 1) to the east output register (position 24). Position p is the clock edge,
counted from the edge that loads the west input register as 1, at which each register on the path
is loaded. Column k means the tile column (k = t mod 4).

.. list-table:: Pipeline positions
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - Forward
     - Transposed
   * - West input register (``twa_west``)
     - 1
     - 1
   * - Spine stages (``twa_spine``), none for column 0
     - 2 to k + 1
     - 2 to k + 1
   * - Tile input register (tile edge 0)
     - k + 2
     - k + 2
   * - Lane stages (tile edges 1 to 8)
     - k + 3 to k + 10
     - k + 3 to k + 10
   * - Tile output register (tile edge 9)
     - k + 11
     - k + 11
   * - Capture register in ``twa_east``
     - k + 12
     - k + 12
   * - Pair sum v\ :sub:`k` + v\ :sub:`k+4`, two stages
     -
     - k + 13, k + 14
   * - Alignment of the earlier pair sum (columns 0 and 2)
     -
     - 15 and 17
   * - Capture of the second-level operands (columns 0 + 1, columns 2 + 3)
     -
     - 16 and 18
   * - Second-level sums, two stages each
     -
     - 17, 18 and 19, 20
   * - Delay of the left sum
     -
     - 19, 20
   * - Capture of the final operands
     -
     - 21
   * - Final sum, two stages
     -
     - 22, 23
   * - Forward delay in ``twa_east``
     - k + 13 to 23
     -
   * - East output register
     - 24
     - 24

For tile column 3 the transposed count is 1 (west), 3 (spine), 10 (tile), 1 (capture), 2 (pair
sum), 1 + 2 (second level), 1 + 2 (final sum) and 1 (east), which is 24. Every adder of the
reduction starts at a register next to it, because the operands of the second level and of the
final sum come from adders on the far side of the spine.

The operand control (``op_stream``, ``op_swap`` and the routing kind) leaves the west band from
registers loaded at position 1. Loads and writes leave it one stage later, from a load register and
a write register at position 2, so the decisions to start a load or pass a write on have a cycle of
their own before the long wires to column 0 and the spine. A load or write decided in the cycle
after edge m enters the tile input registers of column k at edge m + k + 2, one edge later than a
stream transfer or swap passed on in the same cycle. Loads and writes keep their order among
themselves. A load can reach a tile together with the operands of the next transfer, which use the
active blocks and so are not affected by it, and a swap never reaches a tile before the load that it
makes active is complete there.

Load and swap timing
--------------------

The west band counts each started load for T_FILL + 1 cycles, the extra cycle being the load
register. A swap held behind the load leaves the west input register when the count reaches 0, so
it enters every tile exactly T_FILL edges after the load did. ``op_loaded`` rises one cycle before
the count reaches 0, so a swap accepted while ``op_loaded`` is 1 is never held. For a load started
in the cycle after edge m, ``op_loaded`` rises at edge m + T_FILL and a held swap is passed on in
the cycle after edge m + T_FILL + 1. The write collision window (N + 2 edges) and the write engine
drain (24 cycles) are counted in the west band between decisions that pass through the same load
and write registers, so they keep their values.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the pins. Each passes
through a ``twa_sync`` in its own clock domain. No flip-flop has an asynchronous reset, because the
kit's scan flip-flop has none, so every reset inside is synchronous and active high.

Core reset
   ``twa_west`` stretches the synchronized ``rst_n`` so that the core reset ``rst`` lasts at least
   88 cycles. A late reset ``rst_wr`` for the write path follows ``rst`` by 88 cycles, at both its
   start and its end. Both reach all eight tiles through pipelined resets of equal depth, so every
   tile enters and leaves each reset in the same cycle. ``rst`` clears all control state: the west
   band, the spine's operand and load stages, the lanes and both valid flags, ``op_loaded``, the
   burst tracking (an open burst ends and its NaN marks stand), the core error bits, the counters,
   the reduction and the east band. ``rst_wr`` clears the west band's write register and skid
   entry, the spine's write stages and every tile's write engine. SRAM contents and the stationary
   data bits are kept.

Accepted writes survive a core reset
   The write port stops accepting as soon as ``rst`` starts. The write path then finishes every
   write that it accepted, with its NaN marks and, for a closing row 31, its final column scales,
   before ``rst_wr`` clears it. The margin is derived in `Sizes and margins`_.

APB reset
   ``presetn`` alone resets the APB registers and the ``pclk`` side of the crossing. Core traffic
   goes on, and the core error bits are kept.

``rst_n`` alone leaves the APB registers as they are. The outcome at each port of each reset alone
is given in *Malegaon-TWA ports and registers*, section Resets at the ports.


Clocking
========

``clk`` (741 ps) clocks the core and ``pclk`` (10 ns) the APB slave. They are asynchronous to each
other, and only ``twa_sync`` and a request and acknowledge handshake with held data cross between
them. In scan shift every clock runs at 10 ns.

Clock gates are ``twa_clock_gate`` around the kit's ``ICGx2_ASAP7_75t_R``, with ``scan_en`` on its
test enable. They gate the lane pipeline stages by their valid bits, the stationary blocks by
their fills, the write path, idle load and gather stages, idle spine stages and the forward delay
registers. Every enable includes the synchronous reset of its registers (``rst_wr`` for the write
path, ``rst`` elsewhere), to avoid a register behind a closed gate missing its reset.

The input registers of the operand bus and the write port are gated by the registered
``op_ready`` and ``wr_ready`` alone, not by the accepted transfer, because the pins arrive too
late for a gate's early clock. They therefore also load in cycles without a transfer. This is safe
because a cycle with ``op_ready`` high never holds a swap in the operand register, and a write
that cannot leave the write register in a cycle with ``wr_ready`` high moves to the write port's
skid entry, which ``wr_ready`` allows only while that entry is empty or issuing. Assertions in
``twa_west`` check these rules in every bench run, from the first edge after the core reset has
taken effect.

``clk`` enters at the middle of the south edge and climbs the channel between tile columns 1 and 2
to the centre of the spine. From there a balanced trunk feeds the top's registers and reaches each
tile's clock pin earlier by that tile's own insertion delay, at each corner. Tile port registers
and the spine registers that drive and capture them are therefore clocked together. The insertion
delays are a binding condition, taken from the tile's views at SS and FF and filled in the table of
*Malegaon-TWA ports and registers*, section Port timing. Flat timing at SS and FF checks the
result.


Scan
====

Every flip-flop is a scan flip-flop (SDFH) after the floorplan, and the chains are stitched after a
first global placement. A chain stays within one clock domain and holds at most about 1,500
flip-flops. The SDFH cell has only an inverted output, so each chain inverts its data at every
stage.

``scan_en`` reaches every SE pin and every clock gate's test enable unregistered, because a
registered ``scan_en`` would be shifted through the chain that it controls. ``clk``, ``scan_en``,
``scan_in`` and ``scan_out`` are the only tile ports not registered inside the tile.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Top ports
   * - Tile t, chains 0 to 7
     - ``clk``
     - ``scan_in[8t+7:8t]``, ``scan_out[8t+7:8t]``
   * - Top, 11 chains
     - ``clk``
     - ``scan_in[74:64]``, ``scan_out[74:64]``
   * - Top, 1 chain
     - ``pclk``
     - ``scan_in[75]``, ``scan_out[75]``

The top's own ``clk`` registers (about 15,400 with the reduction's capture registers) need 11
chains to stay within about 1,500 flip-flops a chain. In the RTL, the tile ties its ``scan_out``
to 0, the top ties ``scan_out[75:64]`` to 0, and the
tile scan ports connect straight through the top.


Floorplan
=========

Tile
----

The tile is a hardened block with every signal pin on its spine edge. The four weight SRAMs stand
against the outer edge in two facing pairs. In each pair one macro is placed MY and the other R0,
so that their pin edges face each other across a channel that holds the gather registers and the
requantizers. The two scale SRAMs sit beside the pairs. The lanes fill the band of about 55 um
between the SRAMs and the spine edge and the bay beside the scale SRAMs. The SRAM inputs need room
for hold buffers at their pins.

Top
---

The top is a rectangle near 2:1. A west band of about 40 um holds the input registers and
``twa_west``. The spine runs from west to east between the two tile rows, and an east band of
about 40 um holds ``twa_east``, the last reduction stage and the output registers. The north tiles
(0 to 3) are placed R0 and the south tiles (4 to 7) MX, so every tile's pin edge faces the spine.
Channels between neighbouring tiles are at most 12 um wide.

.. list-table:: Pin sides of the top
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - West
     - ``op_*`` and ``wr_*``, around the west end of the spine
   * - East
     - ``res_*``
   * - South
     - ``apb_*``, ``scan_*``, ``clk`` (at the middle), ``pclk``, ``rst_n``, ``presetn``

Layers and power
----------------

Tile signals use M1 to M6 and top signals M1 to M7. M8 and M9 carry power. The tile grid has M1 and
M2 rails and M5 and M6 straps, with its power pins on M6 and the macros joined on M4 and M5. The
top grid has M7 straps at a 10.8 um pitch joined to the tiles' M6, with a VDD and VSS pair over
the middle of every tile, M8 straps at 5.4 um and M9 straps at 10.8 um over the whole die. The
drop analysis feeds a tile at the middle of each of its M6 pins, so the straps there carry most
of its current.


Sizes and margins
=================

These figures are planned. The outlines and the tile's cell budget are fixed from the first
synthesis with the approved cell list and scan flip-flops. The top's cell budget is fixed from its
synthesis after the changes that followed the RTL freeze.

Spine
   About 2,400 bits cross the west end of the spine: the eight operand blocks (2,112 bits), the
   write port's row block and address (277 bits) and the operand bus's control fields. The spine
   runs them on the horizontal layers M2, M4 and M6, whose pitches (36, 48 and 64 nm) give about
   64 tracks a micron. Taking about 34 of them as usable, beside power, vias and the tiles' pins,
   sets the spine at about 70 um high. The global-route congestion map of the first routed top
   raised it to 90 um: at 70 um, 6.9% of the die stood over what detailed routing can fill, most
   of it at the spine's west end, and at 90 um 2.6%.

Macros
   A tile's macros cover 6,320 um\ :sup:`2` (four of 16.72 x 84 um and two of 8.36 x 42 um),
   about a third of the tile.

Tile outline
   About 5,800 um\ :sup:`2` of cells with scan flip-flops is estimated, plus about 15% for the clock
   tree, hold buffers and repair. With the macros, the routed tile at 62% utilization (cells, taps
   and macros over the core) needs about 150 x 145 um.

Top outline
   Four tiles of 150 um, three channels and the two bands give about 720 um. Two tiles of 145 um
   and the spine give about 390 um. The channels between tiles are 10.8 um, so that the tile pitch
   of 162 um is 15 pitches of the top's M7 straps and every tile has a strap pair over its middle.
   The routed top is 721.5 x 394.2 um (1.83:1).

Cells
   The budgets are 36,000 cells a tile (about 10,000 to 13,000 a lane at LANES = 2) and 52,000 in
   the top, about 340,000 in all with 48 SRAM macros. They count the cells that synthesis gives,
   before the scan swap, the clock tree and repair. The top's count leaves out the eight tiles,
   which its synthesis report lists as one cell each (51,009 cells there, 51,001 of them the top's
   own).

   The top's budget is the sum of its units at LANES = 2, rounded up to the next thousand. The
   registers follow from the widths and depths of the RTL, and the other cells (logic, clock gates
   and inverters) are those that synthesis gives each unit. The approved flip-flop has only an
   inverted output, so most of the inverters restore the polarity of registers that drive a tile
   pin, a port or an adder. Logic that synthesis moves across a unit's border is counted where it
   lands. The west band's operand route (a multiplexer a bit for each of tiles 1 to 7) thus stands
   in the first spine stage for six tiles and in the top level for tile 4. The logic of the west
   band is divided by the registers that it feeds, and logic that feeds both the write port and the
   control is counted with the write port. In the east band, logic that feeds both the delay
   columns and the result register is counted with the delay columns.

   .. list-table:: Top cells at synthesis by unit (run route-5)
      :header-rows: 1
      :widths: 34 30 18 18

      * - Unit
        - Registers
        - Other cells
        - Cells
      * - Spine, stages 1 to 3
        - 6 x 528 + 3 x 288 + 12 = 4,044
        - 1,623
        - 5,667
      * - Pair adders (4 a lane)
        - 8 x 123 = 984
        - 15,432
        - 16,416
      * - Second-level and final adders (3 a lane)
        - 6 x 123 = 738
        - 11,574
        - 12,312
      * - Reduction alignment and capture
        - 2 x 10 x 32 = 640
        - 1,177
        - 1,817
      * - West band, input registers
        - 2,112 + 13 + 264 + 13 = 2,402
        - 12
        - 2,414
      * - West band, write port
        - 8 + 280 + 8 x 11 + 8 x 5 + 283 + 1 = 700
        - 1,183
        - 1,883
      * - West band, control
        - 48 + 123 = 171
        - 222
        - 393
      * - East band, delay columns
        - 42 x 128 = 5,376
        - 68
        - 5,444
      * - East band, result registers
        - 512 + 2 + 44 = 558
        - 744
        - 1,302
      * - APB and clock-domain crossing
        - 78 + 49 = 127
        - 314
        - 441
      * - Counters
        - 2 x 33 = 66
        - 262
        - 328
      * - Top level, outside the units
        - 0
        - 2,584
        - 2,584
      * - Top
        - 15,806
        - 35,195
        - 51,001

   Spine stage s holds the north and south operand blocks (528 bits) of the 4 - s columns still
   ahead, 288 bits of operand control, load and write (13 and 275), and the write valids of the
   tiles still ahead (12 in all, the other 12 being always 0). The 1,584 route multiplexers and
   six clock gates are most of its other cells.

   Each FP32 adder has 91 registers between its two stages and a 32-bit sum register, and 1,929
   other cells with its two clock gates. A lane has four pair adders, two second-level adders and
   the final adder. The reduction's own registers are ten of 32 bits a lane: the delays of pair
   sums 0 and 2, the operands of both second-level adders, two delays of the left sum and the final
   operands. Its other cells are mostly 1,152 inverters behind these registers and behind the east
   band's capture registers, which feed the pair adders.

   The west band's input registers take the operand bus (2,112 data bits and 13 bits of stream,
   swap, load and select) and every pin of the write port (264 data bits and 13 bits of valid,
   tile, row and block), behind ten clock gates. The decisions on a write are taken from these
   registers. The write port's state is eight flags (the write register's state, its kept
   classification and the window after a load), the skid entry (a valid flag, 264 data bits and 15
   bits of first, close, break, tile, row and block), the burst tracking (11 bits a tile), a drain
   counter of 5 bits a tile, the write output register (283 bits) and ``wr_ready``. The choice
   between the skid entry and the write register in front of the output register takes 284 of its
   other cells. The control holds 48 registers of load, buffer, operand, handshake and error state,
   and 123 of reset sequencing: the two of the synchronizer, the stretch counter of 7 bits and its
   flag, the 88 stages that delay ``rst_wr``, and 25 that distribute both resets.

   In the east band, the results of column c (128 bits, both tiles and both lanes) are captured at
   position c + 12 and delayed to position 23, which is 12 - c stages and 42 stages in all, each
   behind a clock gate. The result register holds 512 data bits, ``res_valid`` and ``res_kind``,
   and the valid and kind tags of positions 2 to 23 (44 bits). The multiplexer of forward and
   transposed results (707 cells) is most of its other cells.

   The APB slave has 76 registers and a reset synchronizer, and the crossing 43 registers and
   three synchronizers. Each counter has 32 bits and the flag that steps its upper half. The top
   level holds no register. Its cells are 1,991 inverters at tile pins and output ports, 539 of
   the operand route, 12 scan-out buffers and 42 others.

   The reduction, the east band's delay columns and the result register grow in proportion to
   ``LANES``, while the spine, the west band and the APB do not.

Hold buffers
   Hold buffers are counted apart from the cell budgets. Every input port has a minimum input
   delay of 0 from the mean clock arrival. The west band's input registers are clocked near that
   mean or later, because of where they stand in the tree (279 to 302 ps at FF in run route-5,
   against a mean of 283 ps), and the 5% derates on the insertion delay add to their hold
   requirement. The router therefore puts a chain of hold buffers on every input bit, about 5.3 on
   each bit of ``op_data`` in that run, and three fifths of all hold buffers stand on the input
   ports. Another 4,385 stand between successive registers of the east band's delay columns. The
   other 3,309 are on short paths between registers elsewhere (944 of them within the reduction)
   and behind the tiles' outputs (431). Their count is recorded for every run.

   .. list-table:: Routed top cells, run route-5 (fill, decap, taps and tiles left out)
      :header-rows: 1
      :widths: 70 30

      * - Cells
        - Count
      * - Kept from synthesis
        - 50,358
      * - Buffers and remapped gates of repair, with the two reset port buffers
        - 15,940
      * - Clock tree buffers, with the 18 that balance clock gates
        - 899
      * - Hold buffers (instances ``hold*``)
        - 20,160
      * - Routed top
        - 87,357

Write bandwidth
   A burst writes one row a cycle. Each weight SRAM then takes 2 writes every 4 cycles, the
   row-scale SRAM one write a cycle, and the column-scale SRAM 16 writes in 32 cycles (8 NaN marks
   and 8 final scales). The column-scale writes wait in a queue of 16 words, enough for the finals
   of one burst and the marks of the next, and drain at one a cycle.

Write engine drain
   The weight writes reach the SRAM at tile edges 2 and 3 and the row-scale write at edge 2. With
   a full column-scale queue behind them, a tile's write engine is idle 24 cycles (``WR_DRAIN``)
   after the tile input edge of its last row. The top counts this itself, and a load starts only
   when every tile's write engine is idle and no burst is open.

Reset timing
   Between the start of ``rst`` and the start of ``rst_wr`` the write path must empty.
   An order-breaking write may wait up to one drain (24 cycles) in the west band and then leaves
   it. A second order-breaking write to the same tile, taken into the skid entry behind it, waits
   for that write's drain (24 cycles), then takes 5 cycles through the write register and the
   spine and one more drain (24 cycles), 77 cycles in all, which leaves 11 of the 88.

Port budgets
   The budgets count from the mean clock arrival at the port registers, with 25 ps of setup
   uncertainty. The table gives what remains inside the block at 741 ps, before the 5% OCV
   derates. ``op_ready`` cannot be decoded from the offered transfer, because pin to pin that leaves
   741 - 300 - 300 - 25 = 116 ps. It is registered, as are ``op_loaded`` and ``wr_ready``.

   .. list-table::
      :header-rows: 1
      :widths: 40 20 20 20

      * - Interface
        - Input delay (ps)
        - Output delay (ps)
        - Left inside (ps)
      * - Operand bus ``op_*``
        - 300
        - 300
        - 416
      * - Write port ``wr_*``
        - 370
        - 370
        - 346
      * - Results ``res_*``
        -
        - 330
        - 386
      * - APB ``apb_*`` (10 ns)
        - 4,000
        - 4,000
        - 5,975
      * - Tile inputs (planned)
        - 250
        -
        - 466
      * - Tile outputs (planned)
        -
        - 300
        - 416

   The tile's budgets cover the clock-to-output of the spine registers and the top's wiring to and
   from the tile pins.

IR drop
   The static drop limit of 2% a rail is shared between the levels, because their drops add. The
   tile takes 0.6%, fed at its M6 pins, and the top 1.4%, from its M9 pins to the tile pins and its
   own cells. Each tile's macros draw 10.2 mW (2.2 mW a 256x128 macro and 0.7 mW a 256x32 macro).


RTL freeze
==========

The RTL is frozen at commit a6fff05. The last changes before the freeze came from the first
routed runs of the top: the west input registers' clock gates open on ``op_ready`` and
``wr_ready``, the FP32 adder's near-path differences are compound sums (commit 3105909), and each
264-bit operand block and each half of the write data has a clock gate of its own beside its pins
(commit a6fff05). A rewrite of the lane's group maximum and alignment distance was tried after
that and taken back: it gained the tile 10 ps after placement and 12 ps after the tree, but
sign-off's register check of the routed tile found 12 of its registers without a partner in the
RTL.

Two changes followed the freeze, each for a stage margin or a sign-off miss. The lane rewrite came
back (commit b21a91f) once the cause of the unpaired registers was found: its functions ended in
``return``, which the check's first Verilog reader rejects, and the reader it fell back on names
array registers as flat vectors. Its functions now assign their result to the function name. The
write port's inputs now go straight into the write register, and acceptance is decided on the
registered copy, with a skid entry for the write that arrives while ``wr_ready`` falls, because the
port's ready logic behind the 300 ps input budget failed setup by 10.5 ps at sign-off of the top
(run signoff-top-4) and by 25.3 ps in flat timing (run route-4). The skid entry lengthens the
worst write-path drain after a core reset to 77 cycles, so both resets now last 88 cycles.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and
the commit gives it.

The final outlines are 151.2 x 146.88 um for the tile, at 62% utilization (cells, taps and macros
over the core), and 721.5 x 394.2 um for the top.


Verification
============

A reference model in SystemVerilog, written from this specification, defines every result bit for
bit. It covers the decoding, the lane dot product, the requantizer, the column-scale rule with its
NaN marks and order breaks, the FP32 reduction, and the tile memories. A tile testbench and a top
testbench check the RTL against it. Each has at most 12 runs, all runs together take under 40 s,
and each run ends with ``BENCH PASS`` or ``BENCH FAIL``. The benches run in Verilator and in the
team's four-state simulator, and they use the project's own SRAM models, because the kit's model
ORs a write into the old word.

The top bench's runs cover these cases:

* ``workload`` writes the matrix and streams batches of 32 transfers for each stationary block in
  both products, with each load one batch ahead and a swap on the first transfer of each batch. It
  prints ``FIGURE dots_per_lane_cycle``, ``FIGURE latency_forward_cycles`` and
  ``FIGURE latency_transposed_cycles``, measured at the ports, for the throughput and latency goals
  of the sign-off limits.
* ``random`` (two seeds) gives random forward and transposed products, ``special`` special values
  and scale limits, and ``groups`` row and column loads over every group.
* ``bursts`` covers order breaks after rows 0 and 8, a new row 0 right after row 8, partial bursts,
  interleaved bursts of two tiles, NaN marks and ``ERR_ORDER``.
* ``order_breaks`` offers order-breaking writes back to back, behind a held break, while a load
  waits, and in the cycle that ``wr_ready`` falls, reads every row back and checks that a clean
  burst in one tile never waits.
* ``holds`` covers unloaded swaps after reset and stale buffers swapped back in (NaN results,
  ``ERR_UNLOADED_SWAP``), an early swap behind a column load (the hold, the late results and
  ``ERR_EARLY_SWAP``), a load asked for between rows 15 and 16 of a burst (checked after the
  burst), and a load that replaces a waiting one. After a core reset it writes order breaks to
  tiles 4 and 0 at consecutive edges, each behind a row 0 of its own tile, and ``wr_ready`` must
  stay 0 until the break to tile 0, whose tile goes idle a cycle later, leaves the west band. It
  then writes two order breaks in a row to one tile, with ``wr_ready`` held at 0 until the second
  leaves the west band, and a write right behind the row that ends the last burst while an early
  swap with a load is held, which must wait for that load. A held transfer taken with the write
  or after it must not hold the write.
* ``core_reset`` applies ``rst_n`` alone in mid-traffic with a load outstanding, right after row 0
  of a burst, at row 10, and with a closing row and a held order break in flight, each with a
  transfer in the first cycle that ``op_ready`` or ``wr_ready`` is high after it. It ends with a
  core reset after both buffers of every lane hold finite blocks, followed by unloaded swaps, which
  must give NaN. ``apb_reset`` applies ``presetn`` alone in mid-traffic and in the middle of APB
  accesses.
* ``counters`` runs 65,535 writes beside 65,535 transfers and reads ``STREAM_COUNT`` and
  ``WRITE_COUNT`` at 0xFFFF, 0x10000 and 0x10001.
* ``apb`` covers every register, the write-one-to-clear bits, the error responses and the
  crossing, two writes in a row, an ERRORS clear in the cycle an error sets the bit, and a core
  reset that meets a read in the crossing.

Every case in the tables of *Malegaon-TWA ports and registers* names the run that covers it there.
Among them, ``core_reset`` also takes a load in the first ready cycle after a reset and resets the
core with a burst open, a load waiting and a swap held, ``apb_reset`` asserts ``presetn`` during
an ERRORS write, ``counters`` reads both counters during traffic, and the tile's ``reset`` and
``groups`` cover the first cycle after each reset and a swap, stream and load in one cycle.

A short regression of the project's own builds and runs both benches at LANES = 1 and 3, including
column loads at ``op_sel`` 5 and 10, and fails when a run fails. A four-state simulation checks that
no control output of ``twa_top`` (``op_ready``, ``op_loaded``, ``wr_ready``, ``res_valid``,
``res_kind``, ``apb_pready``, ``apb_pslverr``) is unknown after reset. A scan shift simulation
through every chain and flat timing of both levels at SS and FF follow on the routed netlists. A
short script in CI holds the placed design to the floorplan and scan targets of this
specification.


Choice of LANES
===============

``LANES`` is planned at 2 and may be 1 to 3. It is set from the first synthesis of the tile with
the approved cell list, to come nearest to 36,000 cells a tile. ``make size-lanes`` synthesizes the
tile at each lane count. The figures below are from that run, recorded in the run table.

.. list-table:: Tile cells at the first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - ``LANES``
     - Tile cells
     - From 36,000
   * - 1
     - 21,214
     - -41%
   * - 2
     - 35,738
     - -1%
   * - 3
     - 51,973
     - +44%

``LANES`` is 2. A lane is about 12,860 cells, and the rest of the tile (write engine, load
sequencer, gather, requantizers and fill registers, input and output registers) about 10,000.
