Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold
are at the slow corner in func mode, in ps, with 5% OCV and the 27/8 ps
uncertainty. Placement figures use placement parasitics and ideal clocks, routed figures
the extracted parasitics of the sign-off run.
Area is the standard-cell area without taps and fill. A dash means the figure
was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - P1
     - bpa_part
     - placement
     - 31,016
     - -105.5
     - -8,279
     - -8.2
     - -
     - -
     - -
     - part-placement
   * - P2
     - bpa_part
     - placement
     - 30,866
     - -8.3
     - -37.2
     - -8.2
     - 0
     - -
     - -
     - part-placement
   * - P3
     - bpa_part
     - placement
     - 24,029
     - -2.2
     - -4.5
     - -8.0
     - 0
     - -
     - -
     - part-placement
   * - P4
     - bpa_part
     - placement
     - 23,989
     - -5.3
     - -7.9
     - -8.2
     - 0
     - -
     - -
     - part-placement
   * - A
     - bpa_part
     - GDS
     - 26,932
     - +13.5
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 3,400.8
     - part-backend
   * - B
     - bpa_part
     - GDS, sign-off
     - 26,834
     - +13.1
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3,415.1
     - part-backend
   * - C
     - bpa_part
     - GDS, ECO, sign-off
     - 26,917
     - +7.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 3,420.5
     - part-grid-eco
   * - T1
     - bpa_top
     - placement (stand-in views)
     - 19,312
     - +19.5
     - 0
     - -5.3 (FF)
     - 9,819
     - -
     - -
     - top-congestion
   * - T2
     - bpa_top
     - clock tree, global route
     - 21,450
     - -106.6
     - -2,602
     - -16.0 (FF)
     - 2,547
     - -
     - 2,727
     - top-congestion
   * - T3
     - bpa_top
     - clock tree, global route
     - 19,324 (synthesis)
     - -7.8
     - -93.8
     - +10.4 (FF)
     - 276
     - -
     - -
     - top-congestion
   * - T4
     - bpa_top
     - clock tree, global route
     - 22,831
     - -1.6
     - -1.6
     - +1.7 (FF)
     - 74
     - -
     - 3,089.5
     - top-backend
   * - T5
     - bpa_top
     - detailed route, GDS, sign-off
     - 22,685
     - -5.4
     - -5.6
     - -45.1 (FF)
     - 79
     - 2,394
     - 3,077.3
     - top-backend
   * - T6
     - bpa_top
     - detailed route, GDS, sign-off (before its ECO)
     - 22,271
     - +2.8
     - 0
     - -33.3 (FF)
     - 97
     - 60
     - 3,043.4
     - top-backend
   * - T6 ECO
     - bpa_top
     - ECO on T6's route (hold, ties, power straps), GDS, sign-off
     - 22,558
     - +5.5
     - 0
     - +2.5 (FF)
     - -
     - 83
     - 3,060.9
     - top-backend
   * - T6 ECO 2
     - bpa_top
     - second ECO round on T6's route (slew sizing, feed places, SRAM halos), GDS, sign-off
     - 22,559
     - +4.6
     - 0
     - +4.0 (FF)
     - -
     - 35
     - 3,062.0
     - top-backend
   * - D
     - bpa_part
     - GDS, views, sign-off (port buffers, boundary slew budget)
     - 26,590
     - +7.2
     - 0
     - -3.2 (FF)
     - 0
     - 0
     - 3,393.9
     - closure
   * - D2
     - bpa_part
     - from the tree stage (inputs' early edge from a BUFx4), GDS, sign-off
     - 26,929
     - +8.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 3,418.8
     - closure
   * - D3
     - bpa_part
     - from global route (20% slew and load margin), GDS, sign-off
     - 26,945
     - +9.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 3,423.6
     - closure
   * - T7 trial
     - bpa_top
     - global route (SRAM area, grid in its stage), run C's views
     - 22,546
     - +7.1
     - 0
     - +10.0 (FF)
     - 0
     - -
     - 3,070.8
     - closure
   * - T7
     - bpa_top
     - global route
     - 22,644
     - +5.2
     - 0
     - +8.0 (FF)
     - 0
     - -
     - 3,080.5
     - closure
   * - T7 route
     - bpa_top
     - detailed route, GDS, sign-off without the ECO
     - 22,644
     - +10.9
     - 0
     - -28.7 (FF)
     - 0
     - 0
     - 3,080.5
     - closure
   * - E
     - bpa_part
     - synthesis to GDS (fanout limit 20), sign-off
     - 27,824
     - +9.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,519.6
     - closure-t8
   * - T8 first
     - bpa_top
     - global route (tree on the default rule), run D3's views
     - 23,003
     - -58.9
     - -1,339
     - +10.0 (FF)
     - 0
     - -
     - 3,112.1
     - closure-t8
   * - T8
     - bpa_top
     - global route with the last setup repair
     - 23,023
     - -4.1
     - -8.7
     - +10.0 (FF)
     - 0
     - -
     - 3,115.6
     - closure-t8
   * - T8 ECO 1
     - bpa_top
     - detailed route, ECO round 1, GDS, sign-off
     - 23,580
     - +6.4
     - 0
     - -0.3 (FF, shift)
     - 0
     - 0
     - 3,156.2
     - closure-t8
   * - T8 ECO 2
     - bpa_top
     - ECO round 2, GDS, sign-off (SIGNOFF OPEN, 'tool:' rows only)
     - 23,633
     - +2.7
     - 0
     - +2.5 (FF, shift)
     - 0
     - 0
     - 3,160.4
     - closure-t8
   * - 1.0 first build
     - bpa_top
     - synthesis to GDS at ab3ff8d with run E's files, sign-off (FAIL: clocks, crossings)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - release-1.0
   * - 1.0
     - bpa_part
     - release: synthesis to views, sign-off and ``--release`` (both PASS)
     - 27,824
     - +9.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,519.6
     - release-1.0
   * - 1.0
     - bpa_top
     - release: synthesis to GDS, two ECO rounds, sign-off (FAIL: crossings; 'tool:' rows open) and ``--release``
     - 23,386
     - +0.5
     - 0
     - +4.2 (FF, func)
     - 0
     - 0
     - 3,136.5
     - release-1.0
   * - 1.1 trial x0
     - bpa_top
     - placement (strip order by name, named chain ends) to detailed route, release 1.0's tree and global-route settings; routed figures before any ECO
     - 23,707 (global route)
     - -12.3 (routed)
     - -
     - -8.6 (FF, routed)
     - 0
     - 0
     - 3,167.7 (global route)
     - release-1.1
   * - 1.1 trial x2
     - bpa_top
     - as x0, with 30 ps more hold on clk_core to clk_cfg at the tree and global route and a 30 ps shift-port target
     - 24,751 (global route)
     - +5.2 (routed)
     - -
     - -1.3 (FF, routed)
     - 0
     - 0
     - 3,236.6 (global route)
     - release-1.1
   * - 1.1 trial x5
     - bpa_top
     - as x2 with the margin at global route only (kept)
     - 23,923 (global route)
     - +8.4 (routed)
     - -
     - +0.3 (FF, routed)
     - 0
     - 0
     - 3,179.0 (global route)
     - release-1.1
   * - 1.1 first
     - bpa_part
     - first release run at 2ea499b: synthesis to views, sign-off and ``--release`` (both PASS); files as run E in both folders
     - 27,824
     - +9.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,519.6
     - release-1.1
   * - 1.1 first
     - bpa_top
     - first release run at 2ea499b: synthesis to GDS, two ECO rounds, sign-off (FAIL: M8 wires and a doubled name from the ECO, shift hold -2.6 ps) and ``--release`` (FAIL)
     - 24,739
     - +11.5 (final stage)
     - -
     - +3.6 (FF, final stage)
     - 0
     - 0
     - 3,236.4
     - release-1.1
   * - 1.1 mend
     - bpa_top
     - second clone's route with the ECO of f78080d (split of far slew loads): two ECO rounds, ``signoff --only`` routing, parasitics, slack, crossings, structure, electrical, clocks (all pass); not a release run
     - 24,748
     - +13.5
     - 0
     - +4.1 (FF, func)
     - 0
     - 0
     - 3,236.8
     - release-1.1
   * - 1.1 second
     - bpa_part
     - second release run at f78080d: synthesis to views, sign-off and ``--release`` (both PASS); files as run E
     - 27,824
     - +9.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,519.6
     - release-1.1
   * - 1.1 second
     - bpa_top
     - second release run at f78080d: synthesis to GDS, two ECO rounds, sign-off (OPEN: drc and lvs on the 'tool:' rows, 27 pass) and ``--release`` (FAIL on drc and lvs alone, 28 pass); ``sim-poweroff-selftest`` killed
     - 24,748
     - +13.5
     - 0
     - +4.1 (FF, func)
     - 0
     - 0
     - 3,236.8
     - release-1.1
   * - 1.1
     - bpa_part
     - release run at 57be181: synthesis to views, sign-off and ``--release`` (both PASS); files as run E and the run at f78080d
     - 27,824
     - +9.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,519.6
     - release-1.1
   * - 1.1
     - bpa_top
     - release run at 57be181: files as the run at f78080d; sign-off OPEN (drc and lvs on the 'tool:' rows, 27 pass), ``--release`` FAIL on drc and lvs alone (28 pass); all eight self-tests pass
     - 24,748
     - +13.5
     - 0
     - +4.1 (FF, func)
     - 0
     - 0
     - 3,236.8
     - release-1.1
   * - S1
     - bpa_part
     - synthesis
     - 25,240 (11 taps)
     - -
     - -
     - -
     - -
     - -
     - 5,870
     - filter-length
   * - ECO 1 run 5
     - bpa_top
     - functional ECO, routed
     - 24,813
     - -74.2
     - -5,123
     - +24.7
     - -
     - 2
     - 3,244.1
     - eco-1
   * - ECO 1 plan 2 run 1
     - bpa_top
     - functional ECO, second plan, routed (every net's wires lost before the route)
     - -
     - -56.5
     - -590
     - -
     - -
     - 0
     - -
     - eco-1
   * - 1.2
     - bpa_top
     - release 1.2: functional ECO 1 on release 1.1's top, take-over with two repairs, route, GDS, sign-off (OPEN: 'tool:' rows only) and ``--release``
     - 24,875
     - +11.5
     - 0
     - +29.9 (+4.5 FF)
     - -
     - 0
     - 3,249.6
     - release-1.2
   * - 1.3
     - bpa_top
     - release 1.3: RTL with functional ECO 1 and three mends, laid out anew (``make release`` in a clean clone), sign-off FAIL on port skew at SS besides the 'tool:' rows
     - 25,141
     - +11.5
     - 0
     - +17.0 (+3.0 FF)
     - 0
     - 0
     - 3,281.5
     - release-1.3
   * - 1.3 skew
     - bpa_top
     - skew stage on 1.3's ECO database: three tree buffers behind the sample clock gate on RVT, final files, sign-off OPEN on the 'tool:' rows only
     - 25,141
     - +11.5
     - 0
     - +9.8 (+3.0 FF)
     - -
     - 0
     - 3,281.5
     - release-1.3
   * - 1.4
     - bpa_top
     - release 1.4: the clk_core reset asserted through its synchronizer (REL-6), laid out anew (``make release`` in a clean clone at a9cbeea; a clone at d28da82 failed only the power-off netlist run, on X at the reset pins, and one at 30ab195 was lost with the machine), sign-off OPEN on the 'tool:' rows only
     - 25,101
     - +12.3
     - 0
     - +22.6 (+4.1 FF)
     - 0
     - 0
     - 3,282.0
     - release-1.4
