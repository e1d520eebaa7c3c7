Delay buffers in the ECO round on the routed top of 603d74d
===========================================================

What was run
------------

* ``make LEVEL=lz_cluster THREADS=8 eco`` with ``ECO_HOLD_BUFFERS = 1`` (committed at 2214c49) on
  the routed top of 603d74d (runs/lz_cluster_route7.rst), in the worktree and build folder of
  that run, then ``make LEVEL=lz_cluster THREADS=8 VIEW_SOURCE=final finish gds``. Only the ECO,
  finish and GDS stages ran.
* ``signoff run signoff/lz_cluster.toml -j 7 --record`` at 2214c49, and again with ``-j 6`` at
  a0ec072 after the slack row was taken out of signoff/pending; the figures below are those of
  the second run.
* The own checks on the second run's extraction (below).

Why delay buffers again
-----------------------

At 603d74d the round's threshold swaps left hold at -24.6 ps at FF on ``lane_a_target[0]`` to
``north.lane_a_valid[0]``. The launch clock comes down the ``west_edge_1`` branch, whose delay is
six BUFx4 delay cells, and the capture clock down ``north_0``, whose delay is mostly wire (the
repeater ``wire24831`` alone takes 98.8 ps at FF). The route stage balances the branches at SS,
and cell delay shrinks from SS to FF much more than wire delay does, so at FF the capture edge
comes 102 ps after the launch edge. The data path (a BUFx2 and a NOR2) was already at RVT, and
the capture branch already at SLVT.

The round had run without delay buffers since e138cd0, where 18 of them on the routed top of
51499a2 left detailed routing at 54 violations. With the 4 buffers that the round now inserts,
detailed routing again works over the whole die, about 25 minutes a pass, and it ended clean:

::

  eco threshold swaps: setup 25.4 ps, hold -24.6 ps
  [INFO RSZ-0032] Inserted 4 hold buffers.
  eco: 4 cells new or resized, 0 removed, 8 nets to route
  [INFO DRT-0199]   Number of violations = 109.
  [INFO DRT-0199]   Number of violations = 47.
  [INFO DRT-0199]   Number of violations = 47.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  eco end: setup 25.5 ps, hold 4.2 ps

The first pass's 109 violations were mostly M2 spacing (53) and shorts (22), as at e138cd0,
and the later passes took them all out. The round took 66 minutes, with 24.7 GB at its peak.
The four buffers (HB4xp67, RVT) stand on the paths to the three failing endpoints and to
``staging.bank[5].slot.macro/addr_in[2]``, which read under the round's 5 ps hold margin.

Sign-off and own checks
-----------------------

The run at a0ec072 gave SIGNOFF OPEN, 28 checks passing, with ``clocks`` and ``electrical``
open on their pending rows (the run at 2214c49 gave the same figures, and failed only on the
slack row, which nothing failed under). Lock passed; frozen, antenna, rebuilt and record were not
applicable. The worst hold at FF is now ``arbiter.read_a_row[2]`` to
``staging.bank[5].slot.macro/addr_in[2]`` (+4.3 ps), a path into a typical-only SRAM model, so
an estimate.

===================================  ========================  ==========================
Sign-off                             603d74d                   a0ec072 (ECO of 2214c49)
===================================  ========================  ==========================
setup at SS                          +26.1 ps                  +26.3 ps
hold at FF                           -24.6 ps (3 endpoints)    +4.3 ps
static drop, VDD / VSS               1.82% / 2.34%             1.82% / 2.34%
clock slew over 60 ps at TT          3 pins, 65.8 ps           3 pins, 65.8 ps
slew over 320 ps at SS               34 pins, 451.5 ps         34 pins, 451.5 ps
routing, drc, lvs                    pass                      pass
checks passing                       25                        28
===================================  ========================  ==========================

Own checks (``make -k check-scan-lz_cluster check-reset-lz_cluster check-partitions
check-cells-lz_cluster check-flat-timing check-clock-tree check-rc-lz_cluster CHECK_THREADS=4`` and
``make check-margins-lz_cluster``): scan shift through all 74 chains, the four-state reset check,
partitions, cell use (SLVT 2.4%, 2,950 delay cells, all from hold repair), flat insertion (539.9,
452.8 and 404.7 ps at SS, TT and FF) and skew (73.1, 82.0 and 87.7 ps), flat timing at FF (setup
+213.8 ps, hold +4.3 ps) and the placed and sign-off margins (+26.3 ps, 8.6 ps off the tree's)
pass. Flat timing at SS setup (-39.5 ps), RC correlation (C -5.6%, 56.5% of nets within 15%) and
the tree (34.9 ps) and route (-162.0 ps, the route stage's extraction) margins fail.

The flat SS path was read in full with the flat check's own netlists and SPEFs. It starts at
``south.reset``, on the ``west_edge_0`` branch (520.7 ps), and runs through 450 ps of top
repeaters to ``engine_7/rst_n``, then through the partition's two hold cells on that input
(``hold3401`` and ``hold6191``, HB4xp67, 222.6 and 111.1 ps with the top wire into the first) to
``hash_table.reset`` (1,414.9 ps, required 1,375.4 ps). ``north.reset`` to ``engine_3`` reads
-2.8 ps the same way. The partition's Liberty view gives ``rst_n`` a scalar setup constraint of
117.2 ps (fall), which carries no input slew and none of the 5% OCV on the partition's own data
and clock cells, so sign-off, which times the partition by that view, reads the path above its
worst of +26.3 ps. The hold cells stand because the partition's SDC gives ``rst_n`` a minimum
input delay of 0, while the top's earliest reset reaches the pin hundreds of picoseconds after the
clock edge. A minimum input delay taken from the top would remove them, but it changes the
partition's constraints and needs both levels built again; it was not tried.

The layout picture of runs/lz_cluster_route7.png stands for this database, since the round
placed 4 buffers and rerouted 8 nets.

What was not run
----------------

The partition was not built or signed off again here; its database, GDS and views are those of
its signed run. ``make signoff`` ran on a clean clone of f3559f8, which has the round without
delay buffers (runs/lz_cluster_signoff.rst).
