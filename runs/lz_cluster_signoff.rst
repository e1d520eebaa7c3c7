make signoff on a clean clone of f3559f8
=========================================

What was run
------------

``make signoff SIGNOFF_THREADS=8`` on a clean clone of f3559f8, in a build folder of its own that
started empty, with the sign-off limits beside the clone so that ``lock`` was compared. The
target built the partition to GDS and its views, ran its sign-off, built the top to GDS on those
views, ran the top's sign-off and then every own check (``make -k checks``). It ran from 02:21 to
07:02 UTC, about 4.7 hours. This is the first run of the target to its end.

The commit has the ECO round without delay buffers; the round's delay buffers came at 2214c49
(runs/lz_cluster_eco4.rst).

Stages
------

==========================  ==========  ==========
Stage (seconds)             lz_engine   lz_cluster
==========================  ==========  ==========
synthesis                   15          24
floorplan                   7           11
power grid                  26          209
global placement            73          506
placement                   76          104
clock tree                  86          384
route                       1,222       9,784
ECO round                   none        170
finish and GDS              18          27
views (three corners)       84          none
==========================  ==========  ==========

Both levels came out as the builds they repeat. The partition's routed database and netlist are
byte for byte those of its signed run, and its sign-off gave SIGNOFF PASS, 29 checks passing. The
top's routed database is byte for byte that of the build of 603d74d (runs/lz_cluster_route7.rst),
so the target repeats that build exactly at eight threads.

Sign-off
--------

The partition's run gave SIGNOFF PASS, 29 checks passing (frozen, antenna, rebuilt, levels and
goals not applicable). The top's run gave SIGNOFF OPEN, 28 checks passing:

::

  SIGNOFF OPEN lz_cluster (not signed off): 28 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

Lock passed, and ``record`` passed all 17 items, since every figure equals the one that the run
of 603d74d recorded in runs/signoff.csv (setup +26.1 ps at SS, hold -24.6 ps at FF). The open
items are those of that run's pending rows at f3559f8: hold on ``lane_a_target[0]`` to
``north.lane_a_valid[0]``, clock slew over 60 ps on 3 pins at TT, and signal slew over 320 ps on
34 pins at SS.

Throughput
----------

The top's ``goals`` check read the cluster bench's sustained workload at 6.439 bytes a cycle
(27,809 cycles), against the goal of at least 6.2.

Own checks
----------

``make -k checks`` ran after the top's sign-off and ended with exit status 2, since some checks
failed. The figures are those of the runs of 603d74d (runs/lz_cluster_route7.rst).

==========================================  =============================================
Own check                                   Result
==========================================  =============================================
scan shift                                  pass (8 chains, longest 558; 74 chains, 659)
four-state reset, RTL and netlist           pass at both levels
flat timing, SS                             setup -39.4 ps (miss), hold +24.0 ps
flat timing, FF                             setup +213.8 ps, hold -24.6 ps (miss)
flat insertion, SS / TT / FF                539.9 / 452.8 / 404.7 ps (pass)
flat skew, SS / TT / FF                     73.2 / 82.0 / 87.6 ps (pass)
utilization and channels                    52.9%, 10.26 to 10.37 um (pass)
RC, partition                               C +0.2%, 69.8% within 15% (miss)
RC, top                                     C -5.6%, 56.5% within 15% (miss)
stage margins, partition                    80.5, 54.2, 41.3 ps, sign-off 41.2 (pass)
stage margins, top                          81.0, 34.9 (miss), -162.0 (miss), 26.1 ps
cell use                                    SLVT 1.2% and 2.4%, clock and delay cells pass
==========================================  =============================================

What was not run
----------------

The target was not run at the later commits, whose ECO round routes delay buffers (66 minutes
more). The layout pictures of runs/lz_cluster_route7.png and runs/lz_engine_route.png stand for
this run's databases.
