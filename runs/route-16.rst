West band repaired, first layouts (route-16)
============================================

Run route-16 is ``make signoff THREADS=6`` in a clean clone at commit ba6d70b with an empty build
folder. Against route-15 it carries an RTL change to the west band after the freeze (commit
5895c61), the flat timing check that fails on negative slack (commit 8883114), the top bench's west
band cases (commits 36d6c35, 7c335cc and 072aa7b) and a routed repair that aims at 10 ps of hold at
the top instead of 15 (commit ba6d70b). The tile is unchanged and came out identical to route-15's.
The top was synthesized again (50,981 cells by sign-off's count, against 50,985), so its placement
and tree are new. The tile's sign-off run passed (28 items). The top's run failed two items, and it
was stopped after 70 minutes, so route-16 recorded nothing. Run route-17 (``route-17.rst``) repeats
the sign-off with the fix found here.

West band repair
----------------

Two faults were seen at the top's ports. ``wr_ready`` was 1 for one cycle while an order-breaking
write was held, because the write kept in the input register was counted as held only when the
skid entry would be empty in the next cycle. A write accepted during an early-swap hold took effect
before the load that the held transfer carries, because a parked write was released at the start
of any load. The holds run of the top bench now ends with both cases after a core reset. On the
west band of commit 007046f it fails six times (``wr_ready`` 1 at edge 30 from the first write and
at edge 28 from the closing row, three result mismatches in slots (2, *), and the held load reading
the new rows). On the repaired band it passes, and so does every other run of the bench.

Top sign-off of route-16
------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 437 s
           fail slew/func/SS: 1 pins over; worst u_west.g_write[1].u_gate.u_icg/SE 0.3236 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_west.g_write[1].u_gate.u_icg/SE 0.3236 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 441 s
   FAIL  clocks       15 of 16 items passed, 3488 s
           fail port_skew/func/SS/clk: 0.038449 ns (at most 0.03705), u_west.in_data[1511]$_DFF_P_/CLK at 0.5368, mean 0.4984; 12 of 2944 port registers over
   PASS  mutants      2 of 2 items passed, 4089 s

Every other item that had finished passed (24 of them). The scan enable reached the clock gate of
the write data's upper half through a 20-pin net of about 110 um. The enable's tree is repaired up
to the tree stage, where that pin read 132 ps on placement estimates. The global-route stage's
report read 286 ps, with 23 of 16,702 enable pins over the 256 ps aim, and nothing repaired it
after that. Commit 6132f96 repairs the limits again on the global routes (trial route-16d below).
The port register ``u_west.in_data[1511]``, behind operand gate 5, stood 39.8 ps after the mean in
the project's clock report (``make clock-report``). In route-16d, with the same tree, it stands
31.9 ps after the mean.

Trials
------

* route-16a: ``make route THREADS=6`` in a clone of commit 8883114, with the routed repair aiming
  at 15 ps of hold. Its routed database held +11.0 ps of hold at FF. To reach 15 ps the routed
  repair inserted 2,064 hold buffers, and their routes lengthened the clock branch
  ``clknet_2_0__f_u_west__00828_`` behind operand gate 2, so that its leaf arrived 23.7 ps later at
  FF. The worst hold fell to +3.7 ps in the flow (+4.4 ps timed at FF alone), and flat timing read
  -5.8 ps at FF on ``op_data`` inputs of blocks 2 and 3 (``flat_timing: FAIL at FF, worst hold
  slack -5.8 ps, below 0``).
* route-16b: route-16a's routed database repaired with a 10 ps aim. It took 338 hold buffers and
  ended at +10.9 ps setup and +10.3 ps hold, with flat timing +10.9 ps at SS and +1.1 ps of hold
  at FF. Route-16 repeats it from a clean build (commit ba6d70b).
* route-16c: from route-16a's placement, the long flip-flop outputs were buffered before the
  repairs of the tree and global-route stages as well as after them. None was long before the
  repairs, so the layout came out unchanged. Not kept.
* route-16d: from route-16's tree, the global-route stage repairs slew and load limits again, the
  enable's tree included (commit 6132f96). The enable's worst slew on global routes fell to
  187.3 ps with no pin over the aim. Setup on global routes went from -5.8 to -3.3 ps and after
  extraction from -1.1 to +16.7 ps, and the routed repair ended at +4.0 ps setup and +11.8 ps hold.
  Sign-off's electrical and slack items pass on it (setup +15.8 ps, hold +12.4 ps).

Stage margins
-------------

=========  ==========  ==========  ============  ==========
Level      Placement   Tree        Global route  Extraction
=========  ==========  ==========  ============  ==========
Margin     60          35          15            0
twa_tile   +73.3       +37.2       +22.4         +24.1
route-16   +61.3       +28.0       -5.8          -1.1
route-16d  +61.3       +28.0       -3.3          +16.7
route-15   +84.8       +45.8       +15.8         +11.7
=========  ==========  ==========  ============  ==========

The tile meets all four. The new top misses the tree and global-route margins:

* Tree, +28.0 ps on ``u_east.tag_kind[23]`` to ``u_east.res_data[402]``. The flip-flop's output
  buffer ``cts_register_wire_046873`` was inserted after the stage's last repair, one of 151 at that
  stage, and the path ends in a NAND2x1 and an INVx1 with 100 to 135 ps of slew.
* Global route, -5.8 ps in route-16, on ``op_data[1845]`` to ``u_west.in_data[1845]``. The path
  carries seven hold buffers for the pin's zero minimum delay, five from the tree stage and two
  from the global-route stage. Between the tree and the global routes operand gate 6 moved 53 ps
  later at FF, against 39 ps for the mean, so the path keeps 72.8 ps of hold slack at FF, while the
  chain's wires, detoured on the global routes, take 252 ps at SS (177 ps on the placement
  estimates). Setup repair took none of the buffers out.

Layout figures
--------------

=================================  ==============  ==============
Top                                route-15        route-16
=================================  ==============  ==============
Cells at synthesis                 50,985          50,981
Cells (routed, no fill or taps)    94,183          91,120
Hold buffers                       21,540          20,402
Flip-flop output buffers           2,489           2,444
SLVT share                         13.81%          12.29%
Mean clock arrival, SS / FF        450.1 / 281.5   483.8 / 298.6
Register spread routed, SS / FF    54.5 / 42.2     59.4 / 54.8
Register spread after the tree     48.8 / 39.4     41.9 / 33.7
Routed setup SS / hold FF (flow)   +5.3 / +15.6    +10.9 / +10.3
=================================  ==============  ==============

Project checks
--------------

================  ========================================================================
Check             Result on route-16
================  ========================================================================
Stage margins     tile passes; top misses three (above): FAIL
Flat timing       SS setup +10.9 ps (boundary +15.6 ps), SS hold +36.7 ps, FF setup
                  +198.8 ps, FF hold +1.1 ps (boundary +40.6 ps): pass
RC correlation    tile 0.75% and 5.08%: pass; top 1.03% and 15.10%: FAIL
Scan shift        8 of 8 tile chains and 76 of 76 top chains: pass
SLVT share        tile 8.42%, top 12.29%: pass
Equivalence       both routed netlists equal to the RTL, ``scan_en`` held low: pass
Routed gate       no router violations, no unrouted net, no negative slack: pass
Clock report      top mean 483.8 ps, spread 59.4 ps at SS routed (54.8 ps at FF): within the aim
Regression        21 benches, four-state check included: pass
================  ========================================================================
