Top mutant survivors
====================

The sign-off mutant check of ``twa_top`` was run again on commit 51449ec, which registers the
write pins first and lengthens both resets to 88 cycles, with
``signoff run signoff/twa_top.toml --only mutants -j 3``. Against the earlier runs (mut-top-1
and mut-top-2), old mutant 21 is now set aside by the tool, the test-enable and ``stage_valid``
survivors come back as mutants 2 and 113, tile 3's operand gate survives as 112 with another
change, and mutant 9 is new, in the rewritten write port.

========================  ==============  ==============  ========  ===========================
Run                       All mutants     Control         Time      Survivors
========================  ==============  ==============  ========  ===========================
mut-top-2 (347ca7e)       28 of 30        15 of 20        1,399 s   3, 21; 90, 96, 99, 110, 111
51449ec, before           28 of 30        15 of 20        1,955 s   2, 9; 90, 96, 99, 112, 113
51449ec, after            28 of 30        16 of 20        1,872 s   2, 9; 90, 96, 99, 112
signoff-top-17 (6132f96)  28 of 30        16 of 20        3,788 s   2, 9; 90, 96, 99, 113
signoff-top-19 (5d00782)  29 of 30        16 of 20        3,996 s   2; 90, 96, 99, 113
========================  ==============  ==============  ========  ===========================

In signoff-top-19 the holds run catches mutant 9, the same term at line 693, with the case of order
breaks to two tiles that came with the second west band repair (commit b36000e). The other
survivors are the same changes as in signoff-top-17, in RTL that the repair did not touch.

The west band's repair (commit 5895c61) changed the draw. In signoff-top-16 and signoff-top-17 the
operand gate of tile 3 always enabled, mutant 112 before, is mutant 113, and the ``stage_valid``
change, mutant 113 before, is mutant 114, which the tool proved equivalent. Mutant 112 is now
another change, also proved equivalent, and mutant 9 is the same term at line 693. Control mutant
108 holds the repair's new bit, ``w_behind_held``, at 1, and the holds run catches it.

The second run on 51449ec came after the proof and the records below were written, and read the
same inputs as the first (no RTL, bench, model or test list changed). Its only difference is
mutant 113, whose proof in the tool closed within its time limit this time and found it
equivalent, and the control mutant drawn in its place (115) was caught. Mutant 113 is still
argued below, because the next run may not close that proof.

In both runs the tool set aside 21 mutants by its own rule (a RAM's idle pins, unused reads, scan
mode) and redrew them, and proved 3 mutants equivalent itself, with 5 control mutants in the first
run and 6 in the second. Old mutant 21 was a row-scale SRAM's chip enable stuck at 1.

Each survivor was first run again by hand in the sign-off's own build of the bench
(``+signoff_mutant=N``). Every run passed, and the order_breaks run of mutant 9 printed the same
trace as the unmutated RTL (every write at the same edge, the same waits behind order breaks).

Outcome
-------

========  =======  ==========================================  ==========================
Mutant    Draw     Change                                      Outcome
========  =======  ==========================================  ==========================
2         all      test-enable pin of ``u_gate_late`` in       open, argued below
                   ``u_tile_5.u_wbuf`` inverted
9         all      skid term of ``skid_next_valid`` stuck at   caught by the holds run in
                   1 (``rtl/twa_west.sv`` line 693)            signoff-top-19; argued
                                                               below before that
90        control  bit 28 of the stream counter stuck at 0     open, needs 2\ :sup:`28`
                   at the upper adder's input                  transfers
96        control  byte enable 28 of lane 1's buffer 0 in      open, argued below
                   tile 5 stuck at 1
99        control  reset term lost from the spine's stage-3    open, shows only in
                   operand gate                                ``res_data`` while
                                                               ``res_valid`` is 0
112, 113  control  operand gate of tile 3 always enabled       open, argued below
                   (``core_reset`` term stuck at 1)
113, 114  control  lane 0 of tile 0 loses the reset of         argued below, proved by
                   ``stage_valid``                             the tool in the second run
                                                               and in signoff-top-17, no
                                                               answer from the
                                                               equivalence checker
========  =======  ==========================================  ==========================

No bench case was added. For every survivor but 90, the argument below shows that no input
sequence at the ports changes an output that the specification defines, so a check against the
model cannot see it. Mutant 90 needs more transfers than a bench run can send.

Mutant 9, argued unreachable
----------------------------

The argument below was made on the west band before commits 5895c61 and b36000e. The band of
commit b36000e counts a write behind a skid entry as held whenever its tile is busy in the next
cycle, and there the mutated term shows: the holds run catches the mutant in signoff-top-19, so
the argument no longer applies.

``skid_next_valid`` feeds only the hold terms of ``write_next``, the next value of ``wr_ready``.
The mutant therefore behaves exactly as the RTL if ``write_next`` with the mutated term equals
``write_next`` in every reachable state of the RTL. A property check of that on a copy of the
west band, made with an open model checker from a start of zeros with ``scan_en`` low and both
reset stages free, held, and refuted a copy with the term stuck at 0. It is not kept in the
project. The team's equivalence checker gave no answer on the same question (see `Proofs with
the equivalence checker`_), so the mutant stays open.

The argument below and the property check were made on the west band before its repair. The
repair (commit 5895c61) lets ``skid_next_valid`` also choose how the write kept in the input
register is held, so the mutated term now reaches a second hold term, and neither the argument
nor the property check was made again for it. The mutant survived signoff-top-17, and it stays
open.

The check took 595 s, and the refutation 4 s (a counterexample at step 7). The mutated term can only matter in a cycle with ``wr_ready`` at 0
and the skid entry empty or issuing. The port closes for a held order break on ``drain_next`` of
the break's tile, so it reopens in the very cycle in which the break issues. While it is closed
for a load, no write issues, and every drain counter has reached 0 before the load may start.

Proofs with the equivalence checker
-----------------------------------

``make mutant-9`` and ``make mutant-113`` try to prove a mutant equal to the RTL at the ports of
one unit, from reset. Each writes the mutated copy of the sources, synthesizes it and runs two
jobs of the equivalence checker. The first proves the mutant's netlist equal to the mutant's RTL
(the link). The second proves that netlist equal to the unmutated RTL (the proof). Both claim
equal outputs after the reset from any two power-ups that are alike in the paired registers, for
every input sequence, so together they say that the mutant and the RTL agree after the reset
from one power-up. Only exit 0 counts as a proof. Exit 2 means no answer and proves nothing.
``make mutant-9-bad`` runs the same flow on the same term stuck at 0, which the open model
checker refuted, and must end in exit 1. ``make mutant-proofs`` runs ``mutant-9`` and then
``mutant-9-bad``, and prints PASS only if the first ends in exit 0 and the second in exit 1.

=============  ==================================  ===============================  ===========================
Mutant         Method                              Command                          Result
=============  ==================================  ===============================  ===========================
9              the west band's ports, ``rst_n``    the proof job of                 link exit 0, equivalent,
               low for 96 cycles, ``scan_en`` at   ``make mutant-9``, 2 threads     1 s. Proof exit 2, no
               0, 2400 s budget                                                     answer, 1,456 s
9              as in the first row                 ``make mutant-9``                link exit 0, 1 s. Proof
                                                   ``MUTANT_THREADS=3``             exit 2, no answer, 1,489 s
9              roles turned round, the mutant's    the proof job of                 exit 2, no answer,
               RTL against the RTL's netlist,      ``make mutant-9`` with the       1,279 s
               2000 s budget                       designs exchanged, 3 threads
9 stuck at 0   as in the first row                 ``make mutant-9-bad``            link exit 0, 1 s. Proof
(bad case)                                                                          exit 1, not equivalent,
                                                                                    39 s, ``wr_ready`` differs
                                                                                    at frame 560
113            the top's ports, tile 0 a renamed   ``make mutant-113``              link exit 0, equivalent,
               copy on both sides, tiles 1 to 7    ``MUTANT_THREADS=3``             13 s. Proof exit 2, no
               black boxes, 64 rounds of ``clk``                                    answer, 1,624 s
               and ``pclk`` with ``rst_n`` and
               ``presetn`` low, ``scan_en`` at 0,
               2400 s budget
=============  ==================================  ===============================  ===========================

All runs were made on commit d8242b2. The first run of mutant 9 came from an earlier version of
the script, which ran the same proof job, and its link job was run apart. In every run without
an answer the checker's search for a relation between the two designs' registers used up its
share of the budget and stopped, with no run found in which the designs part. A proof of mutant 9 needs a relation that holds only in reachable
states (every drain counter at 0 whenever the port is closed with the skid entry empty or issuing
and nothing else holds it closed), and the checker did not find one.

Mutant 9 is tried at the west band's ports with every input but ``scan_en`` free. A proof there
would need nothing that only the top guarantees, because the argument below rests on the band's
own registers (the drain counters stand for the tile write engines). It would also hold at the
top's ports, where the band's ports are driven by the top's pins or read by the spine.

Mutant 113 cannot be proved at the tile's ports. There the reset pin is free after the first
reset, and a reset of fewer than 9 cycles would leave ``stage_valid`` set, which the tile's
``res_valid`` and result register would show. At the top every core reset is stretched to at
least 88 cycles, so the top is the smallest unit whose ports make the claim true. Only tile 0
holds the mutant, so it becomes a renamed copy, ``twa_tile_zero``, in both designs, and the other
seven tiles are black boxes.
The boxes are the same module on both sides and their input pins are compared, while their
outputs are free inputs common to both designs, so a proof with them would hold for any tile
behind them. The checker counts the reset in rounds of both clocks, at most 64 of them.

These limits hold for any pass of these targets. ``scan_en`` is held at 0, so scan mode is not
covered. The first reset lasts 96 cycles at the west band and 64 rounds at the top, although the
integration guide asks only for three cycles, while every later reset may be of any length.
Outputs are not compared during that first reset. Both designs start alike in their paired
registers, as the mutant check's own prover starts them (from zeros), and not from two unrelated
power-ups. The checker pairs the registers itself, and the link and the proof join through the
mutant's netlist only where both jobs give each register the same partner.

Open survivors
--------------

Mutant 2
  The gate is always open in functional mode, so the row stage of tile 5's write path reloads in
  every cycle from the tile's write input registers. Those registers change only at an edge that
  carries a write or during the write-path reset, so between writes the row stage reloads the
  values of the last write, and the row-scale word, which it merges slot by slot, is merged with
  the same row again. At the end of the write-path reset the row stage takes one more value than
  the RTL does, but that value is not used until the first write after the reset. That write
  always has ``wr_first`` = 1, because the core reset closed every burst and no write is accepted
  before the write-path reset ends, so it rewrites all four slots of the row-scale word and
  restarts the column maxima. At the tile's own
  ports a first write without ``wr_first`` would show it, which the west band never sends.

Mutant 90
  The input is allowed, but bit 28 takes 2\ :sup:`28` transfers (several hours of simulation),
  and the bench cannot preset the counter. ``counters`` covers the carry into the upper half.

Mutant 96
  Byte 28 of the buffer is written at every step of a fill that targets the buffer, not only at
  its own step. Its own step is the last one that writes the lane (step 1 of a row load, step 7
  of the lane's chunk in a column load), so the byte ends with the right value before the buffer
  can be used. During a core reset the byte also takes the fill data, but a reset makes both
  buffers invalid (the lanes give NaN), and the next load rewrites every byte.

Mutant 99
  The stage-3 operand registers no longer load during a core reset. After the reset they hold
  the last operands sent before it, where the RTL holds those on the operand pins in the last
  reset cycles. Tiles 3 and 7 take them into their lanes during the reset, and the difference
  reaches ``res_data`` through the east band, which loads in every reset cycle. It stays there
  only until the first result, while ``res_valid`` is 0. The specification leaves ``res_data``
  undefined then, so no check against the model can see it.

Mutant 112, now 113
  Tile 3's operand register loads in every cycle instead of only behind ``op_stream``. The lanes'
  first stage loads only in a cycle with the stream register at 1, which is set at the same edge
  as the operand register, so every transfer still meets its own operands. What the lanes take
  from it differs only in the first cycle of a core reset, where the RTL keeps the old operands
  and the mutant takes the new ones. The lane stages, the tile's result register and the east
  band load in every reset cycle, about 24 stages in all, so the difference leaves them long
  before the 88-cycle reset ends. Until then it can show in ``res_data`` while ``res_valid`` is 0.

Mutant 113, now 114
  ``stage_valid`` of lane 0 in tile 0 then shifts in the tile's stream register during a reset
  instead of clearing. The stream register clears at the first reset edge, so ``stage_valid`` is
  0 after 9 reset cycles, and during the reset every stage loads and the tile's ``res_valid`` is
  held at 0 anyway. The argument counted a 64-cycle reset before commit 51449ec. The core reset
  now lasts at least 88 cycles at every tile (the stretch counter starts at ``RESET_CYCLES`` - 1
  = 87 once the synchronized ``rst_n`` is seen low), far more than the 9 needed.

Not checked
-----------

The benches were not run at LANES = 1 and 3 for these mutants. The open model checker's proof
of mutant 9 starts from zeros, as the mutant check's own prover does, and not from every
power-up state. No equivalence job has closed on mutant 9 or 113, so both stay argued.
