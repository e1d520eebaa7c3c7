Runs
====

Every run that reached a stage is listed here. Setup slack is at the slow corner (SS, 0.63 V,
100 C), hold slack at the fast corner (FF), both with ideal clocks until the clock tree is built.
Area is standard cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2, %)
   * - lz_engine
     - d53bfc2
     - synthesis
     -
     -
     -
     -
     -
     - 18,790
     - 5,999
   * - lz_engine
     - c50ef23
     - placement
     - +49.5
     - 0
     - -15.7
     - not run
     - not run
     - 18,984
     - 6,421 (50.1)
   * - lz_engine
     - ae49731
     - synthesis
     -
     -
     -
     -
     -
     - 21,546
     - 6,339
   * - lz_engine
     - ae49731
     - placement, LVT only
     - +35.5
     - 0
     - -18.7
     - not run
     - not run
     - 21,704
     - 6,839 (50.1)
   * - lz_engine
     - ae49731
     - placement, SLVT in repair
     - +57.1
     - 0
     - -18.7
     - not run
     - not run
     - 21,668
     - 6,826 (50.0)
   * - lz_engine
     - 8c55897
     - clock tree
     - +59.3
     - 0
     - +13.9
     - not run
     - not run
     - 25,479
     - 7,274 (53.3)
   * - lz_engine
     - 8c55897
     - detailed route, extracted
     - +63.8
     - 0
     - +11.6
     - 0
     - 0
     - 25,563
     - 7,283 (53.3)
   * - lz_engine
     - 75040af
     - global route, memory buffers at the leaves (stopped)
     - -5.6
     - -5.6
     - -3.1
     - 0
     - not run
     - 25,849
     - 7,311 (53.5)
   * - lz_engine
     - 75040af
     - detailed route, extracted, M5 at 2.7 um
     - +22.1
     - 0
     - +10.7
     - 0
     - 0
     - 25,688
     - 7,314 (53.6)
   * - lz_engine
     - 75040af
     - global route, fitted RC, new tree, hold repair first
     - +32.7
     - 0
     - +13.4
     - 0
     - not run
     - 25,072
     - 7,217 (52.9)
   * - lz_engine
     - 75040af
     - detailed route, extracted, closing run
     - +40.3
     - 0
     - +10.6
     - 0
     - 0
     - 25,072
     - 7,217 (52.9)
   * - lz_engine
     - 75040af
     - final, rebuilt in the main build and signed off
     - +40.6
     - 0
     - +10.7
     - 0
     - 0
     - 25,072
     - 7,217 (52.9)
   * - lz_cluster
     - 122f47a
     - synthesis, engines as black boxes
     -
     -
     -
     -
     -
     - 22,271
     - 19,449
   * - lz_cluster
     - 122f47a
     - placement, functional
     - -838.4
     - -228,975
     - -7.5
     - not run
     - not run
     - 30,357
     - 135,097 (68.9)
   * - lz_cluster
     - ad2478a
     - synthesis, engines as black boxes
     -
     -
     -
     -
     -
     - 25,000
     - 19,899
   * - lz_cluster
     - ad2478a
     - placement, functional
     - -592.2
     - -5,997
     - -7.8
     - not run
     - not run
     - 32,075
     - 135,287 (69.0)
   * - lz_cluster
     - 648acc6
     - synthesis, engines as black boxes
     -
     -
     -
     -
     -
     - 25,442
     - 19,968
   * - lz_cluster
     - 648acc6
     - placement, functional
     - -640.7
     - -7,109
     - -7.6
     - not run
     - not run
     - 32,191
     - 135,300 (69.0)
   * - lz_cluster
     - f118467
     - placement, functional
     - -240.6
     - -1,209
     - -6.9
     - not run
     - not run
     - 31,027
     - 134,999 (69.0)
   * - lz_cluster
     - de0d21e
     - placement, functional
     - -15.2
     - -27
     - -8.9
     - not run
     - not run
     - 32,119
     - 135,282 (69.0)
   * - lz_cluster
     - 4e4cdee
     - placement, functional
     - -39.0
     - -60
     - -9.0
     - not run
     - not run
     - 32,279
     - 135,294 (69.0)
   * - lz_cluster
     - e9f1045
     - clock tree, flow figures
     - -459.0
     - -54,975
     - +13.6
     - 10,077 (global route, not converged)
     - not run
     - 36,342
     - 135,756 (69.0)
   * - lz_cluster
     - e68e2f8
     - placement, flow figures
     - +80.1
     - 0
     - -10.9
     - not run
     - not run
     - 31,234
     - 135,014 (69.0)
   * - lz_cluster
     - e68e2f8
     - clock tree, flow figures
     - +38.9
     - 0
     - +13.5
     - not run
     - not run
     - 35,041
     - 135,448 (69.0)
   * - lz_cluster
     - 98bfb5d
     - global route, flow figures
     - -124.8
     - -903
     - +9.1
     - 0
     - not run (detailed routing unfinished)
     - 37,048
     - 135,805 (69.0)
   * - lz_cluster
     - 9d259f1
     - routed, sign-off (extracted)
     - -175.9
     - -948
     - -38.1
     - 0
     - 0 (sign-off drc)
     - 38,421
     - 136,019 (69.0)
   * - lz_cluster
     - 65861ce
     - global route (estimate)
     - -137.4
     - -1,622
     - -23.7
     - 0
     - not run
     - 38,731
     - 136,137 (69)
   * - lz_cluster
     - 65861ce
     - routed, sign-off (extracted)
     - -285.8
     - -8,333
     - -44.3
     - 0
     - 24 routing, 4 sign-off drc
     - 38,731
     - 136,137 (69)
   * - lz_cluster
     - 65861ce (ECO round at 7a1fb47)
     - ECO round (extracted)
     - -40.2
     - -108.4
     - +11.7
     - 0
     - 2,463 routing
     - 38,940
     - 136,165 (69)
   * - lz_cluster
     - 811f053 (flow of 5fc9b0b)
     - global route (estimate), stopped at the route stage's gate
     - -158.2
     - -2,054
     - -10.2
     - 0
     - not run
     - 38,832
     - 136,197 (69)
   * - lz_cluster
     - 811f053 (flow of d840085)
     - global route (estimate)
     - -74.3
     - -404
     - -57.6
     - 0
     - not run
     - 38,549
     - 136,170 (69)
   * - lz_engine
     - 75040af (flow of d72dbd0)
     - final, rebuilt from the repository and signed off
     - +41.3
     - 0
     - +10.5
     - 0
     - 0
     - 25,073
     - 7,217 (53)
   * - lz_cluster
     - 811f053 (flow of 51499a2)
     - global route (estimate)
     - -63.6
     - -491.3
     - +5.6
     - 0
     - not run
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 51499a2)
     - detailed route (extracted by the route stage)
     - -184.6
     - -7,123.4
     - -19.1
     - 0
     - 0 routing
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 51499a2)
     - final, sign-off run (recorded)
     - -183.9
     - -6,903
     - -17.4
     - 0
     - 0 (routing and DRC pass)
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 440fd33)
     - ECO round, threshold swaps only (extracted by the stage)
     - +18.0
     - 0
     - -24.8 (scan_en to SE, untimed at sign-off)
     - 0
     - 0 routing (no wire changed)
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 440fd33)
     - final, sign-off run (recorded)
     - +21.0
     - 0
     - -9.7
     - 0
     - 0 (routing and DRC pass)
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 6f13099)
     - ECO round with capture clock swaps for hold (extracted by the stage)
     - +18.0
     - 0
     - +0.1 (``scan_en`` low, as in sign-off)
     - 0
     - 0 routing (no wire changed)
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 6f13099)
     - final, sign-off run (recorded at 3b27aa1)
     - +21.0
     - 0
     - +0.4
     - 0
     - 0 (routing and DRC pass)
     - 38,579
     - 136,174 (69)
   * - lz_cluster
     - 811f053 (flow of 62e6580)
     - placement (views with input slew limits)
     - +81.0
     - 0
     - -8.4
     - not run
     - not run
     - 33,807
     - 135,466 (69)
   * - lz_cluster
     - 811f053 (flow of 62e6580)
     - clock tree
     - +34.7
     - 0
     - +8.7
     - not run
     - not run
     - 37,318
     - 135,882 (69)
   * - lz_cluster
     - 811f053 (flow of 62e6580)
     - global route (estimate)
     - -27.8
     - -126.4
     - +2.4
     - 0
     - not run
     - 40,129
     - 136,350 (70)
   * - lz_cluster
     - 811f053 (flow of 62e6580)
     - detailed route (extracted by the route stage)
     - -111.0
     - -4,384.3
     - -17.9
     - 0
     - 0 routing
     - 40,129
     - 136,350 (70)
   * - lz_cluster
     - 811f053 (flow of 16f3458)
     - ECO round (extracted by the stage)
     - +20.5
     - 0
     - +0.3
     - 0
     - 0 routing (no wire changed)
     - 40,129
     - 136,350 (70)
   * - lz_cluster
     - 811f053 (flow of 16f3458)
     - final, sign-off run (recorded)
     - +21.2
     - 0
     - +0.5
     - 0
     - 0 (routing and DRC pass)
     - 40,129
     - 136,350 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d)
     - clock tree
     - +34.9
     - 0
     - +8.7
     - not run
     - not run
     - 37,322
     - 135,882 (69)
   * - lz_cluster
     - 811f053 (flow of 603d74d)
     - global route (estimate, after the second slew repair)
     - -57.0
     - -244.0
     - +0.4
     - 0
     - not run
     - 40,582
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d)
     - detailed route (extracted by the route stage)
     - -162.0
     - -3,798.7
     - -43.5
     - 0
     - 0 routing
     - 40,582
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d)
     - ECO round (extracted by the stage)
     - +25.4
     - 0
     - -24.6
     - 0
     - 0 routing (no wire changed)
     - 40,582
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d)
     - final, sign-off run (recorded)
     - +26.1
     - 0
     - -24.6
     - 0
     - 0 (routing and DRC pass)
     - 40,582
     - 136,441 (70)
   * - lz_engine
     - 811f053 (make signoff, clean clone of f3559f8)
     - final, sign-off run (SIGNOFF PASS)
     - +41.2
     - 0
     - +10.5
     - 0
     - 0 (routing and DRC pass)
     - 25,073
     - 7,217 (53)
   * - lz_cluster
     - 811f053 (make signoff, clean clone of f3559f8)
     - final, sign-off run (SIGNOFF OPEN; the database of 603d74d, byte for byte)
     - +26.1
     - 0
     - -24.6
     - 0
     - 0 (routing and DRC pass)
     - 40,582
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of 2214c49)
     - ECO round with delay buffers (extracted by the stage)
     - +25.5
     - 0
     - +4.2
     - 0
     - 0 routing (4 buffers, 8 nets routed)
     - 40,586
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of 2214c49)
     - final, sign-off run at a0ec072 (recorded)
     - +26.3
     - 0
     - +4.3
     - 0
     - 0 (routing and DRC pass)
     - 40,586
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of 9672ad1)
     - ECO round with slew repair, runs on M7 (extracted by the stage)
     - +24.6
     - 0
     - +2.3
     - 0
     - 0 routing (5 buffers, 30 nets moved to M7, 40 nets routed)
     - 40,587
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of 9672ad1)
     - final, sign-off run at 9672ad1 (SIGNOFF FAIL: one M4 spacing)
     - +25.2
     - 0
     - +3.1
     - 0
     - 1 (sign-off routing check)
     - 40,587
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of 82cae6c)
     - ECO round with slew repair and far-load buffers (extracted by the stage)
     - +24.5
     - 0
     - +2.3
     - 0
     - 0 routing (7 buffers, 30 nets moved to M7, 42 nets routed)
     - 40,589
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of 82cae6c)
     - final, sign-off run at 82cae6c (recorded)
     - +25.1
     - 0
     - +3.0
     - 0
     - 0 (routing and DRC pass)
     - 40,589
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of d0c9c7d)
     - ECO round, fifth form: slew target, clock leaf split at its middle, reset setup from flat timing (extracted by the stage)
     - +23.3
     - 0
     - +4.3
     - 0
     - 0 routing (7 buffers, 84 nets moved to M7, 96 nets routed)
     - 40,589
     - 136,441 (70)
   * - lz_cluster
     - 811f053 (flow of 603d74d, ECO of d0c9c7d)
     - final, sign-off run at d0c9c7d (recorded, SIGNOFF PASS)
     - +23.9
     - 0
     - +4.4
     - 0
     - 0 (routing and DRC pass)
     - 40,589
     - 136,441 (70)
   * - lz_engine
     - 75040af (flow of 8f8351d)
     - route, extracted by the stage (input minimum delays, own RC)
     - +64.6
     - 0
     - +9.5
     - 0
     - 0
     - 24,997
     - 7,210 (53)
   * - lz_engine
     - 75040af (flow of 2cfa3d0)
     - final, sign-off run (recorded, SIGNOFF PASS)
     - +34.4
     - 0
     - +9.7
     - 0
     - 0 (routing and DRC pass)
     - 24,997
     - 7,210 (53)
   * - lz_engine
     - 75040af (flow of 37c6209)
     - route, extracted by the stage (scan input paths timed), sign-off SIGNOFF PASS
     - +36.6
     - 0
     - +9.5
     - 0
     - 0
     - 24,997
     - 7,210 (53)
   * - lz_cluster
     - 811f053 (flow of 8f8351d)
     - placement (own RC, partition of 8f8351d)
     - +14.5
     - 0
     - not read
     - not run
     - not run
     - not read
     - not read
   * - lz_cluster
     - 811f053 (flow of 1d8cc07)
     - placement (merge reset stages fenced)
     - +5.8
     - 0
     - -8.0
     - not run
     - not run
     - not read
     - not read
   * - lz_cluster
     - 811f053 (flow of 717185e)
     - placement (merge outcome registers fenced too)
     - +84.1
     - 0
     - -6.6
     - not run
     - not run
     - 32,188
     - 135,125 (69)
   * - lz_cluster
     - 811f053 (flow of 717185e)
     - clock tree (leaves split to 40 um, branches balanced at SS and FF)
     - +12.9
     - 0
     - +5.8
     - not run
     - not run
     - 35,968
     - 135,568 (69)
   * - lz_cluster
     - 811f053 (flow of 717185e)
     - global route, after repair
     - +6.9
     - 0
     - +12.3
     - 0
     - not run
     - 39,144
     - 136,196 (69)
   * - lz_cluster
     - 811f053 (flow of 717185e)
     - route, extracted by the stage
     - -83.0
     - -774.8
     - -15.1
     - 0
     - 0
     - 39,144
     - 136,196 (69)
   * - lz_engine
     - 811f053 (release flow-1.0, 27673a6)
     - final, sign-off run (SIGNOFF PASS; byte for byte the database of 37c6209)
     - +34.4
     - 0
     - +9.7
     - 0
     - 0 (routing and DRC pass)
     - 24,997
     - 52.8% of the core
   * - lz_cluster
     - 811f053 (release flow-1.0, 27673a6)
     - placement
     - +80.3
     - 0
     - -6.6
     - not run
     - not run
     - 32,366
     - 135,153 (69)
   * - lz_cluster
     - 811f053 (release flow-1.0, 27673a6)
     - clock tree
     - +11.7
     - 0
     - +4.1
     - not run
     - not run
     - 36,203
     -
   * - lz_cluster
     - 811f053 (release flow-1.0, 27673a6)
     - global route, after repair
     - +14.8
     - 0
     - +13.6
     - 0
     - not run
     - 39,743
     -
   * - lz_cluster
     - 811f053 (release flow-1.0, 27673a6)
     - route, extracted by the stage
     - -98.3
     - -2,304.4
     - +3.3
     - 0
     - 0
     - 39,743
     -
   * - lz_cluster
     - 811f053 (release flow-1.0, 27673a6)
     - ECO round (extracted by the round)
     - +3.0
     - 0
     - +5.9
     - 0
     - 48 M2 spacing markers of the clock rule (sign-off passes)
     - 39,743
     -
   * - lz_cluster
     - 811f053 (release flow-1.0, 27673a6)
     - final, sign-off run (SIGNOFF PASS)
     - +4.6
     - 0
     - +6.0
     - 0
     - 0 (routing and DRC pass)
     - 39,743
     -
   * - lz_engine
     - 811f053 (flow of flow-1.0, priming goal added)
     - final, sign-off run (SIGNOFF PASS; recorded figures as in the release)
     - +34.4
     - 0
     - +9.7
     - 0
     - 0 (routing and DRC pass)
     - 24,997
     - 52.8% of the core

Records:

* lz_engine_synthesis.rst: first synthesis and the outline taken from it.
* lz_engine_placement.rst: placement with scan flops and chains, and SLVT in setup repair.
* lz_engine_clock_tree.rst: the clock tree, with the memories' clock pins and the port buffers.
* lz_engine_route.rst: routing, the first sign-off runs, and the slew and drop fixes.
* lz_engine_closure.rst: wire RC fitted to extraction, the shorter tree, hold repair ahead of setup
  repair, the output registers at placement and the row-end straps.
* lz_cluster_placement.rst: the top through placement with the merge's pipelining, its trunk, band
  utilization, worst paths and the scan chain length.
* lz_cluster_clock_tree.rst: the top's band clock branches and their balance, hold cells at input
  ports, and the global routing overflow over the engines.
* lz_cluster_route.rst: the global router's closed top layer over the partitions and the guard
  layer, the centre channel's clock branch, ``test_mode`` in the flow, and the top's global route.
* lz_cluster_grid.rst: the top's static drop against its grid and bump pattern, in a scratch
  study on the routed top of 98bfb5d.
* lz_cluster_route2.rst: the top rebuilt at 9d259f1 with the new grid, the branch balance on the
  global routes and the apb scan ports on ``pclk``, its sign-off run, and the trunk's width.
* lz_cluster_route3.rst: the top rebuilt at 65861ce with the block number registers kept apart,
  the south outcome fence, the trunk's rule on M4 to M7, split clock leaves and the branch
  balance on fresh global-route parasitics.
* lz_cluster_eco.rst: the full sign-off run and the own checks on the routed top of 65861ce, the
  synthesis that read the tag table through ``merge_block``, and the ECO round's one full run.
* lz_cluster_route4.rst: the top rebuilt at 811f053 with the tag read's register kept apart by its
  reset and the bands' clock split into eleven branches, through global route, where the route
  stage's gate stopped it; then at d840085 with the west band's east edge on branches of its own.
* lz_cluster_route5.rst: both levels rebuilt from the repository (the partition's sign-off
  repeated exactly), the route stage's hold rounds on the closed global routes, the balance's
  full global route after congestion in its rounds, a lane path read on the tree database, and a
  scratch study of one lane copy for each band.
* lz_cluster_eco2.rst: the ECO round by threshold swaps on the routed top of 51499a2, the round
  with delay buffers whose routing stalled, its sign-off run (SIGNOFF OPEN, setup +21.0 ps) and
  own checks, the shift mode's reset bound, and ``make signoff`` started on a clean clone.
* lz_cluster_eco3.rst: hold on the capture clock in the ECO round and its sign-off run, the flat
  path across the boundary and the partition inputs that the views hid, ``make signoff`` on a
  clean clone of 16fa956, and the top rebuilt on views with slew limits.
* lz_cluster_route7.rst: the top rebuilt at 603d74d with the bump columns aligned to the
  partitions' centres and 2.0 um M8 straps, the centre channel's registers on their clock tap
  alone and a second slew repair on the closed global routes, and its sign-off run.
* lz_cluster_eco4.rst: the ECO round's delay buffers routed clean on the routed top of 603d74d,
  its sign-off run (SIGNOFF OPEN, hold +4.3 ps) and own checks, and the flat reset path into the
  partition read in full.
* lz_cluster_signoff.rst: ``make signoff`` run to its end on a clean clone of f3559f8, both levels
  repeating their earlier builds byte for byte, the partition's SIGNOFF PASS, the top's SIGNOFF
  OPEN, the throughput goal and every own check.
* lz_cluster_eco5.rst: the ECO round's slew repair on the routed top of 603d74d in four forms,
  the long vertical wires moved to M7 and the far loads and clock pins behind buffers, and the
  sign-off runs of the third and fourth forms.
* lz_cluster_eco6.rst: the ECO round's fifth form on the routed top of 603d74d (nets near the slew
  limit moved to M7 too, the clock leaf split at its middle, the reset paths into the partitions
  sped by their flat setup), its sign-off run (SIGNOFF PASS) and own checks, and ``make signoff``
  at f21ba3f (SIGNOFF PASS at both levels).
* lz_cluster_route8.rst: the partition's input minimum delays from the top's distribution, both
  levels rebuilt with their own wire RC, the scan input paths timed in the flow, the merge's
  fences, and the top's rebuild with the clock tree balanced at SS and FF.
* rc_correlation.rst: the cause of the scatter of wire C before routing, and the three fits.
* lz_cluster_clock_balance.rst: the top's clock leaves split to 40 um and its branches balanced at
  SS and FF together, on the placement of 603d74d.
* lz_cluster_route_slew.rst: signal slew at global route against extraction on the long runs
  across the engine rows, and those runs moved to M7 by the route stage.
* lz_cluster_mutants.rst: the lookahead mutant of engine 6 that the cluster bench missed, the
  engine bench's check of ``fetch_credit`` against the block phases, and the ``rounds`` run
  repeated with the engine clocks gated and running.
* flow_1.0.rst: the release, ``make signoff`` on a clean clone of 27673a6 into an empty build
  folder (SIGNOFF PASS at both levels), the release runs, the own checks, the clock estimate
  against extraction at the top's route stage, and the layout pictures flow_1.0_lz_cluster.png and
  flow_1.0_lz_engine.png.
* lz_engine_priming.rst: the priming limit held by the partition bench and the locked goal, the
  faults that show both failing, and the partition rebuilt and signed off with them.
* lz_cluster_bench_faults.rst: two faults of the top that the cluster bench missed (lane A
  issuing nothing, the ingress drop strobe without reset), the throughput floor in the bench, the
  stream of raw blocks and the core resets around a dropped block that now catch them.


History of builds
-----------------

Each entry gives a build of one level, or an ECO round on it, with the commands that were run, the
verdict and the figures that decided the next step. The record named with an entry has the tool's
own lines. Entries are newest first.

Layout pictures of earlier builds: the routed top of 603d74d before the ECO round is in
lz_cluster_route7.png, that of 16f3458 in lz_cluster_route6.png, that of 51499a2 in
lz_cluster_route5.png, that of 65861ce in lz_cluster_route3.png and that of 9d259f1 in
lz_cluster_route.png. The tree stage is in lz_cluster_cts.png, the placement at de0d21e in
lz_cluster_place.png, and the routed partition in lz_engine_route.png.

**lz_engine with the priming goal** (lz_engine_priming.rst). Built from an empty build folder by
``make LEVEL=lz_engine gds`` and ``VIEW_SOURCE=final views`` at 14 threads, then signed off with
the goal ``bench_max_priming_cycles`` and the fault row ``priming_slowed``: SIGNOFF PASS (+34.4 /
+9.7 ps), every recorded figure as in the release. The top was not rebuilt.

**Release flow-1.0, make signoff on a clean clone of 27673a6** (flow_1.0.rst). The target built
both levels from an empty build folder at 14 threads in 4.6 hours, with the partition's sign-off
beside the top's stages. The partition came out byte for byte as at 37c6209 and gave SIGNOFF PASS
(+34.4 / +9.7 ps). The top, the first build with the clock rule at the minimum width and long
vertical runs moved to M7, read +14.8 ps at global route and -98.3 ps extracted, and the ECO
round's 1,095 threshold swaps brought it to SIGNOFF PASS with setup +4.6 ps and hold +6.0 ps.
``signoff run --release`` passed at both levels. The own checks failed only on the rows of
signoff/pending (RC at both levels, the partition's placement margin, the top's tree and route
margins); flat timing passed at SS and FF across the boundary.

**make signoff at f21ba3f** (lz_cluster_eco6.rst). The target ran in the build folder of the
earlier clean clone of f3559f8, so only the stages whose inputs had changed ran again, which were
the top's ECO round, finish and GDS (131 minutes, 65 of them in the ECO round). It gave SIGNOFF
PASS at both levels, with the top's databases byte for byte those of the recorded run of d0c9c7d.
A build from an empty folder at f21ba3f would take about 5.8 hours and was not run. The own checks
ended with exit status 2 on the misses in signoff/pending.

**lz_cluster at d0c9c7d** (lz_cluster_eco6.rst). The ECO round's fifth form on the routed top of
603d74d, by ``make LEVEL=lz_cluster THREADS=8 VIEW_SOURCE=final finish gds`` in a copy of the
build folder of a0ec072, and ``signoff run signoff/lz_cluster.toml -j 10 --record``. SIGNOFF PASS
with 30 checks passing: setup +23.9 ps at SS, hold +4.4 ps at FF, worst signal slew 317.1 ps at SS
and clock slew 56.1 ps at TT, routing, DRC and LVS clean, and static drop 1.82% on VDD and 2.34%
on VSS. The round took the 84 nets with a load over 280 ps (30 of them over the limit) to M7, put
the four far pins of the south leaf behind a buffer 51 um from its driver, and gave each engine's
``rst_n`` a setup of 200 ps at SS for its threshold swaps. It routed clean in seven passes (1,154
violations after the first), and its extraction read +23.3 ps setup and +4.3 ps hold. The own
checks passed scan shift, four-state reset, partitions, cell use (SLVT 2.4%), flat insertion
(539.9 ps at SS), flat skew (73.1, 82.0 and 87.6 ps) and flat timing at both corners (SS setup
+6.8 ps, the reset into ``engine_7`` at +33.1 ps from -40.3, FF hold +4.4 ps). RC correlation
(C -5.3%, 56.4%) and the tree (34.9 ps) and route (-162.0 ps) margins failed.

**lz_cluster at 82cae6c** (lz_cluster_eco5.rst). The ECO round with its slew repair on the routed
top of 603d74d, built and signed as above. Sign-off read setup +25.1 ps and hold +3.0 ps. The
round moved the long vertical runs of the 30 nets over the slew limit to M7, put 4 far loads and
3 far clock pins behind 3 buffers, and routed clean in seven passes, and its extraction read
+24.5 ps and +2.3 ps. The same record has three earlier forms of the repair. Wide wires on the
router's layers and wide wires on M7 were stopped in detailed routing at thousands of violations.
M7 at the minimum width without the far-load buffers (9672ad1) left 3 pins over the slew limit,
and sign-off failed routing on one M4 spacing between a rerouted net and the trunk's wide clock
wire. The own checks passed scan shift, four-state reset, partitions, cell use (SLVT 2.4%), flat
insertion (541.8 ps at SS), flat skew (75.0, 82.0 and 87.6 ps) and flat timing at FF (hold
+3.0 ps). Flat timing at SS (-40.3 ps on the reset into ``engine_7``), RC correlation (C -5.5%,
56.5%) and the tree (34.9 ps) and route (-162.0 ps) margins failed.

**make signoff on a clean clone of f3559f8** (lz_cluster_signoff.rst). The first run of the
target to its end, 4.7 hours at eight threads. The partition gave SIGNOFF PASS. The top, built
exactly as at 603d74d with the ECO round still without delay buffers, gave SIGNOFF OPEN with 28
checks passing, open on hold, clocks and electrical. The throughput goal read 6.439 bytes a cycle.

**lz_cluster at a0ec072** (lz_cluster_eco4.rst). The ECO round of 2214c49 on the routed top of
603d74d, by ``make LEVEL=lz_cluster THREADS=8 eco``, ``finish`` and ``gds`` in the build folder of
603d74d, and ``signoff run signoff/lz_cluster.toml -j 6 --record``. Sign-off read setup +26.3 ps
and hold +4.3 ps. The round's 4 delay buffers routed with no violations, and its extraction read
+25.5 ps and +4.2 ps. Flat timing at FF passed (hold +4.3 ps). At SS it still missed by 39.5 ps
on the reset into ``engine_7``, now read in full through the partition's two hold cells on
``rst_n`` and the view's scalar constraint. The other own checks read as at 603d74d.

**lz_cluster at 603d74d** (lz_cluster_route7.rst). Built by ``make LEVEL=lz_cluster THREADS=8
gds`` in a build folder of its own seeded with the partition's build of 16f3458 (the partition's
route stage ran again and came out byte for byte the same), and signed with ``signoff run
signoff/lz_cluster.toml -j 12 --record`` there. Sign-off read setup +26.1 ps at SS and hold
-24.6 ps at FF on 3 endpoints. The flow read +81.0 ps placed, +34.9 ps after the tree, -57.0 ps at
global route, -162.0 ps extracted by the route stage and +25.4 ps after the ECO round, with no
routing violations. The own checks passed scan shift, four-state reset, flat insertion (539.9 ps at
SS), flat skew (73.2, 82.0 and 87.6 ps at SS, TT and FF), cell use (SLVT 2.4%), partitions, and
the placed and sign-off margins. Flat timing failed at SS (setup -39.4 ps across the boundary on
``south.reset`` to ``engine_7``'s hash table reset) and at FF (hold -24.6 ps, as in sign-off), as
did top RC correlation (C -5.6%, 56.5%) and the tree (34.9 ps) and route (-162.0 ps) margins.

**lz_cluster at 16f3458** (lz_cluster_eco3.rst). Rebuilt from synthesis by ``make
LEVEL=lz_cluster THREADS=8 route`` and ``gds`` in a build folder of its own seeded with this
partition's database, and signed with ``signoff run signoff/lz_cluster.toml -j 14 --record``
there. The flow read +81.0 ps placed (-41.4 at 51499a2), +34.7 ps after the tree (-28.9), -27.8 ps
at global route (-63.6) and -111.0 ps extracted by the route stage (-184.6), with no routing
violations. Sign-off read setup +21.2 ps and hold +0.5 ps. The own checks passed scan shift,
four-state reset, flat timing at FF, flat insertion (534.0 ps at SS), flat skew (71.1 ps at SS,
from 106.8 at 6f13099), cell use (SLVT 2.8%) and partitions. Flat timing at SS missed by 0.3 ps on
a top path from ``m_axis_tready`` (+8.4 ps across the boundary, from -151.3 at 6f13099), and top RC
correlation and the tree and route margins failed.

**lz_cluster at 6f13099** (lz_cluster_eco3.rst). ``make LEVEL=lz_cluster THREADS=8 gds``, the ECO
round on the routed database of 51499a2 now with faster flavours on the capture clock for hold,
and ``signoff run signoff/lz_cluster.toml --record`` at 3b27aa1. SIGNOFF OPEN with 27 checks
passing. Hold passed (+0.4 ps at FF, from -9.7 ps at 440fd33) and setup stayed at +21.0 ps. The
own checks passed scan shift, four-state reset, flat insertion (570.2 ps at SS), cell use (SLVT
2.6%) and partitions. Flat timing (SS setup -151.3 ps across the boundary, from the hidden input
slews, and FF hold -4.7 ps), flat skew (106.8 ps at SS), top RC correlation and the stage margins
failed.

**lz_cluster at 440fd33** (lz_cluster_eco2.rst). ``make LEVEL=lz_cluster THREADS=8 gds``, the ECO
round on the routed database of 51499a2, and ``signoff run signoff/lz_cluster.toml -j 12
--record``. SIGNOFF OPEN with 26 checks passing. The shift mode, timed with the APB chain's ports
on ``pclk`` and the reset ports bounded at 6 ns, passed with +183.6 ps (-93.5 ps at 51499a2
under the 943 ps bound). The own checks passed scan shift, four-state
reset, flat insertion, cell use (SLVT 2.6%) and partitions. Flat timing (SS setup -151.3 ps and FF
hold -14.8 ps across the partition boundary), flat skew (114.2 ps at SS), top RC correlation and
the stage margins failed. The ECO round with delay buffers (e138cd0) read hold +4.9 ps, but its
detailed routing stalled at 54 violations, so the round then ran without them.

**lz_cluster at 51499a2** (lz_cluster_route5.rst). Built by ``make LEVEL=lz_cluster THREADS=8
gds`` on the RTL of 811f053 and signed with ``signoff run signoff/lz_cluster.toml -j 10
--record``. The route stage now read hold again on the closed global routes and repaired it there
(d72dbd0), and the branch balance ended with a full global route (51499a2), since at d72dbd0 its
second round had stopped on congestion. At global route setup read -63.6 ps (-74.3 at d840085) and
hold +5.6 ps at FF (-57.6), with no overflow and all top sinks at 459.7 to 545.7 ps. Detailed
routing ended with no violations (24 at 65861ce), and the route stage's extraction read setup
-184.6 ps at SS on the north lane registers and hold -19.1 ps at FF (-287.4 and -44.4 ps at
65861ce). Sign-off gave SIGNOFF FAIL with 23 checks passing, among them LVS, gate-level
simulation, equivalence, mutants, levels, the throughput goal (6.439 bytes a cycle) and faults.
The rtl, routing and drc checks failed only on their stale pending rows, every other item of
theirs passing. Setup at SS read -183.9 ps (123 endpoints) on the north lane registers, hold
-17.4 ps at FF (21 endpoints), and shift setup -93.5 ps from ``rst_n`` to ``s_axis_tready``. Clock
slew read 82.7 ps at TT on 4 pins, and port register skew now passed. Slew was over the limit on
60 pins at SS, and the static drop read 2.47% on VSS. The own checks passed scan shift (74 chains,
longest 659), four-state reset, flat insertion (577.6 ps at SS), cell use and partitions. Flat
timing (SS setup -183.9 ps, FF hold -18.4 ps), flat skew (114.2 ps at SS), top RC correlation
(C -4.8%, 57.9%) and the stage margins failed.

**lz_engine at d72dbd0** (lz_engine_closure.rst, lz_cluster_route5.rst). ``signoff run
signoff/lz_engine.toml`` had given SIGNOFF PASS at d8d6116, with the engine RTL unchanged since
75040af, recorded in signoff.csv. The partition was rebuilt from the repository at d72dbd0 (``make
LEVEL=lz_engine gds`` and its views) and signed again with ``--record``: SIGNOFF PASS, with every
recorded figure the same. Of the own checks, scan shift, four-state reset, stage margins and cell
use passed, and three of them were shown failing on a planted fault by sign-off's ``faults``
check. The wire capacitance before routing missed its correlation target, which stands in
signoff/pending.

**lz_cluster at d840085** (lz_cluster_route4.rst). The RTL of 811f053 with the west band's east
edge, the ingress's lane registers among its sinks, on two clock branches of its own. At global
route all top sinks read 463.5 to 536.3 ps (428.6 to 590.4 at 811f053), setup -74.3 ps and hold
-57.6 ps at FF. The build passed the route stage's gate. Detailed routing was down to 3 violations
after its ninth pass when it was stopped unfinished, so this build has no routed database or
extraction.

**lz_cluster at 811f053 with the flow of 5fc9b0b** (lz_cluster_route4.rst). Built by ``make
LEVEL=lz_cluster route``. The bands' clock in eleven branches spread under 40 ps on nine of them
at global route, and hold read -10.2 ps at FF (-23.7 at 65861ce). Setup at global route read
-158.2 ps on the same west-band lane paths, below the route stage's -150 ps gate, so the stage
stopped before detailed routing.

**ECO round at 7a1fb47 on the routed top of 65861ce** (lz_cluster_eco.rst). The round ran once in
full. Setup went from -287.4 to -40.2 ps and hold from -44.4 to +11.7 ps extracted, but detailed
routing of its 916 nets stalled at 2,463 violations. The round was turned off again and its
database was not signed off.

**lz_cluster at 65861ce** (lz_cluster_eco.rst). Built by ``make LEVEL=lz_cluster gds`` and signed
with ``signoff run signoff/lz_cluster.toml -j 5 --record``. SIGNOFF FAIL with 23 checks passing,
among them LVS, gate-level simulation, equivalence, crossings, power, the grid, placement, both
modes' constraints, the bench's throughput goal and the two fault rows of the top's own checks.
Every miss stood in signoff/pending with its figure:

- Setup at SS read -285.8 ps (134 endpoints) on lane paths from the ingress in the west band
  across the array, and hold -44.3 ps at FF on a scan link in the merge.
- Clock port register skew read 60.0 to 61.7 ps (limit 47.15, and 74 to 79 ps at 9d259f1), and
  clock slew 176 ps at TT on 15 pins (limit 60).
- Slew was over the limit on 131 pins at SS, and two hold buffers drove more than their limit.
- The static drop read 2.02% on VDD and 2.47% on VSS (limit 2.4%).
- Routing left 24 violations and DRC 4 M5.AUX.3 markers, all where the triple-width leaf wires
  of the H-tree met the engines' clock pins.
- The rtl check found the 64 ``merge.tag_quarter`` registers differing from the RTL register by
  register. Synthesis had read the tag table through ``merge_block`` instead of ``tag_index``,
  although both carry keep. The two are loaded alike every cycle, so the netlist behaves as the
  RTL from the first clock on (gatesim passed), but the check failed.
- The own checks on this layout passed scan shift through all 74 chains, the four-state reset
  check, flat insertion (572.1 ps at SS, limit 595), cell use, partition utilization and
  channels. Flat timing, flat skew (157.8 ps at SS, limit 100), RC correlation at the top and the
  stage margins failed.

**Planned sizes.** The locked planned sizes (``cells`` in the sign-off limits) read 48,000 for the
partition and 28,000 for the top, twice the 24,000 and 14,000 of the partition hand-off sheet. The
sheet's figures were used to set ``MATCH_BYTES`` and the outline. The top's 38,731 routed cells at
65861ce were over both.

**RTL freeze.** The RTL was frozen at 65861ce. One change followed, with its reason from a report:
at 811f053 the tag read's copy of the block number (``tag_index``) also takes the north band's
reset, because sign-off's rtl check on 65861ce found the tag table read through ``merge_block``,
which synthesis had shared with it although both carry keep. A synthesis of 811f053 showed the
read select coming from ``tag_index`` again, and the cluster bench, coverage and mutants passed on
it (CI at b02f2ef). Every later sign-off run of the top is on this RTL, and its rtl check passes
at d0c9c7d. A later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.
