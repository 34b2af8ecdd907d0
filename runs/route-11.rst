Scan pins with a smaller functional budget (trials)
===================================================

The top's stage margins after placement and tree fail in route-10 (+2.6 and -54.3 ps against 60
and 35 ps), and every failing path is a scan wire of about 300 um between a north tile and the
south edge. In functional mode these pins carry no data: ``scan_en`` is low, so no flip-flop
reads ``scan_in``, and ``scan_out`` is not used. They were still timed with the operand bus's
300 ps outside the block, which leaves 164 ps for the wire after the tile's own 422 ps from its
clock pin to ``scan_out``. Commit a343b91 gave them 100 ps outside the block in functional mode
(the shift mode keeps 4 ns each way), and commit 3b24d87 took the change back after the trials
below.

Trials
------

Route-11a ran the layout at commit a343b91's settings with 3 threads in a work tree, and route-11b
in a clean clone at a343b91 with 6 threads. Both layouts came out stage for stage the same.

=============  ============  ============  ============  ============  ==============
Run            Placement     Tree          Global route  Extraction    Routed, FF hold
=============  ============  ============  ============  ============  ==============
Margin         60            35            15            0
route-10       +2.6          -54.3         +15.6         +7.3          +10.1
route-11b      +76.0         +40.7         +46.5         +38.0         +0.2
=============  ============  ============  ============  ============  ==============

All four margins hold at both levels (the tile is unchanged). The worst path after the tree is now
``u_tile_3/wr_valid`` at +40.7 ps. The clock tree is shallower (mean 463.0 ps at SS routed, against
489.4), and the register spread is 63.5 ps at SS and 40.4 ps at FF.

The routed repair did not reach its 15 ps hold target at FF. Its second and third rounds were
undone, because most of their hold buffers at the west band's input registers could not be routed,
and five rounds in place of three ended at +0.3 ps. The RC correlation of the top reads 2.44% mean
and 22.44% worst. The lone scan wires have left the 1,000 worst paths, and the worst are now
register paths from the spine and the west band into the tiles, with errors of both signs.

Sign-off's slack, electrical, constraint and SDC items on route-11b (``signoff run --only
slack,sdc,constrained,electrical``) failed:

.. code-block:: text

   fail hold/func/FF: -0.00563 ns (at least 0), wr_data[198] to u_west.w_data[198]$_DFF_P_/D;
        29 of 36208 endpoints miss, by 0.07201 ns in all
   fail slew/func/SS: 20 pins over; worst remap16915/A2 0.407 ns (at most 0.32)

The hold misses are write and operand inputs of the west band, which sign-off reads 6.6 ps worse
than the flow's own timing session (+1.0 ps). The slew misses lie on one long data net of the west
band, as in trial route-9a. The change was therefore not kept, and the release stays at
commit d8242b2.

Next steps
----------

The budget change removes the cause of the margin misses. Before it can land, the west band's input
registers need hold room that the routed repair does not have to find (a hold target on the input
ports before routing, or those registers clocked nearer the mean), and the long data nets of the
west band need a buffer before routing. Neither was tried.
