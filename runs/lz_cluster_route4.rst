Fourth build of lz_cluster, to global route
===========================================

The top was rebuilt from synthesis by ``make LEVEL=lz_cluster route`` at 5fc9b0b (RTL of 811f053,
the engine's routed views of d8d6116; four threads to the tree, eight in the route stage). The
route stage stopped at its own gate before detailed routing: setup at global route read
-158.2 ps, below the -150 ps that the top allows (``ROUTE_START_SLACK``). Nothing of this build
was routed or signed off.

What changed from 65861ce
-------------------------

* RTL (811f053): ``merge.tag_index`` takes the north band's reset. At 65861ce synthesis read the
  tag table through ``merge_block``'s low bits although both registers carry keep, and
  sign-off's rtl check found the 64 ``tag_quarter`` registers differing
  (runs/lz_cluster_eco.rst). In the new netlist the table read's select comes from
  ``tag_index`` again (traced in the synthesized netlist). The cluster bench and coverage pass
  on it (``signoff run signoff/lz_cluster.toml --only lock,design,bench,coverage``, into a scratch
  folder); mutants, the rtl check and the rest of sign-off were not run on it.
* Clock (1aba711): the west and east bands are split at mid height and the north and south
  bands into three parts of equal width, each part with a branch and a tap of its own (eleven
  branches with the centre channel's). The H-tree's leaf nets take the default rule at the tree
  stage. The route stage's balance finds the branches by their taps.

A scratch study on the placement of 65861ce chose the split. It ran the tree builder alone, with
the tree stage's estimate from placement, before the balance, and with wide leaves split except
where the table says not. A variant of parts names those of the west and east bands first, then
those of the north and south bands:

=========================  ==================  ==================  ==================
Variant                    widest branch       west band           south band
=========================  ==================  ==================  ==================
one tap a band (65861ce)   103 ps (south)      434 to 530 ps       506 to 609 ps
clusters of 8, no split    136 ps (north)      430 to 521 ps       507 to 567 ps
2 parts, 2 parts           61 ps (south_1)     392 to 428, 406 to  497 to 563 ps
                                               450 ps              (two parts)
2 parts, 3 parts           43 ps (west_1)      as above            463 to 570 ps
                                                                   (three parts)
=========================  ==================  ==================  ==================

With three parts in the north and south bands no branch spread more than 43 ps. The tree's
early sinks in the one-tap bands were those nearest the tap, and the late ones hung on leaves up
to 120 um from their parents (``clkbuf_leaf_0_clock_tap_south_out`` 118 um from its parent, and a
split leaf's sink 100 um from its buffer).

Tree stage
----------

All top sinks read 537.6 to 596.8 ps against the 564.7 ps target after the balance (30 delay
buffers), where 65861ce's read 519.6 to 628.8 ps. Six leaves were wider than 40 um and were split
(44 at 65861ce).

==========================  ===============  ===============
Figure                      65861ce          811f053
==========================  ===============  ===============
placed, clk group           +57.8 ps         +35.7 ps
placed, flow figure         -12.3 ps         -41.4 ps
after the tree, clk group   +8.9 ps          -6.2 ps
after the tree, hold (FF)   +8.8 ps          -37.9 ps
==========================  ===============  ===============

The placement itself came out worse on the new netlist, before any clock was built: its worst
clk path is ``merge.merge_done`` (+35.7 ps), and the flow's figure carries the ``rst_n`` bound
(-41.4 ps). Hold after the tree misses on ``merge.skid_valid`` and ``m_axis_tvalid`` (-37.9 and
-35.2 ps at FF).

Global route
------------

No overflow. Slew repair found 2,465 slew and 19 capacitance violations and inserted 2,284
buffers. The branch balance (route log, the partitions' target 477.8 ps) removed 10 delay buffers
and added 1 in its first round, and its second round made no edit:

=========  =====  =================================  ==============
Branch     Sinks  second round, mean and spread      65861ce
=========  =====  =================================  ==============
west_0     965    474.5 ps (-3.3), 428.6 to 590.4    west: 460.7 (-3.0)
west_1     764    477.8 ps (+0.1), 435.0 to 519.9
east_0     1814   466.7 ps (-11.1), 461.2 to 470.0   east: 454.4 (-9.3)
east_1     503    483.7 ps (+5.9), 479.6 to 490.4
north_0    360    485.4 ps (+7.6), 476.1 to 493.5    north: 498.6 (+34.9)
north_1    393    488.3 ps (+10.6), 483.8 to 497.7
north_2    392    490.4 ps (+12.6), 482.1 to 505.5
south_0    183    482.5 ps (+4.7), 473.7 to 500.8    south: 485.8 (+22.2),
south_1    393    486.1 ps (+8.3), 477.8 to 493.0    432 to 567
south_2    145    465.5 ps (-12.3), 462.2 to 478.7
middle     23     476.8 ps (-1.0), 462.2 to 494.4    474.3 (+10.7)
=========  =====  =================================  ==============

Nine of the eleven branches now spread less than 40 ps on the global routes. The west band's
two parts do not: 162 and 85 ps, against 37 and 35 ps at the tree stage. A scratch global route of
this build's tree database (same layers and adjustment, parasitics from the global routes) read
the west branches' earliest and latest sinks. The early ones stand beside the tree's spine at x
25 to 35 um (``ingress.write_data``, ``ingress.beat_data``, 497 ps; the banks' write enables, 487
ps). The late ones stand at the band's east edge, x 76 to 83 um, on leaves whose parents are on
the spine at x 35 um, across the staging banks: ``clkbuf_leaf_54_clock_tap_west_0_out`` at (80,
118) under ``clkbuf_3_2__f_clock_tap_west_0_out`` at (35, 129) clocks the ingress's lane registers
at 587 ps, and ``clkbuf_leaf_22_clock_tap_west_1_out`` the allocator at 538 ps. The lane registers
that launch the worst paths are thus also the latest sinks of their branch. A next step is to
give the band's east edge, east of the banks, branches of its own.

Hold repair found 822 endpoints and inserted 336 buffers. The stage report then read:

============================  ===============  ===============
Global route (stage report)   65861ce          811f053
============================  ===============  ===============
setup, SS                     -137.4 ps        -158.2 ps
hold, FF                      -23.7 ps         -10.2 ps
hold, SS                      not read         +0.6 ps
cells                         38,731           38,832
============================  ===============  ===============

The worst setup paths run from the ingress's lane registers in the west band across the array:
``lane_a_data[101]`` to ``merge.tap_data_in[101]`` (-158.2 ps, launched at 490.1 ps), to a staging
bank's address (-156.1 ps) and to the north and south lanes' registers (-143.9 and -119.8 ps). It
is the same class of path as the worst one of 65861ce: a single cycle of some 500 um of buffered
wire from the west band, which no clock balance removes.

The west band's east edge on branches of its own (d840085)
----------------------------------------------------------

d840085 gives the west band's sinks east of its third bank column (x over 73.3 um, 1,112 of them)
two branches of their own, split at mid height like the band. The top was built again by
``make LEVEL=lz_cluster route`` at d840085 (from the floorplan, since b02f2ef edited the level's
settings file; the placement repeats 811f053's, placed clk group +35.7 ps). Detailed routing went
from 17,661 violations after its first pass to 3 after its ninth, and was stopped there, before
it ended, so that the session's work could land; there is no routed database, extraction or
sign-off of this build.

Tree stage: all top sinks read 553.8 to 599.5 ps against the 567.4 ps target (50 delay buffers);
setup in the clk group +1.6 ps and hold +13.1 ps at FF (-6.2 and -37.9 ps at 811f053).

At global route slew repair found 2,475 slew and 19 capacitance violations and inserted 2,322
buffers. The branch balance removed 11 delay buffers and added 1 in its first round, and its
second round made no edit. In the second round every branch read within 12 ps of the 480.4 ps
target, and all top sinks from 463.5 to 536.3 ps (428.6 to 590.4 ps at 811f053). The west
band's inner branch ``west_0`` spread 67 ps (469.0 to 536.3), every other branch 33 ps or less;
the east-edge branches read 475.4 to 487.0 and 474.3 to 489.0 ps.

============================  ===============  ===============  ===============
Global route (stage report)   65861ce          811f053          d840085
============================  ===============  ===============  ===============
before repair, setup SS       not read         -224.8 ps        -150.3 ps
setup, SS                     -137.4 ps        -158.2 ps        -74.3 ps
hold, FF                      -23.7 ps         -10.2 ps         -57.6 ps
hold, SS                      not read         +0.6 ps          -12.9 ps
cells                         38,731           38,832           38,549
============================  ===============  ===============  ===============

Setup now misses by 74.3 ps, on the north lanes' registers (``north.lane_a_data_east[85]``),
and passed the route stage's gate. Hold got worse: hold repair read 355 endpoints at -34.0 ps,
inserted 5 buffers and ended at +10.8 ps in its own estimate, and after the incremental reroute
the stage report read -57.6 ps at FF (``merge.tap_data_in[33]/SI``, a scan link, and
``lane_a_target[2]``). The hold repair on the route stage's estimate does not hold once the
global routes are read afresh, as at 65861ce (+15.0 ps in its estimate, -23.7 ps after).
