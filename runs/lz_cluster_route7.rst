Static drop, centre-channel clock and long-wire slew on the top
===============================================================

What was run
------------

* The static drop script of the sign-off run of 16f3458 (``ir/VSS.tcl`` and ``ir/VDD.tcl``),
  run again by ``openroad`` on copies of that run's routed database in which the M9 straps and
  their vias had been moved along x, the M7 straps moved, or the M8 straps widened, with the
  bump sources moved with the M9 straps. Each run took about two minutes.
* The slew at every input pin over 320 ps read on the same database with sign-off's SPEF at SS,
  and again on the route stage's global-route database with its own estimate.
* 603d74d built in a worktree and build folder of its own, seeded with the partition's build of
  16f3458: ``make LEVEL=lz_engine THREADS=8 gds`` and ``views`` (the partition's route stage ran
  again, since its script changed; its database, GDS and views came out byte for byte the same),
  then ``make LEVEL=lz_cluster THREADS=8 gds``.
* ``signoff run signoff/lz_cluster.toml -j 12 --record`` there, and the own checks on it.

Static drop
-----------

The solver draws each partition's current (76.7 mW) from the M7 strap nearest its centre, so the
drop follows each centre's distance along x to the nearest bump column of each net, carried on
M8. With the columns centred on the die, engine_0 and engine_4 lay 14.7 um from a VSS column and
read 17.3 and 17.1 mV. The partition centres sit 2.24, 1.66, 1.07 and 0.49 um east of the
midpoint between two columns, so moving every column by their mean (1.38 um) puts each centre
11.6 to 13.4 um from a column of each net. M8 carried 1.8 um straps with 1.2 um between them,
and the rules allow 2.0 um straps at the 1.0 um spacing of wide M8.

==========================================  ========  ========
Grid (drop script on copies of 16f3458)     VSS       VDD
==========================================  ========  ========
as routed                                   2.47%     2.02%
columns moved 1.4 um east                   2.38%     1.88%
columns moved 1.0 um west                   2.53%     2.05%
columns moved 3.0 um east                   2.40%     not run
columns moved 5.0 um east                   2.52%     not run
M7 moved 1.35 um, columns 1.4 um east       2.38%     2.00%
M8 at 2.0 um, columns as routed             2.40%     1.95%
M8 at 2.0 um, columns 1.4 um east           2.33%     1.86%
M8 and M9 at 2.0 um, columns 1.4 um east    2.31%     not run
==========================================  ========  ========

The VDD runs with the columns moved 3 and 5 um stopped with PSM-0069 (a connectivity check) and
were not run again. flow/lz_cluster/bumps.tcl now moves the columns by the partitions' mean
offset, and flow/lz_cluster/pdn.tcl draws M8 at 2.0 um. Sign-off of the rebuilt top passes the
drop on both rails (table below); its ``ir`` check failed only on the stale pending row.

Clock slew in the centre channel
--------------------------------

At 16f3458, 19 of the 23 pins over the clock slew limit hung on the two leaf nets below
``clock_tap_middle``. The tree builder had placed both of their buffers and the level above them
in the north band, at y = 289.4 um, since the channel's rows are full, and their leaf wires ran
about 135 um back over a partition to the reset synchronizer at x = 304 to 315 um and to the
merge's middle registers at x = 354 to 403 um. The 19 sinks now hang on the tap itself (a
BUFx16f in the channel at their centre), with no tree below it. The tree stage's balance then
gave the branch 10 delay buffers (2 before), and its sinks read 570.5 to 582.5 ps at SS (546.1
to 579.1 ps before). The three pins still over the limit in sign-off are those of 6f13099, at the
end of a south_0 leaf.

Slew on long wires
------------------

The 63 pins over 320 ps at 16f3458 were mostly the loads of wire repeaters (BUFx12f and
BUFx16f) 150 to 200 um away along the centre channel and the west band, and of BUFx3 repair
buffers driving 100 to 160 um. The six of those nets whose routes were read in the DEF ran most
of their length on M2 and M3. The route stage's own estimate on its closed global routes already read
24 of them over the limit (``wire24112/A`` 463 ps, 539 ps at sign-off): the repair before them
estimates its new buffers' nets before they have routes, and the hold and setup repair after it
rework more. flow/scripts/route.tcl now repairs slew and capacitance again on the closed routes,
with the same 40% margin, followed by setup repair, whenever any pin reads over its limit there.
The partition reads none and is unchanged.

=====================================  =====================  =====================
Route stage (SS setup, FF hold)        16f3458                603d74d
=====================================  =====================  =====================
first global-route estimate            -282.8 ps              -234.9 ps
first repair                           2,649 buffers          2,413 buffers
slew or capacitance over the limit     not read               46
on the closed routes
second repair                          none                   803 buffers in 489
                                                              nets, 2 pins left
global route, repaired                 -27.8 / +2.4 ps        -57.0 / +0.4 ps
cells                                  40,129                 40,582
detailed routing                       0 violations           0 violations
extracted by the route stage           -111.0 / -17.9 ps      -162.0 / -43.5 ps
stage time                             9,700 s                10,477 s
ECO round (threshold swaps only)       +20.5 / +0.3 ps        +25.4 / -24.6 ps
=====================================  =====================  =====================

(Hold in the ECO round with ``scan_en`` low.) The ECO round took 1,244 cells faster for setup,
31 slew drivers and 79 data cells slower for hold, and seven capture-clock cells faster. The
placement and the tree stage read as at 16f3458 (+81.0 ps placed, +34.9 and +8.7 ps after the
tree).

Sign-off and own checks
-----------------------

``signoff run signoff/lz_cluster.toml -j 12 --record`` gave SIGNOFF FAIL, 25 checks passing;
``ir`` failed only on its stale pending row (taken out since), ``slack`` failed on hold, and
``clocks`` and ``electrical`` stayed open.

===================================  =====================  =====================
Sign-off                             16f3458                603d74d
===================================  =====================  =====================
setup at SS                          +21.2 ps               +26.1 ps
hold at FF                           +0.5 ps                -24.6 ps (3 endpoints)
static drop, VDD / VSS               2.02% / 2.47%          1.82% / 2.34%
clock slew over 60 ps at TT          23 pins, 133.7 ps      3 pins, 65.8 ps
slew over 320 ps at SS               63 pins, 538.6 ps      34 pins, 451.5 ps
routing, drc, lvs                    pass                   pass
checks passing                       26                     25
===================================  =====================  =====================

Own checks (``make -k check-scan-lz_cluster check-reset-lz_cluster check-partitions
check-cells-lz_cluster check-flat-timing check-clock-tree check-rc-lz_cluster`` and ``make
check-margins-lz_cluster``): scan shift through all 74 chains, the four-state reset check, flat
insertion (539.9 ps at SS) and skew (73.2, 82.0 and 87.6 ps at SS, TT and FF), cell use (SLVT
2.4%), partitions, and the placed and sign-off margins (+26.1 ps, 8.8 ps off the tree's) pass.
Flat timing fails at SS setup, -39.4 ps across the boundary from ``south.reset`` to
``engine_7/hash_table.reset`` through the engine's ``rst_n`` input, where two hold delay cells
stand (the path was not read in full), and at FF hold, -24.6 ps on the sign-off path. RC
correlation (C -5.6%, 56.5% of nets within 15%) and the tree (34.9 ps) and route (-162.0 ps)
margins fail.

The flat check's -0.3 ps at 16f3458 on ``m_axis_tready`` to ``m_axis_tdata[33]`` (sign-off
+26.6 ps on that path) was read: the port budget references the register whose clock arrival is
nearest the mean, and in the flat design that mean takes in the partitions' registers, so it chose
``merge.tag_quarter[3][2]`` at 551.2 ps where sign-off took ``merge.tap_data_in[32]``, which
arrives at 524.3 ps in the same flat design.

Hold misses on the path that the round mended only just at 16f3458: ``lane_a_target[0]``, whose
clock comes down the ``west_edge_1`` branch at 326 ps at FF, to ``north.lane_a_valid[0]`` on the
``north_0`` branch at 428 ps, through a BUFx2 and a NOR2 already at RVT (73 ps). The round's
clock swaps took the capture branch to SLVT and stopped at -24.6 ps. Delay cells would mend it,
but the round routes none, since its routing with 18 of them stalled at 54 violations (e138cd0).

What was not run
----------------

``make signoff`` from a clean checkout has still not run to its end; this build reused the
partition's database and views. The partition's sign-off was not run again, since its database,
GDS and views are byte for byte those of its run at 16f3458. Lock was not applicable in the
worktree.
