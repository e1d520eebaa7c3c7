Clock tree and global routing of lz_cluster
===========================================

The top's clock tree was built on its placed database through ``make LEVEL=lz_cluster cts``
(4 threads), on the engine's routed views. The trunk and the H-tree to the eight partition clock
pins are built and held before global placement. At the tree stage the top's registers and
staging banks, which hang on a single tap at the root until then, are split into four branches
(flow/lz_cluster/clock_branches.tcl):

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Starts beside
   * - west band
     - 1,724
     - the trunk's last repeater before the root
   * - east band
     - 2,236
     - the H-tree's east fork
   * - north band
     - 1,250
     - the root
   * - south band
     - 721
     - the root

Each branch is a buffer at its start and a tap at the centre of its sinks, the same two stages as
the H-tree's fork and leaf, and the tree builder builds a tree below each tap only
(``clock_tree_synthesis -clk_nets``), with SLVT buffers and leaf clusters of 16 sinks within
30 um. ``pclk`` gets a tree of its own. The branches are then brought to the partitions' mean
sink arrival at SS, the partition clock pins' arrival plus the partition's own mean insertion
(167.6 ps), by BUFx4 buffers ahead of each tap (flow/lz_cluster/clock_balance.tcl).

Two choices came from the first tree. Started at the root, the west band branch arrived 50 ps
after the partitions, and the east branch took a repeater on its 250 um wire and reached the
egress registers 37 ps after the other branches at FF. The west branch now starts one repeater
earlier on the trunk and the east branch at the east fork.

Arrival without derates, estimated wires, on the placement of de0d21e with both changes (mean and
5th to 95th percentile, ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - partition clock pins
     - 366.4
     - 257.0
   * - partition registers (pins plus 167.6 at SS, 103.4 at FF)
     - 534.0
     - 360.4
   * - west band
     - 532.3 (514.5 to 571.0)
     - 362.4 (344.8 to 399.4)
   * - east band
     - 531.4 (520.7 to 540.0)
     - 363.4 (356.5 to 371.3)
   * - north band
     - 530.6 (510.6 to 569.0)
     - 364.7 (348.8 to 391.0)
   * - south band
     - 521.7 (505.8 to 541.3)
     - 359.7 (345.4 to 377.6)

The branch means lie within 13 ps of the partitions' at SS and 5 ps at FF. The spread inside the
band branches is wider than the plan's 20 ps: about 17 sinks reach 590 to 607 ps at SS, on two
slow leaf buffers of the merge's input registers, which puts the latest top sink above the 595 ps
flat limit in this estimate. Upsizing those leaves is the next change to the tree.

Hold cells at input ports
-------------------------

The tree stage's hold repair has no setup margin, and it put an HB4 cell of 132 ps straight
behind the buffer of ``m_axis_tready``, ahead of its fanout to the 300 egress enables. That path
then missed setup by 143 ps. The routing stage now takes out every hold cell that stands behind an
input port's buffer (315 on this database, flow/lz_cluster/route_pre.tcl) before its own hold
repair, which keeps 25 ps of setup. On the database above this leaves ``m_axis_tready`` at
-13 ps before repair, and hold at +1.7 ps.

Global routing
--------------

Global routing on M2 to M7, with a quarter of each layer held back, did not converge:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2392413        608647           25.44%             0 /  1 / 7414
   M5             1944598        287022           14.76%             0 /  1 / 2617
   M7             1243888         42809            3.44%             0 /  0 /  0
   Total         10785484       2344177           21.73%             3 /  2 / 10077

All of the overflow is 47 nets, each crossing one engine from top to bottom on M3 or M5, which
the engines block, while M7 over them stayed almost empty. Removing the M7 supply straps or the
M7 derating did not change it (29,182 and 28,345 gcells on M3 after two iterations). The nets
join repair buffers that placement put in the centre channel, on the lane buses from the west
band to the south band, to the band registers below. An earlier placement had also drawn the
merge's input selection into the north band, so that the south return bus crossed the array.
That placement's cause was a placement box for the lane tap's middle register two thirds of the
way along the north band, which now stands at the band's east end.

Two ways of keeping cells out of the centre channel were tried, neither of them committed:

- A placement blockage over the channel, outside a window for the reset box and the clock root,
  stopped the legalization in global placement (DPL-0036): the placer's own timing buffers lay
  inside it, with no legal site within the default reach of 500 sites and 100 rows.
- Rows removed from the channel outside that window let global placement pass. The place stage's
  repair then put 1,534 buffers on long nets, 225 of which had no site within reach. Legalized
  once with a reach of the array's size (about 8 minutes), they were placed, but the following
  setup repair left 7 more without a site.

Keeping the channel clear therefore needs a wider legalization reach at every stage that repairs
(placement, clock tree and routing), as a level setting of the shared stage scripts, or buffers
kept off the engines. That is the next change. The placement of 4e4cdee keeps the channel's rows.

The tree stage on that placement (make, 4 threads) reads:

::

   setup_wns_ps -459.0          (flow: scan_en and test_mode free)
   hold_wns_ps 13.6
   insertion_mean_ss_ps 522.0
   insertion_max_ss_ps 644.3
   func setup -210.2 ps          m_axis_tready -> m_axis_tdata, behind the hold cells at the port
   func hold -45.7 ps

The functional setup miss is the one that the routing stage's removal of port hold cells
addresses. The functional hold miss and the 644 ps latest sink were not traced before the end of
this run.
