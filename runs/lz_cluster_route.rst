Routing of lz_cluster
=====================

The top was routed through ``make LEVEL=lz_cluster route`` (tree stage 4 threads, routing 8
threads) on the engine's routed views, from the placement of e68e2f8.

Global routing over the partitions
----------------------------------

Global routing of the e9f1045 tree database ended with 34,901 gcells of overflow on M3 and M5
over the partitions, while M7 over them stayed almost empty. The router's resource table showed
the cause: M7 lost as large a share of its tracks as M3 (1.84 of 5.4 million, about the
partitions' share of the die), although the partitions obstruct only M1 to M6. The global
router closes its top routing layer over a block whose obstructions reach the layer below it,
since a wire there could not leave upwards. With M7 the top layer, all of M7 over the array was
closed, and the 2D router saw no vertical capacity there at all (the congestion report read
``capacity:0`` over each partition).

The route stage now gives the router M8 as well, with a layer adjustment of 1.0 (no capacity),
and holds detailed routing to M2-M7 (``ROUTE_GUARD_LAYER = M8``, flow/scripts/route.tcl). With
five of its extra iterations on the same database, overflow fell to 114 gcells (all in the west
band, horizontal), and M7 had 1.93 million tracks. The route stage on the tree of 487143d, and
on that of e68e2f8, ended global routing with no overflow (7 and 16 minutes). The engine, which
sets no guard layer, rebuilt its route stage byte-identical.

Centre channel sinks
--------------------

At the tree stage of e9f1045 the latest top sinks (up to 644 ps at SS) were 20 registers in the
centre channel, among them the core reset synchronizer and a few of the merge's, which the north
and south band branches reached across a partition. A fifth branch from the root now feeds the
centre channel (flow/lz_cluster/clock_branches.tcl); on the same placement its sinks read 538 to
560 ps against the 554 ps target, and the latest sink of the tree stage 580.6 ps.

``test_mode`` in the flow
-------------------------

The flow left ``test_mode`` free, as it does ``scan_en``, and its paths into the reset and bypass
logic read -450 ps at the tree stage, which repair could not mend. Sign-off holds it by case
analysis in both modes, so the flow's functional SDC now leaves paths from the port untimed,
with a bench assertion that it does not change while ``rst_n`` is high. Placement of e68e2f8 then
read +80.1 ps of setup at SS (+38.9 ps after the tree, hold +13.5 ps at FF), against -39.0 ps
at 4e4cdee.

Global route of e68e2f8
-----------------------

``make LEVEL=lz_cluster route`` at 98bfb5d's settings (the route stage's global part, then its
detailed part from the saved global route database, since this OpenROAD refused
``detailed_route -bottom_routing_layer`` and the stage stopped there once). Figures from the stage
reports (flow constraints, both modes, SS setup and FF hold, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Latest sink (SS)
     - Mean sink (SS)
   * - placement
     - +80.1
     - -10.9
     - 31,234
     -
     -
   * - clock tree
     - +38.9
     - +13.5
     - 35,041
     - 574.8
     - 519.7
   * - global route, after repair
     - -124.8 (TNS -902.8)
     - +9.1
     - 37,048
     - 672.3
     - 590.5

Global routing ended with no overflow (M2 31%, M7 6% used). Before repair it read -211.5 ps of
setup and -101.1 ps of hold, on 1,212 hold endpoints; repair added 1,300 buffers for slew and the
hold cells. The worst path after repair runs from ``arbiter.read_a_row[7]`` to a staging bank's
read address through four HB4 hold cells of about 640 ps together, with its launch register
clocked 50 ps after the bank.

The clock read later than at the tree stage because the trunk, the root net and the band
branches, which carry the double-width rule for M6 and M7, were routed on M4 and M5 within the
clock range M4 to M7. A global route of the same tree (build/lead, not committed) read the branch
means 19 to 53 ps later than the placement estimate, and the guides put the root's net 252 um on
M4, the north branch 132 um on M5.

Detailed routing (8 threads) took 56 minutes: 14,879 violations after its first pass, 1,831
after its second, none at the end. Extracted, at 98bfb5d's settings (flow constraints, both modes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, extracted
   * - setup WNS at SS (ps)
     - -124.8
     - -162.7 (TNS -1,352)
   * - hold WNS at FF (ps)
     - +9.1
     - -54.6 (TNS -1,089)
   * - mean / latest sink at SS (ps)
     - 590.5 / 672.3
     - 628.2 / 772.3
   * - latest sink at FF (ps)
     - 480.0
     - 571.7

Both worst paths come from the clock. The worst setup path runs from ``merge.tag_index[3]``, in
the centre channel, clocked at 651 ps, to ``event_pipe.stage_band[26]`` in the north band,
clocked at 561 ps, with 1 ns of buffered wire between them. The worst hold path is a scan link from
``merge.reset_middle`` (centre branch, 406 ps at FF) to a north band register (569 ps at FF).
The trunk, root and branch nets, which the plan puts on M6 and M7, lie on M4 and M5.

A global route of the same tree with the clock range M6 to M7 (build/lead, not committed, placement
estimate of the tree stage unchanged) read the partition clock pins at 284 ps instead of 382 ps,
and the branch means at 431 to 490 ps instead of 545 to 587 ps: the tree is then about 100 ps
faster, but its branches, balanced against the tree stage's M5 estimate, spread by 60 ps. Routing
the clock on M6 and M7 and balancing the branches against that is the next change; it was not made
in this run.

First sign-off run of the routed top
------------------------------------

``signoff run signoff/lz_cluster.toml -j 6`` on the routed top of 98bfb5d (finish read route.odb,
``ECO=`` on make's command line; the ECO round stopped on its first run with RSZ-0074), 50
minutes, not recorded: SIGNOFF FAIL. Checks with a stale open item (routing, LVS, gate-level
simulation, equivalence, RTL, structure, placement, macros, grid, antenna, power, corners,
parasitics, SDC, exceptions, levels) found nothing to fail, and their items were removed. Lock,
size, design, coverage, bench, mutants, goals and faults (the two new fault rows) passed. Open:

* slack: setup -162.2 ps at SS (30 endpoints), hold -54.5 ps at FF (76 endpoints, scan links
  between clock branches); in shift mode the apb chain's ports read -3.9 and -3.4 ns, budgeted
  against clk while the chain runs on pclk.
* clocks: port register skew 51.8 to 55.5 ps (limit 47.15 ps), clock slew up to 140 ps at TT.
* electrical: 328 pins over the slew limit at SS.
* ir: 4.64% on VDD and 4.99% on VSS at the engines (limit 2.4%), with 76.7 mW per engine from its
  own run; power 704 mW at the top.
* drc (404 of 2,016 windows): M6.W.3 on the trunk's double width, M9.W.5 on the bump pins.
* crossings: 65 unlisted, all on scan links; constrained: one scan link from clk to the pclk chain.

The project's own checks on the same layout: scan shift through all 74 chains passes, the
four-state reset check and cell use pass, utilization and channels pass; flat timing fails (SS
setup -162.2 ps, FF hold -54.5 ps), flat insertion and skew fail (762.0 ps and 224.4 ps at SS),
and wire C before routing misses its correlation target at the top (-5.4%, 57.7% of nets within
15%).
