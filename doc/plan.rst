Design plan
===========

Kilkeel-LZC is the LZ77 compression cluster of the storage accelerator, one of four on the die.
It takes 4 KB blocks on a 256-bit AXI4-Stream ingress, compresses them in eight identical engines
and returns 12-bit-offset LZ77 tokens on a 256-bit AXI4-Stream egress to the entropy coder. It is
built on ASAP7 for 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C).

The design has two levels. The partition ``lz_engine`` holds one engine and is hardened once and
placed eight times. The top ``lz_cluster`` holds the staging banks, slot allocator, priming
arbiter, output merge, APB slave and reset logic. What is seen at the ports and registers of
both levels, including every rule that fixes the tokens, is given in the interface specification.

==============================  =============================================================
Item                            Name or value
==============================  =============================================================
levels                          ``lz_cluster`` (top), ``lz_engine`` (partition, 8 instances)
clocks                          ``clk`` 943 ps, ``pclk`` 10 ns, asynchronous
resets                          ``rst_n`` (core), ``presetn`` (APB), both active low
modes                           ``func``, ``shift``
sizing parameter                ``MATCH_BYTES``, match compare width, 8 to 24, set to 24
macros per partition            8 ``fakeregfile_128x64``, 1 ``fakeram_256x128``
macros at the top               12 ``fakeram_256x128``
==============================  =============================================================


Data flow
---------

Ingress writes each block into one of twelve staging slots, one ``fakeram_256x128`` bank each,
at 128 bits a cycle. Block k goes to engine k mod 8. The priming arbiter owns every staging read
port and two 128-bit read lanes that run past all eight partitions. It sends each engine the
block before its own as a priming tail and then the engine's own block, and it sends the merge
the raw copy of any block that does not shrink. Engines return a credit for each word they take
from their 8-word input buffer, so the lanes never overrun them.

Each engine primes its window and hash table from the tail, looks up one position a cycle, and
writes packed tokens into its own 4 KB output buffer. The merge drains the engines in block order
over one OR-chain return bus per row of partitions, packs two 128-bit token words per egress
beat, and releases each engine's buffer when the block has left.


Throughput
----------

An engine turns one block round in at most 1,040 cycles of priming, 4,096 cycles of lookup, one
position a cycle, and about 20 cycles to empty the lookup pipeline and write the last word:

.. math::

   T_\mathrm{engine} = 1040 + 4096 + 20 = 5156 \ \mathrm{cycles}

Eight engines working in rotation then carry

.. math::

   \frac{8 \times 4096}{5156} = 6.36 \ \mathrm{bytes/cycle}

against the 6.2 bytes a cycle that the specification requires. At 6.2 bytes a cycle each engine
has 8 x 4,096 / 6.2 = 5,285 cycles a block, so 129 cycles a block are left for lane contention,
hand-over and waits for the drain. The cluster has to take one block every 4,096 / 6.2 = 661
cycles, and the ingress fills a slot in 256 cycles (128 beats, one every second cycle).

Every block crosses a lane twice, once as its own block and once as the next block's tail, so
the lanes carry 2 x 6.36 = 12.7 bytes a cycle on average against 32 (two lanes of 16 bytes). A
raw block crosses a third time, and with every block raw the load is 19.1 bytes a cycle, still
within the lanes. Priming takes a word every four cycles and lookup a word every sixteen, so even
all eight engines priming at once would need no more than the two words a cycle that the lanes
carry.

A block holds its slot from its first beat until its own engine and the next block's engine have
read it and the merge no longer needs it, which is about one engine turn. At the required rate
5,156 / 661 = 7.8 slots are in use, and the other four absorb arrival bursts, raw sends and drain
waits.

The requirement is held as the long-run mean of a continuous stream, from the last egress beat of
block 15 to that of the stream's last block. The sustained-workload run of the cluster testbench
(``lz_cluster_tb +test=workload``) prints that mean as ``FIGURE bytes_per_cycle``, fails below
6.2, and sign-off's goal holds it to at least 6.2 as well. On the RTL the figure is 6.44 bytes a
cycle, on a stream of 40 blocks of which 4 are unprimed. Priming measures 1,031 cycles against
the 1,040 allowed. The burst run (``lz_cluster_tb +test=burst``) ends with a stream of 40 random
blocks that all leave raw, so that every block crosses the lanes three times. It prints the same
mean, 6.51 bytes a cycle on the RTL, and fails below 6.2. One lane alone carries 16 bytes a cycle,
less than the 19.1 that such a stream needs at the required rate.


Engine
------

An engine runs three phases for each block. Priming writes the tail into the window at lane rate
and inserts four tail positions a cycle, one in each way, so the 4,093 inserts take 1,024 cycles
and the first lookup comes at most 1,040 cycles after the first tail word. Lookup then reads one
position a cycle from the lookahead register through a nine-stage chain to the token decision.
The last phase ends when the last token word is written. The engine may prime its next block
while the merge drains this one, but writes no token of it until the buffer is released.

==============  ================================  =========================================
Stage           Work                              Limit
==============  ================================  =========================================
1 hash          bucket and verifier of 4 bytes    logic from the lookahead register
2 table read    bucket row from the four banks    address to the macro
3 verify        verifiers, distances and the      macro output, about 565 ps
                nearest valid way
4 address       bank rows of words w to w+3       logic
5 window read   the four window banks             address to the macro
6 align         32 bytes rotated to the offset    macro output, about 565 ps
7 compare       ``MATCH_BYTES`` byte compares     logic
8 length        count of leading equal bytes      priority encoder, capped at LMAX
9 decide        literal, match or covered         one cycle, feeds the token packer
==============  ================================  =========================================

The insert of a position lags its own table read by the stages between, so the verify stage
compares against the inserts still in flight and forwards them, to keep the rule that an insert
is visible to the next lookup.

===============  ========================  =====  =================================================
Memory           Macro                     Count  Organisation
===============  ========================  =====  =================================================
window           ``fakeregfile_128x64``    4      4 KB word-interleaved, byte a in word w = a[11:3],
                                                  bank w mod 4, row w div 4
hash table       ``fakeregfile_128x64``    4      way k in bank k, 256 buckets of a 12-bit position
                                                  and a 20-bit verifier, two a row, written with
                                                  the bit mask
output buffer    ``fakeram_256x128``       1      256 words of packed tokens
staging (top)    ``fakeram_256x128``       12     one 4 KB slot each, block word n at row n
===============  ========================  =====  =================================================

One read of the four window banks returns words w to w+3, 32 bytes, so any run that starts in
word w comes back whole if it is at most 32 - 7 = 25 bytes long. That covers the longest compare
of 24 bytes. The four hash banks give the four ways, and position p always inserts into way p mod
4, so the four priming inserts of one cycle never share a bank. The platform's simulation model
of ``fakeregfile_128x64`` is single-ported and ORs writes into old data, unlike its two-port,
write-masked LEF and Liberty, so the project simulates both macros with its own models.

The match compare width ``MATCH_BYTES`` limits the length of one token, not the rate, and leaves
the token format unchanged. It is set from trial synthesis, within 8 to 24, to bring the
partition nearest its planned size of 24,000 cells. At 16 the partition has 18,790 cells and at
24 it has 21,729, so ``MATCH_BYTES`` is 24.


Sizes
-----

The specification's estimate is 24,000 cells per partition and 14,000 at the top, about 206,000
placed cells with 84 SRAMs (9 in each partition and 12 at the top). The size check of sign-off
takes 48,000 cells for the partition and 28,000 for the top as the planned sizes, and the
synthesized netlist may reach 1.5 times those. Cells are counted at the first synthesis of each
level, and the outlines below are then set again.

The top's planned size is corrected to about 25,600 cells. The estimate of 14,000 left out the
register stages that carry the lanes and the merge's paths across the 630 um die within 943 ps.
Each lane word is registered in the west band and again in its band, the merge's lane tap is a
chain of three registers from the west end of the north band to the east band, and the merge and
the east band are pipelined. Pipelining the merge and the east band alone took the top's
synthesis from 22,271 cells at 122f47a to 25,000 at ad2478a (runs/lz_cluster_placement.rst). The
top of d0c9c7d, on the RTL of 811f053, synthesizes to 25,592 standard cells besides its 12
staging banks and 8 partitions (sign-off's size check, runs/lz_cluster_eco6.rst). With 21,535
cells in each partition, the design synthesizes to about 198,000 cells, and it holds 241,173
placed cells (40,589 at the top after the ECO round and 25,073 in each partition).

The partition's macro area is 8 x (8.36 x 33.6) + 16.72 x 84 = 2,247 + 1,404 = 3,652 um2. Scan,
repair and the clock tree add 20 to 35% to the synthesized cell area, so the outline is sized for
1.3 times that area plus the macros at 53% utilization, counted as standard cells, taps and macros
over the core of the routed partition:

.. math::

   A_\mathrm{partition} = \frac{1.3\,A_\mathrm{synth} + 3652\ \mathrm{um^2}}{0.53}

The first estimate took about 3,000 um2 of synthesized cells for 24,000 cells (0.125 um2 a cell),
which gives (3,900 + 3,652) / 0.53 = 14,250 um2, about 115 x 124 um. ``MATCH_BYTES`` was set to
24 by trial synthesis (16,025, 18,374 and 21,729 cells at 8, 16 and 24 bytes). The 24-byte
synthesis has 2,687 um2 of standard cells, so the core needs (1.3 x 2,687 + 3,652) / 0.53 =
13,481 um2. Its height is set by the output buffer standing over a hash bank, 84 + 33.6 um with
halos and rows, and its width by the area, on the 1.728 um grid that keeps the pins on the top's
tracks:

==========================  ==========================  ============
Partition                   Size                        Area
==========================  ==========================  ============
core                        111.888 x 122.04 um         13,655 um2
die, with 1.08 um margins   114.048 x 124.2 um          14,164 um2
==========================  ==========================  ============

The routed partition stands at 52.8% (sign-off run on 3987884).


Floorplan
---------

The die is a rectangle of about 2:1 with its long side east-west. From west to east it holds a
110 um band, the partition array and a 32 um band. The array has four columns and two rows of
partitions with 10 um channels between them, within the 12 um limit, and a 28 um band runs along
its north and along its south edge. The plan was sized on the first estimate of the partition
(632 x 314 um). The flow derives the die from the partition's abstract, rounding the column pitch
to the 0.576 um track grid and the rows to the 0.27 um row height, which gives the figures in the
last column.

=====================  ============================================  ===============  =================
Region                 Derivation                                    First estimate   From the abstract
=====================  ============================================  ===============  =================
partition              (1.3 x synthesized area + 3,652 um2) / 0.53   115 x 124 um     114.048 x 124.2 um
column pitch           partition width + 10 um channel               125 um           124.416 um
partition array        3 column pitches + 1 width, 2 heights + 10    490 x 258 um     487.296 x 258.66 um
north and south bands  two lanes, one return bus, control            28 um            28.08 um
west band              staging banks, ingress, arbiter, APB, resets  110 um           110.016 um
east band              merge and egress                              32 um            32.256 um
die                    west band + array + east band, bands + array  632 x 314 um     629.568 x 314.82 um
=====================  ============================================  ===============  =================

The channels come out at 10.368 um between columns and 10.26 um between the rows, and the die
ratio at 2.0.

Ingress and APB pins are on the west edge, egress pins on the east edge, and the core clock
enters at the south-west corner. The west band holds the twelve staging banks (16.72 x 84 um) in
four columns, three banks high (252 um plus two 4 um gaps of the 314 um). The columns form two
pairs, and the two columns of a pair face each other across a 16 um channel that holds the
ingress and arbiter logic next to the bank pins. The pairs stand back to back. The east band holds the merge and the egress
registers behind the 308 egress pins.

Each row band carries both lanes (256 data wires), its row's 128-bit return bus and about 50
control wires, about 440 long wires from west to east. A 28 um band has 583 M4 tracks at a 48 nm
pitch and 437 M6 tracks at a 64 nm pitch, about 1,000 in all, so the bus wires take under half of
them and leave room for the power straps. North-row engines are 0 to 3 and south-row engines 4 to
7, west to east.

A partition has all signal pins on the edge that faces its band. North-row partitions are placed
R0 and south-row partitions MX, so every partition's pins face the nearest band. The clock pin is
at the middle of the opposite edge, facing the centre channel. The memories stand along the edges
away from the pin edge, flush with the core edge, in R0 or MY only, with their pin edges towards
the logic. The output buffer stands near the end of the pin edge from which the return bus leaves
eastwards.

Every partition input and output is registered close to its pin. Lane words are registered in
the west band, once in the band and at the engine pin, and the return bus runs from the engine
output registers through the OR gates of its row to the merge, so both paths are flop to flop
with repeaters and the OR gates only. The merge's lane tap may take one extra register in the
east band, since it is a credit-based destination like the engines.

Partitions route M1 to M6. The top routes signals up to M7, and M8 and M9 carry only power.


Clocking
--------

The core clock enters on the south edge of the west band, below the logic channel of the western
pair of staging columns (about 30 um from the corner). A trunk runs north up that channel to the
centre channel (about 157 um) and east along it to the middle of the array (about 310 um). From
that root an H-tree in the centre channel reaches the eight partition clock pins with equal wire
length, 117.5 um to the middle of each pair of columns and 58.75 um on to each column, about
176 um, where one leaf buffer feeds the facing clock pins of the north and south partitions.
Branches of matched wire length from the same root feed the two row bands, the west band and the
east band. The few registers in the centre channel (the core reset synchronizer among them) take a
short fifth branch from the root, brought to the partitions' mean sink arrival by buffers, as the
partition's own tree is. They hang on that branch's tap without a tree below it, because the
channel's rows are full. A tree there had its buffers placed in the north band, and its leaf wires
ran back over a partition (133.7 ps of clock slew at TT on the routed top of 16f3458). The trunk and the H-tree run on M6 and M7 with a triple-width, double-spacing rule, with
BUFx16f repeaters (LVT) at most 200 um apart. The rule is triple rather than double width because
the kit's rules forbid M4 to M7 wires at an even multiple of their minimum width (M6.W.3 and
M7.W.3 broke on the double-width trunk at 98bfb5d). The routers have so far put the trunk
on M4 and M5, at their minimum width (runs/lz_cluster_route2.rst), while the global route's
estimate took a third of the resistance on the triple-width rule. The route stage therefore routes
the trunk, H-tree and branch nets at the minimum width with the rule's double spacing, so that the
estimate reads the clock as extraction does (runs/lz_cluster_clock_balance.rst). Sharing the trunk and matching wire rather than buffer delay keeps the
top's registers on the partitions' arrival at every corner, because buffers speed up about twice
as much as wires from SS to FF.

Insertion is budgeted at the slow corner:

=========================================  ==========
Part                                       Budget
=========================================  ==========
port to partition pin (about 645 um)       370 ps
partition pin to registers                 180 ps
total                                      550 ps
specification's limit                      595 ps
=========================================  ==========

The 45 ps left over absorbs the spread of the trunk's buffers. The trunk is built and its latency
measured at the first placement of the top. The top's registers and staging banks hang on a tap
at the root until the clock tree stage builds their matched branches.

Skew across the hierarchy is budgeted at each of SS, TT and FF:

===========================================================  ==========
Part                                                         Budget
===========================================================  ==========
registers inside one partition                               40 ps
between the eight partition clock pins                       20 ps
top registers about the mean arrival                         20 ps
left for the corners to move apart                           20 ps
total, the specification's limit                             100 ps
===========================================================  ==========

The cluster architecture, section Clock structure, left 40 ps for the corners after the first
three parts. That sums to 120 ps, so the corner allowance is 20 ps, and the matched-wire tree
has to hold the partitions and the top sinks together to that figure.

The top's port registers stay within 20 ps of the top's mean register arrival, inside the 47 ps
(5% of the period) that sign-off allows. Insertion and skew are measured flat by the project's
own script, over every register and macro clock pin of both levels.

``pclk`` is a small tree inside the west band and meets ``clk`` only at the synchronizers. In
``shift`` both clocks run at 10 ns.


Timing budgets
--------------

Both clocks carry 30 ps of setup and 10 ps of hold uncertainty. Cells and nets are derated 5%
early and late, and the macros, which have only a typical view, 10%.

===========================================  ================================================
Interface                                    Budget outside the level
===========================================  ================================================
ingress (``s_axis_*``, ``s_axis_tready``)    400 ps
egress (``m_axis_*``, ``m_axis_tready``)     380 ps
APB (``apb_*``)                              4.5 ns each way, on ``pclk``
``lz_engine`` inputs                         60% of the period, 566 ps of input delay
``lz_engine`` outputs                        75% of the period, 707 ps of output delay
``rst_n``, ``presetn``, every crossing       one core period, 943 ps, with no hold check
===========================================  ================================================

Port budgets count from the mean clock arrival at the registers. Every top input is driven by a
BUFx4_ASAP7_75t_R, clocks too, and every output drives 4 fF. The partition's boundary budget
leaves 943 - 566 = 377 ps inside for an input to reach its pin register and 943 - 707 = 236 ps
for an output register to reach its pin, which registered pins meet easily, and gives the top the
long part of the lane and return paths.

Every partition input leaves a register in the top's bands: the band's reset register for ``rst_n``,
the gate enable, lane and drain registers for the rest. The earliest arrival is therefore the top's
distribution at FF, not zero, and the partition's SDC takes it as the minimum input delay, so that
the hold margin of these paths is bought in the top, where the wire is. Flat timing at FF on the top
of d0c9c7d, which gave SIGNOFF PASS, read these earliest arrivals after each copy's mean register
clock arrival (copies 0, 3, 4 and 7, bit 0 of each bus):

===========================================  ====================  =====================
Inputs                                       Earliest at FF        Minimum input delay
===========================================  ====================  =====================
``rst_n``, ``cfg_gate_en``                   39.6 ps (``rst_n``)   30 ps
``lane_a_*``, ``lane_b_*``                   42.3 ps               30 ps
``drain_read``, ``drain_addr``,              27.1 ps               15 ps
``drain_release``
===========================================  ====================  =====================

About 10 ps is left for a later top layout. Shift mode takes the same figures, since the same
registers drive the inputs. The top's timing views carry the partition's own hold requirement at
each input, so the top's hold repair and flat timing see any input that arrives earlier than
this. The latest arrival at SS of ``rst_n`` was 530.1 ps (``engine_7``), inside the 566 ps budget.
``drain_addr`` reached ``engine_4`` at 617.7 ps, past the budget, and met timing flat only
because its pin registers lie close to the pins.

Setup margin is held back at each stage, so that the routed design lands on the figure of the
stage before:

===============  =======  =========================================================
Stage            Margin   Covers
===============  =======  =========================================================
placement        80 ps    the clock tree's skew and the detours of routing
clock tree       40 ps    routing detours and coupling
route            25 ps    sign-off WNS stays within 25 ps of the post-tree figure
===============  =======  =========================================================

A stage that starts at a macro output has the least room:

.. math::

   943 - 30 - 240 - 37 = 636 \ \mathrm{ps}

where 30 ps is the setup uncertainty, 240 ps the macro's 218 ps clock-to-output with its 10%
derate, and 37 ps the capture register's setup at SS. The 5% derate on the logic (about 30 ps)
and up to 40 ps of capture skew inside a partition then leave about 565 ps for logic. A stage
that needs more registers the macro output first. This applies to the hash table read, the window
read and the staging read.


Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The top adds
M7 straps over the whole die, which land on the partition M6 pins and on the top's own M6
straps, and an M8 and M9 mesh fed from bumps on M9. The bump pattern is the package's power feed.
Bumps of one net are 50 um apart in a column, VDD and VSS columns alternate 25 um apart, and the VSS
columns are shifted 25 um north, so the nearest neighbours of every bump are of the other net.
The pattern has an even number of columns, as many of each net, centred on the die and then moved
east or west by the partitions' mean offset from the midpoint between two columns. On the
629.568 x 314.82 um die this gives 24 columns of 6 bumps, 72 for each net, with the pads 16 um
square and at least 12 um from the die edge, moved 1.38 um east, so that each partition's centre
lies 11.6 to 13.4 um from a column of each net. Each column stands on three 1.8 um M9 straps of
its own net, 5 um apart, all under the pad. M8 carries only supply, in 2.0 um straps on a 6 um
pitch, the widest strap that the rules allow at the 1.0 um spacing that wide M8 needs. M8 and
M9 are held to 2 um wide by the rules, so the supply pin of a bump is the pad's length of each
strap under it.

The solver that judges the drop draws each partition's whole current from its M6 pins where they
cross the top's M7 strap nearest the partition's centre, so that current crosses M8 sideways to
the nearest column of each net. With 25 columns every partition sat on a column of one net and
25 um from the other's; with 24, each partition's centre lies 10 to 15 um from a column of each
net. On the routed grid of 98bfb5d, reworked in a scratch run with the solver's own script, the
drop read 4.80% (VDD) and 5.08% (VSS) with the first grid, 2.40% and 2.76% with the denser M8
and the three straps, and 2.02% and 2.47% with 24 columns as well. On the routed top of 16f3458,
reworked the same way, moving the columns took the VSS drop from 2.47% to 2.38% and the 2.0 um
M8 straps to 2.33% (VDD 2.02%, 1.88% and 1.86%). The partitions' mean offset alone was used,
because the worst partition changes with each shift.

The specification's static drop limit of 3% per rail is shared between the levels, because their
drops add:

=====================================  =======  ==============
Level                                  Share    At 0.7 V (TT)
=====================================  =======  ==============
top, bumps to partition M6 pins        2.4%     16.8 mV
partition, M6 pins to cells            0.6%     4.2 mV
total per rail                         3.0%     21 mV
=====================================  =======  ==============

The partition's share is small because its M6 pins lie all over it, under the top's M7 straps, so
current crosses only its own via stack and a short run of rail. IR analysis takes 1.2 mW for each
``fakeregfile_128x64`` and 2.5 mW for each ``fakeram_256x128``, so a partition's macros draw 8 x
1.2 + 2.5 = 12.1 mW and the top's staging banks 30 mW. The top's analysis loads each ``lz_engine``
instance with that partition's total power from its own sign-off, cells and macros together, at
its M6 supply pins, and fails when that load is missing.


Resets
------

Every flip-flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
``rst_n`` must stay low for at least three core cycles. It passes a two-flop synchronizer and is
stretched to at least 32 core cycles, so that the APB side always sees it, and the stretched reset
is pipelined through two register stages to each partition. The synchronizer and the stretcher
stand in the centre channel, halfway between the ingress and the egress, because the stretcher's
next state drops ``s_axis_tready`` and ``m_axis_tvalid`` in the same cycle at both ends of the die. ``presetn`` is
synchronized to ``pclk``. ``test_mode`` bypasses both synchronizers. The cycle latencies of each
reset, the first transfer after it and the APB error rule are given in the interface
specification, section Resets.


Clock gating
------------

Each engine has one clock gate, an ICGx2 or stronger behind a wrapper, with ``scan_en`` on its
test enable. An engine is idle only when no block is in progress, its output buffer has been
released, and no lane word or credit is in flight. The gate is held open during reset and the
hash clear and while ``cfg_gate_en`` is 0. The gate enable register and every partition port
register run on the ungated clock, so a lane strobe opens the gate before its word is written.


Scan
----

Scan shift runs both clocks at 10 ns. A chain holds at most 700 flops and is shifted by one clock.
Each partition has 8 chains on its own ``scan_in`` and ``scan_out`` ports, room for 5,600 flops.
The first placement has 3,738 scan flops in 8 chains of at most 468. The top has 10 chains of its own, with the ``pclk`` flops on a chain apart. Its 5,973 synthesized
flops would fill 8 chains to 747, so the top takes 10, about 600 each. The top brings the 64
partition chains and its own 10 out to 74 ``scan_in`` and ``scan_out`` ports. ``scan_en``
holds every clock gate open, and ``test_mode`` bypasses the reset synchronizers. Chains are
stitched after placement, and a shift simulation through every chain checks them.


Cells and libraries
-------------------

The flow builds the SS, TT and FF libraries, layers, tracks and per-layer RC by script from the
installed ASAP7 platform, and it builds the cell lists the same way:

- Clock nets carry only buffers, inverters and clock gates of x2 drive and up.
- Delay cells (HB*) are used only by hold repair.
- SLVT cells stay at or below 25% of all cells, and LVT is open.

Per-layer R and C used before routing must agree with extraction on routed nets longer than
20 um, at the partition and at the top, with the mean error within 5% and nine nets in ten within
15%.


Flow
----

The flow is the project's own Tcl for Yosys and OpenROAD, one script per stage, driven by make,
with a database saved after each stage:

1. technology set-up
2. synthesis
3. floorplan with macros, pins and power grid
4. placement with scan flops
5. scan stitching
6. clock tree
7. routing
8. finishing with fill and GDS
9. views (LEF, Liberty per corner, netlist, SPEF, SDC)

Both levels are built by the same scripts, each with its own configuration. The partition is
built first, and the top reads its views.

The stages, their settings and the flow's correlation and margin figures are given in
Implementation flow, and what chip integration needs to place the cluster in Integration notes.
