=================================
Malegaon-TWA ports and registers
=================================

``twa_top`` has four interfaces on ``clk`` (an operand bus and a write port on the west edge and a
result bus on the east edge) and an APB slave on ``pclk``. This document gives everything that you
can see at these ports and in the registers. Formats, memory maps, the arithmetic and the latency
are specified in *Malegaon-TWA specification*.


Top ports
=========

``LANES`` comes from ``twa_pkg``. Every output is driven straight from a flip-flop, except
``scan_out``. The operand inputs go to the west input register, and their fields also feed a
shallow decode into the next values of ``op_ready``, ``op_loaded`` and the operand control
registers. The write inputs go to the west write register with no logic in front of it, and
``wr_ready`` is decoded from registers alone. The APB inputs are decoded by the slave's ``pclk``
logic.

.. list-table:: ``twa_top`` ports
   :header-rows: 1
   :widths: 16 6 10 10 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Registered
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 741 ps
   * - ``rst_n``
     - in
     - 1
     - none
     - synchronizer
     - Core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - none
     - synchronizer
     - APB reset, active low, asynchronous
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - yes
     - A transfer is offered
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - yes
     - A transfer offered now is accepted at the next edge
   * - ``op_stream``
     - in
     - 1
     - ``clk``
     - yes
     - The transfer carries operands and gives a result
   * - ``op_swap``
     - in
     - 1
     - ``clk``
     - yes
     - Make the shadow blocks active before this transfer's operands
   * - ``op_load``
     - in
     - 2
     - ``clk``
     - yes
     - Load beside the transfer (0 none, 1 rows, 2 columns, 3 reserved)
   * - ``op_sel``
     - in
     - 9
     - ``clk``
     - yes
     - Load selection (row group and column block, or column group)
   * - ``op_data``
     - in
     - 2112
     - ``clk``
     - yes
     - Eight operand blocks, block t in bits 264t+263 to 264t
   * - ``op_loaded``
     - out
     - 1
     - ``clk``
     - yes
     - The shadow blocks hold a completed load and no load is outstanding
   * - ``wr_valid``
     - in
     - 1
     - ``clk``
     - yes
     - A write is offered
   * - ``wr_ready``
     - out
     - 1
     - ``clk``
     - yes
     - A write offered now is accepted at the next edge
   * - ``wr_tile``
     - in
     - 3
     - ``clk``
     - yes
     - Tile
   * - ``wr_row``
     - in
     - 5
     - ``clk``
     - yes
     - Local row
   * - ``wr_blk``
     - in
     - 4
     - ``clk``
     - yes
     - Row block
   * - ``wr_data``
     - in
     - 264
     - ``clk``
     - yes
     - Elements of columns 32 ``wr_blk`` to 32 ``wr_blk`` + 31, row scale in bits 263 to 256
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - yes
     - One result transfer
   * - ``res_kind``
     - out
     - 1
     - ``clk``
     - yes
     - 0 forward, 1 transposed
   * - ``res_data``
     - out
     - 8 * LANES * 32
     - ``clk``
     - yes
     - Result slots
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - decoded
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - decoded
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - decoded
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - yes
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - yes
     - Access complete, access failed
   * - ``scan_en``
     - in
     - 1
     - static
     - no
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 76
     - shift
     - no
     - Chain inputs
   * - ``scan_out``
     - out
     - 76
     - shift
     - no
     - Chain outputs

The chain assignment is in *Malegaon-TWA specification*, section Scan.


Operand bus
===========

Transfers
---------

A transfer is accepted at a rising edge of ``clk`` at which ``op_valid`` and ``op_ready`` are both
1. ``op_ready`` never depends on the transfer that is offered, so you may offer, change or withdraw
a transfer at any edge at which it is not accepted. Transfers take effect in the order in which
they are accepted. A single transfer may carry a stream, a swap and a load, and they take effect in
this order:

#. The swap makes the shadow blocks of every lane active.
#. The operands of a stream transfer are used with the active blocks, including a block just
   swapped in.
#. The load starts, or is queued, to fill the new shadow blocks.

A transfer with none of the three is accepted and has no effect. A swap with ``op_stream`` = 0
still swaps and gives no result.

The active kind after the transfer's swap routes the operands. For rows (forward), block 0 of
``op_data`` goes to every tile and blocks 1 to 7 are ignored. For columns (transposed), block t
goes to tile t.

.. list-table:: Load codes
   :header-rows: 1
   :widths: 12 18 70

   * - ``op_load``
     - Load
     - ``op_sel``
   * - 0
     - none
     - ignored
   * - 1
     - rows
     - ``[8:4]`` row group, ``[3:0]`` column block
   * - 2
     - columns
     - ``[8:0]`` column group
   * - 3
     - none
     - ignored, and ``ERR_LOAD_CODE`` is set. The rest of the transfer takes effect.

Loads
-----

A load is outstanding from its acceptance until it has filled every tile. At most one load executes
and one waits. A load starts only when no tile has an open burst and every tile's write engine is
idle. A load that waits behind an executing load starts T_FILL + 1 cycles after that load started,
once no burst is open and every write engine is idle. Its duration and the point at which the shadow
blocks are complete are given in *Malegaon-TWA specification*, section Loads.

``op_loaded`` is 1 when no load is outstanding and the shadow blocks hold a completed load that has
not been swapped in. It falls in the cycle after a swap or a load is accepted, and it is 0 after a
core reset. It stays 0 while a transfer is held by an early swap. When it rises, a swap accepted
from then on reaches every tile after that tile's shadow blocks are complete. It rises no more than
two cycles after the earliest edge at which that holds.

Swaps
-----

The value of ``op_loaded`` during the cycle before the accepting edge decides how a swap is handled.
The last column of this table and of the tables of cases below names the runs of the top testbench
that cover each case.

.. list-table:: Swaps
   :header-rows: 1
   :widths: 26 56 18

   * - State at acceptance
     - Outcome
     - Covered by
   * - ``op_loaded`` = 1
     - Normal swap. The loaded blocks become active.
     - ``workload``, ``random``
   * - ``op_loaded`` = 0, a load outstanding (early swap)
     - The transfer is held in the west input register and ``ERR_EARLY_SWAP`` is set. ``op_ready``
       is 0 from the next cycle until the loads accepted before it have completed. The transfer
       then proceeds normally, including any load that it carries, and ``op_ready`` returns to 1.
       Its result and every later result leave later by the length of the hold. A load that the
       transfer carries is accepted with it. It replaces no waiting load, starts or waits when the
       hold ends, and a write accepted after the transfer takes effect after it, unless a burst is
       open when the write reaches the band.
     - ``holds``, ``random``
   * - ``op_loaded`` = 0, no load outstanding (unloaded swap)
     - Accepted without a hold, and ``ERR_UNLOADED_SWAP`` is set. The blocks are swapped and the
       new active blocks are invalid, so every lane gives NaN until a completed load is swapped
       in.
     - ``holds``, ``core_reset``

Throughput
----------

You can stream one transfer a cycle without a stop, in both products, when you issue each load on
a transfer of the batch before the one that uses it and swap only while ``op_loaded`` is 1. A load
then completes well within a batch of 32 transfers.


Results
=======

Every accepted stream transfer gives exactly one result transfer, in acceptance order, with
``res_valid`` = 1 for one cycle. A transfer accepted at edge n is sampled by the receiver at edge
n + 24. There is no backpressure. ``res_kind`` and ``res_data`` are to be ignored while
``res_valid`` is 0.

Slot (t, l) is ``res_data[32*(t*LANES + l) +: 32]``.

.. list-table:: Result slots
   :header-rows: 1
   :widths: 12 30 58

   * - ``res_kind``
     - Active blocks
     - Slot (t, l)
   * - 0
     - rows, or no valid active block
     - Tile t, lane l. NaN when the block is invalid, +0 when it is NULL.
   * - 1
     - columns
     - Slot (0, l) is the FP32 reduction of the eight tiles' lane-l values. Every other slot is 0.


Write port
==========

A write is accepted at a rising edge at which ``wr_valid`` and ``wr_ready`` are both 1.
``wr_ready`` never depends on the write that is offered, so you may offer, change or withdraw a
write at any edge at which it is not accepted. The write port takes one row a cycle. Each write
carries one row block, and the 32 rows of a (tile, block) pair form a burst written in row order.
Bursts in different tiles may interleave. The burst rules, the NaN marks and the column-scale rule
are in *Malegaon-TWA specification*, section Stationary data.

The west band classifies a write in the first cycle after its acceptance, so ``wr_ready`` in that
cycle does not yet reflect it. When the write has to wait in the band, one more write can be
accepted at the next edge, and it waits behind the first. The band holds at most these two writes,
and every write takes effect and reaches its tile in acceptance order.

``wr_ready`` is 0 in these cases, and 1 otherwise:

* while the core reset or the write-path reset is active,
* while an order-breaking write is held in the west band until its tile's write engine is idle,
  except in the first cycle after its acceptance,
* while a load waits and no burst is open, so that the write engines go idle and the load can
  start, except in the first cycle after the write that ended the last open burst, or a load that
  found no other load waiting, was accepted,
* from the cycle after a load starts until a write accepted next can no longer reach a tile less
  than N + 2 edges after the load did.

A write accepted at the end of one of these first cycles waits in the west band, behind the held
write or until the load has started and can no longer collide with it. A write accepted after a load
takes effect after it, unless a burst is open when the write reaches the band. A write that
continues an open burst is never blocked by a waiting load, which waits for the burst to end.


APB registers
=============

The slave is APB3 with byte addresses and word access. Registers in the ``pclk`` domain complete
with no wait state, except just after the ``presetn`` release. An access to a core register
crosses to ``clk`` through a request and acknowledge handshake, and ``apb_pready`` rises when the
acknowledge returns. A core-register write takes effect in the core before its ``apb_pready``, so
a following read sees it. ``apb_pready`` falls at the third rising edge of ``pclk`` that samples
``presetn`` low and stays 0 until an access after the release.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 16 9 8 45 14

   * - Address
     - Name
     - Access
     - Domain
     - Bits
     - Reset
   * - 0x000
     - ID
     - RO
     - ``pclk``
     - [31:0] ``32'h5457_4131``
     - constant
   * - 0x004
     - CONFIG
     - RO
     - ``pclk``
     - [3:0] LANES, [7:4] number of tiles (8), [31:8] 0
     - constant
   * - 0x008
     - SCRATCH
     - RW
     - ``pclk``
     - [31:0] free for software
     - 0 by ``presetn``
   * - 0x00C
     - RESET_STATUS
     - RO
     - ``pclk``
     - [0] the core reset is active (synchronized to ``pclk``), [31:1] 0
     - follows the core
   * - 0x010
     - CORE_STATUS
     - RO
     - core
     - [0] ``op_loaded``, [1] a load is outstanding, [2] a burst is open in some tile, [3] a
       transfer is held by an early swap, [31:4] 0
     - 0 by ``rst_n``
   * - 0x014
     - ERRORS
     - RW1C
     - core
     - [0] ``ERR_EARLY_SWAP``, [1] ``ERR_UNLOADED_SWAP``, [2] ``ERR_LOAD_CODE``, [3] ``ERR_ORDER``,
       [31:4] 0. Writing 1 clears a bit.
     - 0 by ``rst_n``
   * - 0x018
     - STREAM_COUNT
     - RO
     - core
     - [31:0] accepted stream transfers, wrapping
     - 0 by ``rst_n``
   * - 0x01C
     - WRITE_COUNT
     - RO
     - core
     - [31:0] accepted writes, wrapping
     - 0 by ``rst_n``

An access completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect, in these
cases:

* an address outside the map, or an unaligned address (``apb_paddr[1:0]`` not 0),
* a write to a read-only register,
* an access to a core register while RESET_STATUS[0] is 1.

Every other access completes with ``apb_pslverr`` = 0, and a reserved bit reads as 0.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or resource, or says that the
order is free.

.. list-table:: Conflicts and their outcome
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Covered by
   * - A write and a load accepted at the same edge
     - The write takes effect first. If it opens or continues a burst, the load waits for the burst.
     - ``order_breaks``
   * - A write that would reach a tile while a load reads its SRAMs
     - Not possible. A write accepted at the end of the cycle in which the load starts waits in the
       west band, and ``wr_ready`` is 0 from then on until writes can no longer collide.
     - ``order_breaks``
   * - A load accepted while a burst is open in any tile
     - The load waits until every burst has ended and every write engine is idle. Writes that
       continue the open bursts are accepted. ``op_loaded`` stays 0.
     - ``holds``, ``order_breaks``
   * - A load waiting with no burst open
     - ``wr_ready`` is 0 until the load has started and passed its SRAM reads, from the second cycle
       after the load, or the write that ended the last burst, was accepted. A write accepted at the
       end of the first cycle waits in the west band and takes effect after the load.
     - ``order_breaks``
   * - A load accepted while another executes
     - It waits behind the executing load.
     - ``random``
   * - A load accepted while another waits
     - It replaces the waiting load, which never takes place, unless it rides on a transfer held by
       an early swap. A write waiting behind the replaced load takes effect after the new one.
     - ``holds``
   * - A load accepted while the shadow blocks hold a completed load not yet swapped in
     - The new load overwrites the shadow blocks. ``op_loaded`` falls.
     - ``random``
   * - A swap against an unfinished load
     - An early swap (see Swaps). It is held, ``ERR_EARLY_SWAP`` is set, and the results leave
       late by the hold.
     - ``holds``, ``random``
   * - A swap with no load outstanding and ``op_loaded`` = 0
     - An unloaded swap (see Swaps). It is accepted, ``ERR_UNLOADED_SWAP`` is set, and the lanes
       give NaN.
     - ``holds``, ``core_reset``
   * - A swap and a load in one transfer
     - The swap, then the operands, then the load into the new shadow blocks.
     - ``workload``
   * - A burst left unfinished while a load waits
     - The load, and a swap held behind it, wait until the burst ends or the core is reset.
       ``op_ready`` stays 0 during such a hold.
     - ``holds``, ``core_reset``
   * - A write that breaks the order of a burst
     - ``ERR_ORDER`` is set and the open burst ends where it is. The write is accepted and held in
       the west band until its tile's write engine is idle, and then starts a new burst at its own
       row. ``wr_ready`` is 0 during the hold from the second cycle after the acceptance, and a
       write accepted at the end of the first cycle waits behind the held one.
     - ``bursts``, ``order_breaks``, ``holds``
   * - Row 0 to a tile whose burst is open
     - An order break. The new burst starts at row 0 and is full, so it writes final column scales
       if its rows then arrive in order.
     - ``bursts``, ``order_breaks``
   * - Writes to different tiles in consecutive cycles
     - Each tile keeps its own burst. There is no conflict.
     - ``bursts``
   * - Two APB writes in a row
     - APB completes them one after the other. Each takes effect before its ``apb_pready``.
     - ``apb``
   * - An ERRORS write that clears a bit in the cycle an error sets it
     - The bit stays set.
     - ``apb``
   * - A counter read during traffic
     - Returns the count at some edge between the request and the acknowledge. The order is free.
     - ``counters``
   * - A held early-swap stream transfer and STREAM_COUNT
     - It is counted once. A read during the hold may or may not include it.
     - ``holds``, ``random``


Resets at the ports
===================

``clk`` must run while ``rst_n`` is low and ``pclk`` while ``presetn`` is low, because every reset
inside is synchronous. The reset lengths are derived in *Malegaon-TWA specification*, sections
Resets and Sizes and margins.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 22 60 18

   * - Event
     - Outcome
     - Covered by
   * - ``rst_n`` asserted
     - ``op_ready``, ``wr_ready``, ``res_valid`` and ``op_loaded`` fall to 0 as the core reset
       starts. Every write accepted before is still written completely, with its NaN marks and final
       column scales. Results still owed may be lost, but any result that leaves is correct and the
       next one in acceptance order. Loads outstanding are dropped, both stationary blocks become
       invalid, open bursts end, and the core error bits, counters and CORE_STATUS clear. SRAM
       contents are kept.
     - ``core_reset``, ``apb``
   * - Core reset ends
     - ``op_ready`` is 1 in the first cycle after the core reset ends, and a transfer offered in
       that cycle is accepted. Loads may be accepted and started at once.
     - ``core_reset``
   * - Write-path reset ends
     - ``wr_ready`` is 1 in the first cycle after the write-path reset ends, and a write offered in
       that cycle is accepted.
     - ``core_reset``
   * - ``rst_n`` alone, APB side
     - SCRATCH keeps its value and pclk-domain accesses complete normally. A core-register access
       while RESET_STATUS[0] is 1 completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. An
       access already in the crossing when the core reset starts completes, either normally or
       with that error response. The order is free, and no access is left pending.
     - ``apb``
   * - ``presetn`` asserted
     - SCRATCH clears and the pclk side of the crossing resets. ``apb_pready`` falls at the third
       rising edge of ``pclk`` that samples ``presetn`` low and stays 0 until an access after the
       release. An access in progress is abandoned. A core-register write
       already in the crossing may or may not take effect, and no other core register changes.
       Core traffic, the core error bits and the counters are not affected.
     - ``apb_reset``
   * - ``presetn`` released
     - An access started in the first two cycles after the release completes normally, after up
       to two wait states.
     - ``apb_reset``


Port timing
===========

The port budgets of the sign-off limits count from the mean clock arrival at the clock pins of the
port registers, not from the block's ``clk`` pin. The budgets and what remains
inside the block are derived in *Malegaon-TWA specification*, section Sizes and margins.

The budgets therefore bind the neighbouring clocks. The clock of the registers that drive or
capture a block's ports must reach them at the mean arrival of the block's port registers at each
corner. In practice the clock reaches the block's clock pin earlier, by the port registers'
insertion delay. The top does this for each tile, and chip integration must do it for the top,
with the top's delays given in *Malegaon-TWA integration notes*, section Clocks. The tile's delays
below are the mean clock arrival over its registers, from its clock pin and midway between early
and late, on the routed and extracted tile of run route-10 (commit d8242b2), which is route-5's
tile rebuilt identical. They were read in a timing session with one corner loaded and the tile's
functional constraints, and they change with every new clock tree. The sign-off run of the release
gives the values that bind.

.. list-table:: Tile port register insertion delay (binding)
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Block
     - Clock
     - Planned at SS / FF
     - Measured at SS
     - Measured at FF
   * - ``twa_tile``
     - ``clk``
     - about 250 ps / 130 ps
     - 220 ps
     - 127 ps


Tile ports
==========

``twa_tile`` is used only inside ``twa_top``. Every port except ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` is registered inside the tile. The tile never stalls, because the top schedules loads
and writes from the fixed times of *Malegaon-TWA specification*, section Loads.

.. list-table:: ``twa_tile`` ports
   :header-rows: 1
   :widths: 16 6 12 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Core reset, synchronous, active high
   * - ``rst_wr``
     - in
     - 1
     - Write-path reset, synchronous, active high
   * - ``scan_en``
     - in
     - 1
     - Scan enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, tied to 0 in the RTL
   * - ``op_stream``
     - in
     - 1
     - Stream transfer, the operands are valid
   * - ``op_swap``
     - in
     - 1
     - Swap before this transfer's operands
   * - ``op_data``
     - in
     - 264
     - Operand block for this tile
   * - ``ld_valid``
     - in
     - 1
     - Load command
   * - ``ld_kind``
     - in
     - 1
     - 0 rows, 1 columns
   * - ``ld_sel``
     - in
     - 9
     - ``op_sel`` of the load
   * - ``wr_valid``
     - in
     - 1
     - Write of one row
   * - ``wr_first``
     - in
     - 1
     - First row of a burst
   * - ``wr_close``
     - in
     - 1
     - Row 31 of a full burst with every row in order
   * - ``wr_row``
     - in
     - 5
     - Local row
   * - ``wr_blk``
     - in
     - 4
     - Row block
   * - ``wr_data``
     - in
     - 264
     - Elements and row scale
   * - ``res_valid``
     - out
     - 1
     - Result valid, registered
   * - ``res_data``
     - out
     - LANES * 32
     - Lane l in bits 32l+31 to 32l, registered

The inputs are sampled into the tile input registers at edge n (tile edge 0), and the output
registers are loaded at edge n + 9, so a receiver samples ``res_valid`` and ``res_data`` at edge
n + 10. The top guarantees these rules at the tile ports:

* ``ld_valid`` may come with ``op_stream`` and ``op_swap`` in one cycle. The tile then swaps, uses
  the operands, and starts the load.
* A swap arrives T_FILL or more edges after the load that it makes active.
* A load arrives only when the tile's write engine is idle.
* A write never arrives less than N + 2 edges after a load.

The tile testbench keeps to these rules with no margin (``groups``, ``random``). It swaps exactly
T_FILL edges and writes exactly N + 2 edges after a load, starts a load as soon as the write engine
is idle, and sends a load with a swap and a stream in one cycle.

The tile registers ``rst`` and ``rst_wr`` like its other inputs, so each takes effect one cycle
after it reaches the pin. A stream transfer or a write that arrives in the first cycle after the
corresponding reset falls at the pin is ignored. The top never sends one then, because its reset
distribution and its ready outputs keep one idle cycle after each reset. The tile testbench's
``reset`` run offers a stream and a write in that first cycle and in the next.
