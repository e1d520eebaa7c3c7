Integration notes
=================

``lz_cluster`` is placed four times on the accelerator die, one copy for each host queue group. Each
copy is a hard block of 629.568 x 314.82 um with its eight ``lz_engine`` partitions inside. It is
built and timed as a block at 943 ps at the slow corner (SS, 0.63 V, 100 C) and at the TT and FF
corners, so the chip places it whole and times it at its ports. The release is not signed off: the
``signoff`` command passes it at both levels, but two flow figures that the hand-over requires miss,
RC correlation before routing and the stage setup margins (Kilkeel-LZC, section Targets and
results). Ingress, APB and test enter on the west edge, egress leaves from the east edge, and the
core clock enters at the south-west corner.

The clock, port and sign-off figures below are from the release run of 27673a6 (``make signoff`` on
a clean clone, SIGNOFF PASS at both levels, runs/flow_1.0.rst). Figures that name d0c9c7d are from
the top of that commit, which gave SIGNOFF PASS (runs/lz_cluster_eco6.rst), and were not measured
again on the release build.


Outline and layers
------------------

==========================  =========================================================
Item                        Value
==========================  =========================================================
die                         629.568 x 314.82 um (198,200.6 um2), long side east-west
core                        1.08 um inside the die on every side
partition array             4 columns by 2 rows of 114.048 x 124.2 um
signal routing              M2 to M7 at the top, M2 to M6 inside the partitions
supply                      M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
bumps                       on M9, 72 for VDD and 72 for VSS
==========================  =========================================================

The block occupies every layer from M1 to M9 over its whole area, so the chip has no routing
over it. The pin map below is for the block placed R0. A mirrored copy carries its pins and its
clock entry with it, so the chip's clock spine must then reach the mirrored corner.


Pins
----

Signal pins sit on the die edge. Those on the west and east edges are M4 rectangles 0.084 um deep
and 0.024 um wide, two M4 tracks (0.096 um) apart. The clock pin is an M5 rectangle 0.024 um wide
and 0.2 um deep on the south edge. Positions are along the edge from the south-west corner.

=====  =====  ==================  ========================================================  =====
Edge   Layer  Span (um)           Ports                                                     Pins
=====  =====  ==================  ========================================================  =====
west   M4     y 28.092 to 47.196  ``rst_n``, ``scan_en``, ``test_mode``,                     151
                                  ``scan_in[73:0]``, ``scan_out[73:0]``
west   M4     y 136.38 to 162.78  ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,   276
                                  ``s_axis_tuser[16:0]``, ``s_axis_tdata[255:0]``
west   M4     y 251.868 to        ``pclk``, ``presetn``, ``apb_*``                           83
              312.732
east   M4     y 134.748 to        ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,   308
              164.22              ``m_axis_tuser[16:0]``, ``m_axis_tkeep[31:0]``,
                                  ``m_axis_tdata[255:0]``
south  M5     x 29.772            ``clk``                                                   1
=====  =====  ==================  ========================================================  =====

The ingress and egress pins follow the order of the table from south to north, each bus from
bit 0 upwards, so ``s_axis_tdata[0]`` is at y = 138.3 um and ``m_axis_tdata[0]`` at y = 139.74 um.
In the test and APB groups the pin placer chose the order. ``rst_n`` is at y = 40.092 um and
``pclk`` at y = 259.356 um. The hand-off LEF gives the place of every pin.


Core clock
----------

The chip's clock spine drives ``clk`` at x = 29.772 um on the south edge. Inside, a trunk runs
north to the centre channel and east to the middle of the array, and an H-tree of matched wire
feeds the eight partition clock pins and the branches of the bands. The block was built and
timed at sign-off with a BUFx4_ASAP7_75t_R driving its clock pin.

Insertion delay and skew were measured flat by the project's clock-tree check (``make
check-clock-tree``) on the release build, with both netlists and sign-off's extracted
parasitics, over all 41,751 register and macro clock pins of both levels:

======  ======================  ==============  =============  ========  ====================
Corner  Partition clock pins    Earliest sink   Insertion      Skew      Mean at port
                                                (latest sink)            registers
======  ======================  ==============  =============  ========  ====================
SS      386.2 to 403.0 ps       478.4 ps        569.4 ps       91.0 ps   516.9 ps
TT      321.7 to 336.1 ps       394.9 ps        461.4 ps       66.6 ps   422.8 ps
FF      284.7 to 297.2 ps       340.8 ps        402.0 ps       61.2 ps   369.8 ps
======  ======================  ==============  =============  ========  ====================

The specification's limits are 595 ps of insertion and 100 ps of skew. The latest sink is the
clock pin of ``staging.bank[8]``'s SRAM at SS and TT and ``merge.incoming_data[109]`` at FF; the
earliest is ``merge.beat_low[2][10]`` at SS and ``south.lane_a_data_east[63]`` at TT and FF. The
last column is sign-off's mean clock arrival at the 591 port registers of ``clk``, from which the
port budgets count.
The four copies are the same block, so they show the same insertion when the spine delivers the
clock to their pins together.

``pclk`` enters on the west edge and feeds a small tree in the west band, with a mean arrival of
69.1, 51.8 and 43.2 ps at its 112 port registers at SS, TT and FF. It is asynchronous to
``clk``.


Port timing
-----------

Port budgets count from the clock edge as it arrives at the block's registers, taken as the mean
arrival in the table above, and not from the clock pin. An input budget is the time that the chip
may take outside, from that edge to the pin. An output budget is the time that the chip needs
outside, from the pin to the next edge. Every minimum delay is 0, so the chip must not change an
input before the edge reaches the block's registers, and its capture of an output must need no
hold time past that edge.

==========================================  =========  ===================  ====================
Ports                                       Clock      Outside the block    Minimum
==========================================  =========  ===================  ====================
``s_axis_tvalid``, ``_tdata``, ``_tlast``,  ``clk``    400 ps               0
``_tuser``, ``s_axis_tready``
``m_axis_tvalid``, ``_tdata``, ``_tkeep``,  ``clk``    380 ps               0
``_tlast``, ``_tuser``, ``m_axis_tready``
``apb_*``, in and out                       ``pclk``   4.5 ns               0
``scan_en``, ``test_mode``, ``scan_in``,    ``clk``    40% of the period    0
``scan_out``
``scan_in[73]``, ``scan_out[73]``           ``pclk``   4 ns                 0
``rst_n``, ``presetn``                      none       943 ps at most to    no hold check
                                                       the synchronizers
==========================================  =========  ===================  ====================

Every input, ``clk`` and ``pclk`` included, is timed as driven by a BUFx4_ASAP7_75t_R, and every
output drives 4 fF. A weaker driver, a longer wire to the pin or a heavier load moves the port
timing, and the block must then be timed again with the chip's own drivers and loads. The timing
models of the flow's view stage carry no driving cell, so a chip timing run applies its own. In
the ``shift`` mode the ingress and egress ports take 4 ns outside and the resets 6 ns.

The block's margins at its ports, from the sign-off run of the release, are:

===============================================  ==============================================
Figure                                           Result
===============================================  ==============================================
output setup, worst at SS                        +283.9 ps, ``s_axis_tready``
output hold, worst at FF                         +30.6 ps, ``m_axis_tuser[16]``
worst setup at FF (``m_axis_tready``)            +204.2 ps
port register clock arrival about the mean, SS   30.4 ps over 591 registers (sign-off's limit
                                                 47.15 ps)
===============================================  ==============================================


Power
-----

The package feeds the block through a staggered bump array on M9. Pads are 16 um square, 50 um
apart in a column, and VDD and VSS columns alternate 25 um apart. The VSS columns are shifted
25 um north, so the nearest neighbours of every bump are of the other net.

=====  ====================================  ====================================  ======
Net    Columns, x (um)                       Rows, y (um)                          Bumps
=====  ====================================  ====================================  ======
VDD    28.664 + 50k, for k from 0 to 11      19.91 + 50j, for j from 0 to 5        72
VSS    53.664 + 50k, for k from 0 to 11      44.91 + 50j, for j from 0 to 5        72
=====  ====================================  ====================================  ======

Each bump lands on the three 1.8 um M9 straps of its net that lie under the pad, 5 um apart, and
its supply pin is the pad's length of each of them, so each net has 216 pin shapes. M8 carries
only supply, in 2.0 um straps on a 6 um pitch.

On the sustained workload of the cluster testbench (``lz_cluster_tb +test=workload``) sign-off
reads 705.7 mW at TT, about 1.01 A at 0.7 V. Each ``lz_engine`` copy counts with the 76.7 mW of
its own sign-off run. The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAMs draw what their typical models and the specification's figures give. The
power and drop figures are therefore estimates.

The specification's 3% static drop per rail is shared between the levels, since their drops add.
The top level of the cluster takes 2.4%, from the bumps to the partitions' M6 supply pins, and
each partition 0.6% from its pins to its cells. Sign-off holds the bumps at an ideal supply, so
the 3% counts from the bumps inward.

=========================  ==========  ================================  ================
Level                      Share       VDD                               VSS
=========================  ==========  ================================  ================
top, bumps to partitions   2.4%        1.82% (12.8 mV, ``engine_7``)     2.34% (16.4 mV,
                                                                         ``engine_0``)
partition, pins to cells   0.6%        0.38%                             0.39%
=========================  ==========  ================================  ================

The partition figures are those of its closing run (runs/lz_engine_closure.rst).


Resets and APB
--------------

``rst_n`` and ``presetn`` are asynchronous and active low, and may be asserted at any time.
``rst_n`` must stay low for at least three ``clk`` cycles and ``presetn`` for at least three
``pclk`` cycles. Both are synchronized inside, and every flip-flop has a synchronous reset. The
cycle counts of each reset and the first transfer after it are given in the interface
specification, section Resets.

A core reset drops every block in flight without output, and the block count starts again at 0,
so the next block is unprimed whatever its ``first`` bit says. The chip must plan for the
following at the ports:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from a few cycles after ``rst_n`` falls until
  the stretched reset ends, at least 32 ``clk`` cycles after ``rst_n`` rises.
- The remainder of an ingress block that was cut by the reset is dropped as a partial block and
  counted in ``DROPPED``. The host sends every dropped block again if it needs it compressed.
- A block that was partly sent on egress is not finished, and no ``m_axis_tlast`` ends it. The
  egress receiver must drop the partial packet that it was receiving when the core reset
  occurred.
- An APB access that meets a core reset ends with ``apb_pslverr`` set, returns 0 and changes
  nothing.

An APB reset alone clears only the ``pclk`` side of the APB slave. A write in progress when
``presetn`` falls either takes effect or is lost, and the bus master cannot tell which, so
software writes the register again after an APB reset.

An APB transfer without error takes eight ``pclk`` cycles from its setup phase, since every access
crosses into the core domain and back. No transfer takes longer. An address outside the register
map reads 0, ignores a write and gives no error. After a core reset ``CTRL`` reads 0x00000003, so
ingress and clock gating are enabled without software. The register map is given in the interface
specification, section APB registers.


Scan and test
-------------

Scan shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` high. ``scan_en`` holds
every clock gate open, and ``test_mode`` takes ``rst_n`` and ``presetn`` past their
synchronizers, so in shift they act directly on the registers. In functional operation both are
held low, and sign-off times the functional mode with both at 0. ``test_mode`` may change only
while ``rst_n`` is low, and the cluster testbench checks that it does.

Bit 8e+i of ``scan_in`` and ``scan_out`` is chain i of engine e, and bit 64+j is chain j of the
top. Every flop passes its data on from its inverting output, so a chain with an odd number of
flops returns its input inverted. The lengths are those of the shift check (``make
check-scan-lz_cluster``) on the netlists of the release build:

==========================  =============================  ======  ======  ==================
Bits                        Chain                          Clock   Flops   At ``scan_out``
==========================  =============================  ======  ======  ==================
8e to 8e+6                  chains 0 to 6 of engine e      clk     558     as shifted in
8e+7                        chain 7 of engine e            clk     554     as shifted in
64 to 71                    top chains 0 to 7              clk     659     inverted
72                          top chain 8                    clk     651     inverted
73                          top chain 9, APB domain        pclk    120     as shifted in
==========================  =============================  ======  ======  ==================

In the functional mode the scan inputs carry no data, and sign-off takes the partitions' scan
inputs as a static crossing.


Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract, Liberty timing models at SS, TT and FF, the
netlist, SPEF at each corner and SDC for the functional and shift modes. ``make handoff`` builds
them for both levels from their final databases into build/LEVEL/handoff, the partition first,
since the top's models bind its views, and ``make check-views`` reads every view back: each LEF
into OpenROAD against its model's pins, each model into OpenSTA, the netlist linked on the models,
the SPEF with no loaded net unannotated, and each mode's SDC with no unmatched object. ``make
faults-views`` plants a damaged copy of each kind of view (a model cut off, a net dropped from the
SPEF, an unmatched port in the SDC, an abstract cut off) and passes only when the read-back fails
on every one. The ASAP7 memories (``fakeram_256x128`` and ``fakeregfile_128x64``) have no layout
in the kit, so they stand as empty cells in the GDS.

Each timing model is written from the routed database on its own extraction, one corner a run,
from the SDC without its driving cell, with the clock propagated from the pin. The top's models
count its engine copies flat, through the partition's hand-off netlist and SPEF. Each input pin
carries the cell libraries' slew limit, 320 ps at every corner, so the chip's repair and sign-off
bound the nets to the pins. The mode SDCs keep the specification's driver (BUFx4_ASAP7_75t_R) and
4 fF load, with port delays referenced to a register inside the block, so they serve the netlist
and SPEF rather than the models.

The models' clock-tree arcs give the insertion from the clock pin, rising edge, without derate,
on the databases of d0c9c7d (top) and f21ba3f (partition), which gave SIGNOFF PASS:

=======  ============================================  ==========================
Corner   ``lz_cluster`` ``clk`` port, engines inside   ``lz_engine`` ``clk`` pin
=======  ============================================  ==========================
SS       450.3 to 538.7 ps                             133.9 to 167.0 ps
TT       359.6 to 453.7 ps                             105.1 to 131.6 ps
FF       308.4 to 406.3 ps                             89.8 to 112.9 ps
=======  ============================================  ==========================


Known limits of the views
-------------------------

- The models' input constraints are scalars read at an ideal transition on the pin. A slow input
  transition under the limit still costs time that only flat timing with the netlist and SPEF
  sees. At 6f13099, before the pins had a limit, a 912 ps transition into the partition's
  ``drain_addr[6]`` read 172 ps worse flat than sign-off on the views (runs/lz_cluster_eco3.rst).
  The partition's ``rst_n`` pin is followed by two hold delay cells, and flat timing reads an
  effective setup of 196.8 ps there against the model's 117.2 ps (runs/lz_cluster_eco6.rst).
  Since 8f8351d the partition takes its inputs' minimum delays from the top's distribution, and
  one hold cell remains on ``rst_n`` (runs/lz_cluster_route8.rst).
- The models carry no derate, because write_timing_model leaves set_timing_derate out of its
  arcs. Chip-level timing applies the 5% on-chip variation, and the memories' 10%, itself.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same
  extraction and the corners differ only in the cell libraries.
- The models cover the functional mode. Shift timing at chip level uses the netlist, SPEF and the
  shift SDC.
- SRAM timing rests on the kit's typical-only models, derated 10% early and late at every corner,
  so every path through a memory, and the power and drop, are estimates.
- The port budgets reference the mean clock arrival of the block's own registers. A flat run of
  the chip that takes the mean over more registers puts the budgets on a different edge. The
  project's flat check takes in the partitions' registers too, and at 16f3458 it put
  ``m_axis_tready``'s budget 27 ps later than sign-off did (runs/lz_cluster_route7.rst).
