Runs
====

One row a run that decided something. Timing is setup at SS with 5% OCV and 25 ps of uncertainty;
before the clock tree it uses ideal clocks, so hold, overflow and DRC are not measured yet (n/m).
Each record named in the last column gives the paths, the diagnosis and the fix.
``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record`` (runs signoff-tile-19 and
signoff-top-19) and holds the figures that later sign-off runs of each level are compared with.

.. list-table::
   :header-rows: 1
   :widths: 11 9 9 12 9 11 6 8 6 12 17

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - size-lanes
     - 08e6c19
     - tile
     - synthesis
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 21,214 / 35,738 / 51,973 cells at LANES 1 / 2 / 3
     - `first-synthesis.rst <first-synthesis.rst>`_
   * - place-1
     - 136ca89
     - tile
     - placement
     - +15.8
     - 0
     - n/m
     - n/m
     - n/m
     - 151.2 x 146.88 um, 58%
     - `first-placement.rst <first-placement.rst>`_
   * - place-1
     - 136ca89
     - top
     - placement
     - -110.0
     - -18,621
     - n/m
     - n/m
     - n/m
     - 719.2 x 374.2 um, 71%
     - `first-placement.rst <first-placement.rst>`_
   * - place-2
     - bfe2987
     - top
     - placement
     - -94.3
     - -4,212
     - n/m
     - n/m
     - n/m
     - 45,506 cells
     - `adder-rebalance.rst <adder-rebalance.rst>`_
   * - place-3
     - d7ee067
     - tile
     - placement
     - +15.8
     - 0
     - n/m
     - n/m
     - n/m
     - 35,738 cells, 58%
     - `top-pins-and-pipeline.rst <top-pins-and-pipeline.rst>`_
   * - place-3
     - d7ee067
     - top
     - placement
     - +34.2
     - 0
     - n/m
     - n/m
     - n/m
     - 48,137 cells, 71%
     - `top-pins-and-pipeline.rst <top-pins-and-pipeline.rst>`_
   * - mutants-3
     - 1f73ff5
     - top
     - bench
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 27 of 30 and 15 of 20 mutants caught
     - `mutants-top-closed.rst <mutants-top-closed.rst>`_
   * - ci-1
     - 6986246
     - both
     - placement
     - as place-3
     - 0
     - n/m
     - n/m
     - n/m
     - clean clone, empty HOME: make ci passed in 21 min
     - (CI trial; figures as place-3)
   * - route-0
     - a1494e1
     - top
     - global routing (stopped)
     - -74.4 after the tree
     - -1,969
     - +3.4 (FF)
     - GRT-0080
     - n/m
     - 48,137 cells
     - `top-route.rst <top-route.rst>`_
   * - route-1
     - 7e1ae81
     - tile
     - GDS
     - +25.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 151.2 x 146.88 um
     - `top-route.rst <top-route.rst>`_
   * - route-1
     - 7e1ae81
     - top
     - GDS
     - -43.4
     - -2,851
     - -1.9 (FF)
     - 0
     - 0
     - 719.2 x 394.2 um
     - `top-route.rst <top-route.rst>`_
   * - route-2
     - 67be506
     - tile
     - GDS
     - +21.2
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 44,027 cells routed
     - `checks-route-3.rst <checks-route-3.rst>`_
   * - route-2
     - 67be506
     - top
     - GDS
     - -50.7
     - -4,520
     - -0.8 (FF)
     - 0
     - 0
     - 94,441 cells routed
     - `checks-route-3.rst <checks-route-3.rst>`_
   * - route-3
     - 7bb8000
     - top
     - GDS
     - -20.3
     - -187
     - -0.3 (FF)
     - 0
     - 0
     - 719.2 x 394.2 um
     - `checks-route-3.rst <checks-route-3.rst>`_
   * - ci-4
     - 67be506
     - both
     - GDS
     - as route-2
     - n/m
     - n/m
     - n/m
     - n/m
     - failed: the top's early run (scan pins with no external delay, sdc check)
     - (CI trial; fixed in 7bb8000)
   * - signoff-tile-3
     - 0c51303
     - tile
     - whole sign-off run
     - +24.2
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS; 61.4% utilization, IR 0.38%, 45.5 mW
     - `signoff-tile-3.txt <signoff-tile-3.txt>`_
   * - ci-5
     - 0c51303
     - both
     - GDS
     - as route-3
     - n/m
     - n/m
     - 0
     - 0
     - clean clone, empty HOME: make ci passed in 56 min (6 threads); top mutants 90% and 80%
     - (CI trial)
   * - signoff-top-3
     - 7bb8000
     - top
     - whole sign-off run
     - -9.4
     - -15
     - -8.0 (FF)
     - 0
     - 0
     - not finished: drc and levels still running, clock audit timed out; IR 2.30%, scan_en slew 1.23 ns
     - `signoff-top-3.txt <signoff-top-3.txt>`_
   * - mut-top-1, mut-top-2
     - 347ca7e
     - top
     - bench and mutants
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - mutants 26 and 28 of 30, control 15 of 20, before and after two new bench cases
     - `mutants-top-survivors.rst <mutants-top-survivors.rst>`_
   * - route-4a to route-4d
     - f80a0cc to e3cbee7
     - both
     - trials
     - see record
     - n/m
     - n/m
     - n/m
     - n/m
     - the lane rewrite, a slew repair at global routing (GRT-0232), the grid and the routed repair
     - `route-4.rst <route-4.rst>`_
   * - route-4
     - 66070b2
     - tile
     - GDS
     - +19.6
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 44,852 cells routed, 61.9%
     - `checks-route-4.rst <checks-route-4.rst>`_
   * - route-4
     - 66070b2
     - top
     - GDS
     - -11.7
     - -43
     - +8.1 (FF)
     - 0
     - 0
     - 721.5 x 394.2 um, 89,774 cells routed
     - `checks-route-4.rst <checks-route-4.rst>`_
   * - signoff-tile-4
     - 66070b2
     - tile
     - whole sign-off run
     - +23.2
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS; 61.9% utilization, IR 0.37%, 45.7 mW
     - `signoff-tile-4.txt <signoff-tile-4.txt>`_
   * - signoff-top-4
     - 66070b2
     - top
     - whole sign-off run
     - -10.5
     - -15
     - +2.8 (FF)
     - 0
     - 0 (584 of 2,920 windows)
     - SIGNOFF FAIL only on the stale rows ir and drc, since removed; open: slack, clocks,
       electrical, record; IR 1.07% and 1.24%
     - `signoff-top-4.txt <signoff-top-4.txt>`_
   * - ci-6
     - 66070b2
     - both
     - GDS
     - as route-4
     - n/m
     - n/m
     - 0
     - 0
     - clean clone, empty HOME: make ci passed in 81 min (6 threads)
     - (CI trial)
   * - route-5a
     - ec7f54c
     - top
     - placement
     - -151.8
     - -12,359
     - n/m
     - n/m
     - n/m
     - stopped: the tiles' clock pins clocked early before the tree counted their insertion twice
     - `route-5.rst <route-5.rst>`_
   * - route-5
     - ec7f54c
     - tile
     - GDS
     - +24.1
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 35,912 cells at synthesis; margins +73.3, +37.2, +22.4, +24.1 (all met); SLVT 8.4%
     - `route-5.rst <route-5.rst>`_
   * - route-5
     - 4df06ac
     - top
     - GDS
     - +21.4
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 87,357 cells routed, 20,160 hold buffers; margins +2.6, -70.1, +14.7, +21.4; SLVT 24.0%
     - `route-5.rst <route-5.rst>`_
   * - route-6
     - 4df06ac and a trial setting
     - top
     - clock tree
     - -72.3
     - -832
     - +22.1 (SS)
     - n/m
     - n/m
     - input registers aimed 12 ps before the mean: 11,762 hold buffers at the tree against 11,932;
       not kept
     - `route-5.rst <route-5.rst>`_
   * - signoff-tile-5
     - ec7f54c (run from 4df06ac to 2da3f57)
     - tile
     - whole sign-off run
     - +31.3
     - 0
     - +16.2 (FF)
     - 0
     - 0 (48 of 240 windows)
     - SIGNOFF PASS, recorded; IR 0.41% and 0.34%, 44.9 mW; mutants pass with two control survivors
     - `signoff-tile-5.txt <signoff-tile-5.txt>`_
   * - mutants-5
     - 51449ec
     - both
     - sign-off mutants item alone
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - top 28 of 30 and 16 of 20 caught, tile 30 of 30 and 18 of 20; survivors argued
     - `mutants-top-survivors.rst <mutants-top-survivors.rst>`_
   * - ci-7
     - d50e44c
     - both
     - GDS
     - as route-5
     - n/m
     - n/m
     - 0
     - 0
     - clean clone, empty HOME: make ci passed in 34 min with the lanes side by side (all 26 parts)
     - (CI trial)
   * - route-7
     - 8769760 and a trial budget
     - tile
     - global route
     - +3.1
     - 0
     - n/m
     - n/m
     - n/m
     - tile scan pins at 520 ps instead of 450: tile margins +16.8, -14.6, +3.1; not kept
     - `route-5.rst <route-5.rst>`_
   * - handoff-5
     - 8769760
     - both
     - hand-off views of route-5
     - +21.4
     - 0
     - +4.0 (FF)
     - n/m
     - n/m
     - 26 views and manifest; ports read back unchanged; top as the flow, sign-off 7 ps lower
     - `route-5.rst <route-5.rst>`_
   * - route-8
     - 8769760 and a trial setting
     - top
     - GDS
     - +4.7
     - 0
     - +15.1 (FF)
     - 0
     - n/m
     - hold margin 20 ps instead of 10: margins +2.6, -68.2, +19.1; 23,115 hold buffers; not kept
     - `route-5.rst <route-5.rst>`_
   * - signoff-top-5
     - 4df06ac (run at d50e44c)
     - top
     - whole sign-off run
     - met
     - 0
     - met (FF)
     - 0
     - see record
     - fails clocks only among the items reported by the excerpt: clock slew at TT 71.0 ps against
       60 on 116 pins; IR 1.10% and 1.18%; mutants, audit, LVS, routing pass
     - `signoff-top-5.txt <signoff-top-5.txt>`_
   * - route-9a
     - fd28498's leaf settings without the groups, on route-5's placement
     - top
     - GDS
     - +7.6
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - clock-pin slew at TT 59.5 ps (0 pins over 60); one data net at 435 ps of slew, so sign-off's
       electrical item failed
     - `route-9.rst <route-9.rst>`_
   * - route-9b
     - leaves moved, stock leaf size, on route-5's placement
     - top
     - GDS
     - +5.6
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - clock-pin slew at TT 84.5 ps, 124 pins over 60
     - `route-9.rst <route-9.rst>`_
   * - route-9c
     - fd28498, on route-5's placement
     - top
     - GDS
     - +15.7
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - clock-pin slew at TT 30.9 ps; sign-off's slack (+18.8, +11.2 ps) and electrical items pass
     - `route-9.rst <route-9.rst>`_
   * - route-9
     - d8242b2 (make signoff, clean clone)
     - tile
     - GDS
     - +24.1
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - identical to route-5's tile; margins +73.3, +37.2, +22.4, +24.1 (all met); SLVT 8.4%
     - `route-9.rst <route-9.rst>`_
   * - route-9
     - d8242b2 (make signoff, clean clone)
     - top
     - GDS
     - +15.7
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 82,026 cells routed, 14,150 hold buffers; margins +2.6, -54.3, +15.6, +7.3; SLVT 21.6%;
       flat timing met at SS and FF
     - `route-9.rst <route-9.rst>`_
   * - ci-8
     - d8242b2
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 2,033 s
     - `route-9.rst <route-9.rst>`_
   * - signoff-tile-9
     - d8242b2 (make signoff)
     - tile
     - whole sign-off run
     - +31.3
     - 0
     - +16.2 (FF)
     - 0
     - 0 (48 of 240 windows)
     - SIGNOFF PASS, recorded; IR 0.38% and 0.33%, 45.3 mW; clock-pin slew 33.9 ps at TT
     - `signoff-tile-9.txt <signoff-tile-9.txt>`_
   * - route-10
     - d8242b2 (make signoff, clean clone)
     - tile
     - GDS
     - +24.1
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - identical to route-9; margins all met
     - `route-10.rst <route-10.rst>`_
   * - route-10
     - d8242b2 (make signoff, clean clone)
     - top
     - GDS
     - +15.7
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - identical to route-9; margins +2.6, -54.3, +15.6, +7.3; RC correlation 2.24% / 42.79%
     - `route-10.rst <route-10.rst>`_
   * - signoff-tile-10
     - d8242b2 (make signoff)
     - tile
     - whole sign-off run, then release run
     - +31.3
     - 0
     - +16.2 (FF)
     - 0
     - 0 (48 of 240 windows)
     - SIGNOFF PASS, recorded; release run SIGNOFF PASS (29 items)
     - `signoff-tile-10.txt <signoff-tile-10.txt>`_
   * - signoff-top-10
     - d8242b2 (make signoff)
     - top
     - whole sign-off run
     - +18.8
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS, recorded; IR 0.87% and 0.84%, 449.0 mW; clock-pin slew 30.9 ps at TT
     - `signoff-top-10.txt <signoff-top-10.txt>`_
   * - release-1.0
     - d8242b2 (after make signoff)
     - both
     - release runs of sign-off
     - +18.8
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels with the release bars (tile 29 items, top 30), figures equal to
       the record
     - `signoff-top-10-release.txt <signoff-top-10-release.txt>`_
   * - route-11b
     - a343b91 (clean clone, layout and sign-off's slack items)
     - top
     - GDS
     - +24.4
     - 0
     - -5.6 (FF, sign-off)
     - 0
     - 0
     - margins +76.0, +40.7, +46.5, +38.0 (all met); sign-off's hold at FF and slew fail; taken back
     - `route-11.rst <route-11.rst>`_
   * - route-12
     - 36aa8a3 (make signoff, clean clone)
     - top
     - whole sign-off run, stopped after its clock item
     - +7.4 (flow)
     - 0
     - +10.2 (FF)
     - 0
     - n/m
     - margins +76.0, +40.1, +31.3, +24.3 (all met); sign-off's port skew 57.8 ps against 37.05 on
       264 operand registers; changes taken back
     - `route-12.rst <route-12.rst>`_
   * - ci-9
     - 0d1d038
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,238 s
     - `route-10.rst <route-10.rst>`_
   * - ci-10
     - 36aa8a3
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,423 s (code later taken back)
     - `route-12.rst <route-12.rst>`_
   * - ci-11
     - 6de52b2
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,248 s
     - `route-12.rst <route-12.rst>`_
   * - route-13
     - 23c2176 (make signoff, clean clone)
     - top
     - whole sign-off run, cut short by a shutdown of the machine
     - +34.9 (flow)
     - 0
     - n/m
     - 0
     - n/m
     - margins +76.0, +42.9, +29.6, +34.9 (all met); routed register spread 50.5 ps at SS; sign-off's
       slew limit missed on 17 pins (worst 0.437 ns against 0.32)
     - `route-13.rst <route-13.rst>`_
   * - route-13b to route-13h
     - 23c2176 with one change each (work trees)
     - top
     - routed repair, sign-off's electrical and slack items
     - +4.6 to +42.8 (flow)
     - 0
     - n/m
     - 0
     - n/m
     - limit repair on global routes, more routed repair rounds, flip-flop outputs buffered at
       placement; the last left 24 pins on gates rebuilt after the buffering
     - `route-13.rst <route-13.rst>`_
   * - route-14
     - 0949c4a (make signoff, clean clone)
     - both
     - whole sign-off runs of both levels, recorded
     - tile +31.3, top +13.1 (sign-off)
     - 0
     - tile +16.2, top +12.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; margins met at both levels (top +84.8, +45.8, +39.8, +36.0);
       top RC correlation 16.33% and routed register spread 64.9 ps missed
     - `route-14.rst <route-14.rst>`_
   * - ci-12
     - 8b13655
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,997 s, beside the top's sign-off run of route-14
     - `route-14.rst <route-14.rst>`_
   * - ci-13
     - fe25e61
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 2,139 s, beside the top's release run of route-14
     - `route-14.rst <route-14.rst>`_
   * - route-14a, route-14b
     - f50fa7a with one change each (work trees)
     - top
     - clock tree, from route-14's placement
     - -7.3 and +29.3 (tree, flow)
     - n/m
     - +19.9 and +20.0 (FF, tree)
     - n/m
     - n/m
     - late clock gates moved up the tree and buffered back; register spread at the tree 134.7 and
       81.1 ps (48.8 in route-14); not kept
     - `route-14.rst <route-14.rst>`_
   * - release-1.1
     - 0949c4a (after make signoff, route-14)
     - both
     - release runs of sign-off
     - tile +31.3, top +13.1
     - 0
     - tile +16.2, top +12.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels with the release bars (tile 29 items, top 30), figures equal to
       the record; top run 111 minutes
     - `signoff-top-14-release.txt <signoff-top-14-release.txt>`_
   * - ci-14
     - 71cfc68
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,646 s, alone on the machine
     - `route-14.rst <route-14.rst>`_
   * - route-14c
     - 71cfc68 with long clock nets double spaced (work tree; commit f18b517)
     - top
     - routed, from route-14's tree
     - +5.3 (flow, routed)
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - routed register spread 54.5 ps at SS, 42.2 at FF (64.9 and 52.8 in route-14); margins +15.8
       on global routes, +11.7 after extraction; RC correlation 16.97%
     - `route-14.rst <route-14.rst>`_
   * - route-15
     - f18b517 (make signoff, clean clone)
     - both
     - whole sign-off runs of both levels, recorded
     - tile +31.3, top +9.2 (sign-off)
     - 0
     - tile +16.2, top +14.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; margins met (top +84.8, +45.8, +15.8, +11.7); routed register
       spread 54.5 ps at SS (aim 60); top RC correlation 16.97% missed
     - `route-15.rst <route-15.rst>`_
   * - ci-15
     - bd42d84
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,695 s with the long clock nets double spaced (commit f18b517)
     - `route-15.rst <route-15.rst>`_
   * - route-16a
     - 8883114 (make route, clone)
     - top
     - routed, first layout of the repaired west band
     - +17.7 (flow, routed repair)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - routed repair aiming at 15 ps of hold inserted 2,064 hold buffers and lengthened an operand
       clock branch by 23.7 ps; flat timing -5.8 ps of hold at FF; margins +28.0, -5.8, -1.1 at
       tree, global route, extraction
     - `route-16.rst <route-16.rst>`_
   * - route-16b
     - 8883114 with a 10 ps hold aim (commit ba6d70b)
     - top
     - routed repair again, from route-16a
     - +10.9 (flow)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 338 hold buffers; flat timing +10.9 ps at SS and +1.1 ps of hold at FF
     - `route-16.rst <route-16.rst>`_
   * - route-16c
     - ba6d70b with flip-flop outputs buffered before each repair (work tree)
     - top
     - routed, from route-16a's placement
     - +10.9 (flow)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - no long flip-flop output before the repairs, layout unchanged; not kept
     - `route-16.rst <route-16.rst>`_
   * - route-16
     - ba6d70b (make signoff, clean clone)
     - both
     - tile sign-off; top sign-off stopped after 70 minutes
     - tile +31.3, top +10.9 (flow)
     - 0
     - tile +16.2, top +10.3 (FF, flow)
     - 0
     - 0
     - tile SIGNOFF PASS; top failed the scan enable's slew (323.6 ps at a clock gate's SE pin,
       320 allowed) and the port skew (38.4 ps, 37.05 allowed); margins +61.3, +28.0, -5.8, -1.1
     - `route-16.rst <route-16.rst>`_
   * - route-16d
     - ba6d70b with limits repaired on global routes (work tree; commit 6132f96)
     - top
     - routed, from route-16's tree
     - +4.0 (flow)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - enable's slew 187.3 ps on global routes; sign-off electrical and slack pass (+15.8, +12.4);
       margins -3.3 on global routes, +16.7 after extraction
     - `route-16.rst <route-16.rst>`_
   * - ci-16
     - 6132f96
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 1,903 s, at low priority beside route-17's layout and sign-off runs
     - `route-17.rst <route-17.rst>`_
   * - route-17
     - 6132f96 (make signoff, clean clone)
     - both
     - whole sign-off runs of both levels, recorded
     - tile +31.3, top +15.8 (sign-off)
     - 0
     - tile +16.2, top +12.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels (tile 28 items, top 29); margins missed at the top's tree (+28.0)
       and global routes (-3.3); flat timing +4.0 / +2.2; top RC correlation 19.00% missed
     - `route-17.rst <route-17.rst>`_
   * - ci-17
     - 99efd93
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 2,102 s, at low priority beside route-17's release runs and hand-off
     - `route-17.rst <route-17.rst>`_
   * - route-17-release
     - 6132f96 (route-17's checkout)
     - both
     - release runs and make handoff
     - tile +31.3, top +15.8 (sign-off)
     - 0
     - tile +16.2, top +12.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS with the release bars (tile 29 items, top 30), figures equal to the record; 26
       hand-off views, read back +4.0 ps setup SS and +12.7 ps hold FF at the top
     - `signoff-top-17-release.txt <signoff-top-17-release.txt>`_
   * - route-18a
     - b36000e with the flow of 7bbe8c8 (work tree)
     - top
     - routed, first layout of the second west band repair
     - +4.3 (flow, routed repair)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - margins +75.1, +40.8, -29.4, -32.4; hold buffers timed on placement estimates until routed;
       RC correlation 10.89%
     - `route-18.rst <route-18.rst>`_
   * - route-18b to 18i
     - b36000e with trial global-route stages (work tree)
     - top
     - global routes and detailed routes, from route-18a's tree
     - -69.0 to +1.2 (extraction)
     - n/m
     - n/m
     - 0
     - n/m
     - second repair round, clock nets on M4 to M7 without double spacing, hold buffers taken out,
       late nets on M6 and M7 (not kept), a gate balance on global routes (not kept); table in the
       record
     - `route-18.rst <route-18.rst>`_
   * - route-18
     - d0c2fb6 (make signoff, clean clone)
     - both
     - tile sign-off; top sign-off stopped after an hour
     - tile +31.3 (sign-off), top +6.0 (flow)
     - 0
     - tile +16.2, top +10.0 (FF, flow)
     - 0
     - 0
     - tile SIGNOFF PASS; top's timing session put 67 operand registers over 37.05 ps after the mean
       (39.8 ps); margins +75.1, +40.8, +4.8, +5.8; RC correlation 12.32%
     - `route-18.rst <route-18.rst>`_
   * - route-19a to 19g
     - d0c2fb6 with trial clock changes (work tree)
     - top
     - routed, from route-18's tree or routed database
     - n/m
     - n/m
     - n/m
     - 0
     - 0
     - latest port register 35.7 to 63.7 ps after the mean: gates balanced again or aimed early,
       clock nets held to their first routes, the router's routed tree repair, upsized branches;
       inner buffers upsized kept (commit 5d00782)
     - `route-19.rst <route-19.rst>`_
   * - ci-19
     - 5d00782
     - both
     - make ci, clean clone, empty HOME
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - all 26 parts passed in 2,110 s, at low priority beside route-19's layout and sign-off runs
     - `route-19.rst <route-19.rst>`_
   * - route-19
     - 5d00782 (make signoff, clean clone)
     - both
     - whole sign-off runs of both levels, recorded
     - tile +31.3, top +4.0 (sign-off)
     - 0
     - tile +16.2, top +9.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels (tile 27 items, top 29), the top's run again alone after it
       was killed for memory; port registers within 34.6 ps of the mean; margin on global
       routes +4.8 missed; flat timing +4.1 / +7.0; top RC correlation 12.32% missed
     - `route-19.rst <route-19.rst>`_
   * - route-19-release
     - 5d00782 (route-19's checkout)
     - both
     - release runs and make handoff
     - tile +31.3, top +4.0 (sign-off)
     - 0
     - tile +16.2, top +9.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS with the release bars (tile 29 items, top 30), figures equal to the record; 26
       hand-off views, read back +4.1 ps setup SS and +10.5 ps hold FF at the top
     - `signoff-top-19-release.txt <signoff-top-19-release.txt>`_
