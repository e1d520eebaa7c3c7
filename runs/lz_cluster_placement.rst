Placement of lz_cluster
=======================

The top was taken through ``make LEVEL=lz_cluster synth floorplan pdn global_place place`` with
4 threads on 4 pinned cores, reading the routed engine's views (abstract LEF and SS, TT and FF
Liberty). The engine's views were held as they stand with ``make -o
build/lz_engine/views/lz_engine.lef``, since the views rule would otherwise remake them from the
engine's placed database. Timing uses the SS and FF corners with ideal clocks and the wire
estimates of flow/tech/rc.tcl. Three RTL states were placed: 122f47a, ad2478a, which adds the
pipelining of the merge and the east band, and 648acc6, which copies the merge's reset by region
and registers the tag table's write and read.

Two settings of the level were needed. OpenSTA's ``check_setup`` lists the first stages of the
reset synchronizers (``resets.core_sync.stage_first`` and ``resets.apb_sync.stage_first``) as
unconstrained, because only the ``set_max_delay`` from ``rst_n`` and ``presetn`` times them. The
level accepts these two pins by name (``ACCEPTED_UNCONSTRAINED``), and any other unconstrained
endpoint still stops the floorplan and global placement. Detailed placement ran with its default
displacement limit, since the channels between engine columns carry no rows and no cell has to
cross them.

The flow's own figures leave ``scan_en`` and ``test_mode`` free. The place stage also reports
the functional mode of sign-off, with both held at 0, and groups the failing endpoints by their
source and destination registers (flow/lz_cluster/place_report.tcl). The figures below are
functional.

.. list-table::
   :header-rows: 1

   * - Figure
     - 122f47a
     - ad2478a
     - 648acc6
   * - Standard cells after synthesis
     - 22,271
     - 25,000
     - 25,442
   * - Scan flops
     - 4,647
     - 5,790
     - 5,973
   * - Standard cells after placement (taps aside)
     - 30,357
     - 32,075
     - 32,191
   * - Setup WNS, SS, flow (scan free)
     - -838.4 ps
     - -592.2 ps
     - -640.7 ps
   * - Setup TNS, SS, flow
     - -1,849,555 ps
     - -7,018 ps
     - -8,178 ps
   * - Setup WNS, SS, functional
     - -838.4 ps
     - -592.2 ps
     - -640.7 ps
   * - Setup TNS, SS, functional
     - -228,975 ps
     - -5,997 ps
     - -7,109 ps
   * - Failing endpoints, functional
     - 1,064 in 49 groups
     - 36 in 8 groups
     - 23 in 2 groups
   * - Hold WNS, FF, ideal clocks
     - -7.5 ps
     - -7.8 ps
     - -7.6 ps
   * - Partition clock latency, SS
     - 288.9 ps
     - 276.2 ps
     - 276.2 ps
   * - Utilization over the core (engines and banks included)
     - 68.9%
     - 69.0%
     - 69.0%

Trunk
-----

The trunk and H-tree are built ahead of global placement. At SS, with half the M6 and M7
resistance for the double-width rule, every partition clock pin sees 275.8 to 276.2 ps from the
clock port (0.5 ps spread), against the 370 ps budget of the top. The root buffer's input is at
148.1 ps and the leaf inputs at 245.3 to 245.7 ps. The worst input slew along the trunk is
57.7 ps. The same trunk read 288.9 ps on the 122f47a database, and the difference was not traced.

Cell areas and channels
-----------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Cells and taps (um2)
     - Rows (um2)
     - Utilization
   * - West band
     - 2,000
     - 12,116
     - 16.5%
   * - South band
     - 755
     - 12,145
     - 6.2%
   * - Centre channel
     - 248
     - 2,976
     - 8.3%
   * - North band
     - 751
     - 12,145
     - 6.2%
   * - East band
     - 1,361
     - 9,213
     - 14.8%

The ten channels between partitions measure 10.26 to 10.37 um, within the 12 um limit.

Global routing of these databases was not run. An earlier placement of the top outside
make, with these channels blocked, routed globally on M2 to M7 with a quarter of each layer held
back and left 3 gcells of overflow, all on M6.

Worst paths
-----------

At ad2478a the failing endpoints lay in eight groups, all in the merge or at its inputs:
``merge.block -> merge.tag`` (-592.2 ps, 4 endpoints), ``merge.reset -> merge.stat_select``
(-409.3 ps, 7), ``merge.reset -> merge.merge_done`` (-387.2 ps, 1),
``merge.tag_valid -> merge.tag_table`` (-191.5 ps, 5), ``merge.reset -> drain_release``
(-138.0 ps, 4), ``merge.outcome_done -> merge.tag`` (-123.5 ps, 12),
``lane_b_data -> merge.tap_data_in`` (-51.2 ps, 2) and ``lane_a_data -> merge.tap_data_in``
(-21.0 ps, 1). At 648acc6 two remain:

.. list-table::
   :header-rows: 1

   * - Source -> destination
     - Worst slack (ps)
     - Endpoints
   * - event_pipe.data_in -> merge.tag_read
     - -640.7
     - 16
   * - lane_b_data -> merge.tap_data_in
     - -36.4
     - 7

The worst path at ad2478a selected a tag from the tag table by the current block number, with
about 1,080 ps of its 1,469 ps arrival in buffers and wire repeaters (one BUFx16f stage of
206 ps). At 648acc6 the path into the tag table's read register starts at the event pipe, which
comes from the west band, so it still crosses the die.

Sign-off and checks
-------------------

``signoff run signoff/lz_cluster.toml --early`` on the placed database gives SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing, over 32,370 timed endpoints at 648acc6.

The floorplan check (flow/check_floorplan.py) passes macros, keep-outs, pins, layers, channels and
utilization, and fails the chain length: the top's 5,973 scan flops at 648acc6 (5,790 at ad2478a) make eight
chains of 747 flops against 700. Eight top chains hold at most 5,600 flops.

Not run: clock tree, hold repair, routing, extraction, IR drop and the top's own sign-off run.
Hold is judged with ideal clocks only. The engine is read from its timing views, so paths inside
it are as the views give them.

Ten chains and the tag table read
---------------------------------

The top was given ten scan chains of its own (71223b7, 74 scan ports), and the merge's copy of
the block number that selects the tag table was kept apart from the copy sent west (f118467).
Synthesis had merged the two, so the table read started from a register in the west band. The top
was then placed again with ``make LEVEL=lz_cluster THREADS=8 synth floorplan pdn global_place
place`` on the engine views of its signed-off build.

::

   func_setup_wns_ps -240.6
   func_setup_tns_ps -1209.2
   func_hold_wns_ps -6.9
   func_failing_groups 1
   partition_clock_latency_ps 276.2
   pass scan.length: 10 chains, longest 598 flops, limit 700

One group is left: ``merge.tag_index -> merge.tag_read`` at -240.6 ps over 9 endpoints. The
16-entry table is written from the event pipe and placed between the west and east bands, so the
read selects across it. A read register placed with the table, or the table moved into the east
band by a placement region, is the next change. The floorplan check passes every item on this
database.

Split tag read and placement boxes
----------------------------------

The tag table read was split into two registered four-way selections (8382fab), with an RTL
assertion that the block number is stable for the four register stages before the tag is taken.
Placed alone, this moved nothing: the placer spread the table's 256 registers over the whole die
(x from 1.5 to 626 um) and the group stayed at -233.2 ps. A later placement of the same RTL also
spread the merge's lane tap registers over the array, and the tap select from the arbiter in the
west band reached them at -534.3 ps.

OpenROAD's placement regions diverged on this level (GPL-0304). The flow instead sets out the
registers of four groups in small boxes ahead of global placement and holds them there, and the
gates between them follow by their wires; the place stage releases them for repair and
legalization (flow/lz_cluster/fences.tcl, de0d21e):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Box
   * - tag table, its write registers and both read stages
     - 359
     - east band, 50 to 100 um north of the centre channel
   * - lane tap, band stage
     - 129
     - north band, 70 to 150 um east of the array's west edge
   * - lane tap, middle stage
     - 129
     - north band, 290 to 370 um east of the array's west edge
   * - core reset synchronizer and stretcher
     - 8
     - centre channel, 20 to 50 um west of the array's middle

The reset synchronizer moved from the west band to the centre channel, because the stretcher's
next state drops ``s_axis_tready`` and ``m_axis_tvalid`` in the same cycle at both ends of the
die. From the west band it read -73.7 ps at the egress. Placed through make at de0d21e on the
engine's routed views:

::

   func_setup_wns_ps -15.2
   func_setup_tns_ps -26.6
   func_hold_wns_ps -8.9
   func_failing_groups 2
        -15.2 ps      1  allocator.reset -> allocator.reset
        -11.3 ps      1  allocator.reset -> s_axis_tready
   partition_clock_latency_ps 276.2
   pass scan.length: 10 chains, longest 604 flops, limit 700
   lz_cluster: all passed

Functional setup at SS is within the -47 ps target. With the apb-domain flops on a chain of their
own (4e4cdee) and the lane tap's middle box moved to the east end of the north band (e9f1045, see
runs/lz_cluster_clock_tree.rst), the placement reads -39.0 ps on two endpoints, both from the core
reset register, with 32,279 cells. The two endpoints left start at the core
reset register, which synthesis named ``allocator.reset``. The flow's own figure, with
``scan_en`` and ``test_mode`` free, is -321.0 ps on paths through the reset bypass, which no
sign-off mode times at speed. The synthesized top has 25,466 cells, the placed one 32,119 (taps
aside), over 135,282 um2 with the engines and banks (69%).

.. image:: lz_cluster_place.png
