Hold on the capture clock, and the partition inputs that the views hid
========================================================================

What was run
------------

* ``make LEVEL=lz_cluster THREADS=8 eco`` at 6f13099 on the routed top of 51499a2
  (runs/lz_cluster_route5.rst; the route stage's database and extraction as they were), then
  ``make LEVEL=lz_cluster THREADS=8 finish gds``.
* ``signoff run signoff/lz_cluster.toml -j 7 --record`` on that layout with the pending rows of
  6f13099, and again with ``-j 12`` at 3b27aa1, once the slack row was taken out of
  signoff/pending.
* ``make -k check-scan-lz_cluster check-reset-lz_cluster check-flat-timing check-clock-tree
  check-rc-lz_cluster check-cells-lz_cluster check-partitions CHECK_THREADS=8`` and
  ``make check-margins-lz_cluster`` on the first of those sign-off runs' extraction.
* The flat timing check's worst setup path read in full with the flat design of
  checks/flat_design.tcl, and the slew at every partition input pin read in the top's own timing
  of its routed database (``openroad`` on build/lz_cluster/eco.odb with its SPEF at SS).
* ``make signoff SIGNOFF_THREADS=8`` on a clean clone of 16fa956 in a build folder of its own.
* The top rebuilt from synthesis at 62e6580 (partition views with slew limits on their inputs),
  in a worktree and build folder of its own seeded with this build's partition database, with
  ``make LEVEL=lz_cluster THREADS=8 route``, then ``make LEVEL=lz_cluster THREADS=8 gds`` at
  62e6580 and at 16f3458, ``signoff run signoff/lz_engine.toml -j 6`` there on the new views
  (SIGNOFF PASS, 28 checks, every recorded figure the same), ``signoff run
  signoff/lz_cluster.toml -j 14 --record`` at 16f3458 (its figures are those now in
  runs/signoff.csv) and the own checks as above; see the last section.

Hold on the capture clock
-------------------------

At 440fd33 the ECO round left hold at -9.7 ps at FF in sign-off on 7 endpoints, the worst of them
``engine_7/out_valid`` through one OA21x2 (RVT already) to ``merge.south_return_valid``, whose
clock arrives 199 ps after the engine's clock pin. No data cell on that path can go slower, and
delay buffers could not be routed in the round (runs/lz_cluster_eco2.rst).

flow/scripts/vt_swap.tcl gains ``vt_swap_clock_hold``: for every endpoint under the hold margin at
FF, the clock cells between the dont_touch trunk and H-tree and the capturing register, and the
register itself, are tried at each faster flavour. A swap is kept only where total negative hold
slack at FF improves, the worst hold at FF gets no worse, setup at SS stays over the round's
margin (or where it was) and hold at SS over its margin. Like the round's other swaps it moves no
cell and no wire.

The round now judges hold with ``scan_en`` held low, as sign-off does in both modes; the scan
inputs (SI) stay timed. With ``scan_en`` free, its path to a register's SE pin was the round's
worst hold (-24.8 ps), and a first run of the new step, with ``scan_en`` free, spent its swaps on
that path's branch and stopped at -16.2 ps on it.

=============================================  =====================
Step (hold at FF, ``scan_en`` low, flow STA)   6f13099
=============================================  =====================
after setup and slew swaps                     -17.6 ps
after the data cells' slower flavours (89)     -10.0 ps
after the capture clock swaps (6)              +0.1 ps
setup at SS after the round                    +18.0 ps (unchanged)
stage time                                     186 s
=============================================  =====================

The six swaps: ``clock_tap_south_2``, the branch repeater ``wire21698`` and
``clock_branch_south_2`` from LVT to SLVT (the east band's ``south_2`` branch, which clocks the
merge's south return registers), ``merge.south_return_valid`` from RVT to SLVT (an SDFHx2 whose
hold time read worse at LVT and better at SLVT than at RVT, so each flavour is tried), and
``clock_tap_west_1`` and ``wire21703`` from LVT to SLVT.

Sign-off at 6f13099
-------------------

The first run gave SIGNOFF FAIL, 26 checks passing: slack failed only because its pending row
named a miss that no longer fails; ir, clocks and electrical stayed open.

=============================  ==============================  ==============================
Item                           440fd33                         6f13099
=============================  ==============================  ==============================
setup, SS                      +21.0 ps                        +21.0 ps
hold, FF                       -9.7 ps, 7 endpoints            +0.4 ps (passes)
clock slew, TT                 82.7 ps on 4 pins               82.7 ps on 4 pins
slew over 320 ps, SS           38 pins (488 ps)                38 pins (488 ps)
static drop, VSS               2.47%                           2.47%
throughput goal                6.439 bytes a cycle             6.439 bytes a cycle
=============================  ==============================  ==============================

The run at 3b27aa1, with the slack row gone, gave SIGNOFF OPEN, 27 checks passing, every figure
as in the first run; open: ir, clocks, electrical.

The four clock pins over 60 ps sit at the end of a 27 ps leaf wire from a BUFx12f that is SLVT
already (``south.lane_a_valid[0]`` from ``clkbuf_4_5__f_clock_tap_south_0_out``, 83.8 ps at SS in
the flow's timing); no swap mends them.

Own checks at 6f13099
---------------------

=============================  ===================================================
Check                          6f13099 (440fd33)
=============================  ===================================================
scan shift                     pass, 74 chains, longest 659 flops
four-state reset               pass, RTL and netlist
flat timing, SS                setup -151.3 ps across the boundary (miss, as before),
                               hold +25.0 ps
flat timing, FF                setup +197.9 ps, hold -4.7 ps across the boundary
                               (miss; -14.8 ps)
flat insertion                 pass, 570.2 / 477.7 / 425.2 ps at SS / TT / FF
flat skew                      106.8 / 105.6 / 107.2 ps (limit 100, miss;
                               114.2 / 109.5 / 109.1 ps)
RC correlation, top            C -4.8%, 57.9% of nets within 15% (miss); R pass
cell use                       pass (SLVT 2.6%, 1,009 of 38,579 cells)
partitions                     pass (52.9%, channels 10.26 to 10.37 um)
stage margins                  -41.4, -28.9, -184.6 ps; sign-off +21.0 ps, 49.9 ps
                               off the tree's (miss)
=============================  ===================================================

The flat path across the boundary
---------------------------------

Flat timing at SS reads -151.3 ps on ``north.drain_addr[6]`` to
``engine_0/output_buffer.read_address[6]``, where sign-off on the partition's Liberty view
passes. Read in full:

=====================================================  ========  =========  ==========
Point                                                  Slew      Increment  Arrival
=====================================================  ========  =========  ==========
``north.drain_addr[6]`` clock pin (branch north_2)     22.5      \          557.6
QN, INVx3, BUFx3, BUFx6f (``place15833``, 72.9 fF,     43.0      274.0      831.6
three engines' inputs)
``engine_0/hold3219/A`` (HB4xp67, behind the input)    911.9     305.3      1136.9
``engine_0/hold3219/Y``                                81.6      391.2      1528.1
``engine_0/input272`` to the register's D              13.0      38.3       1566.4
required (engine clock 1425.4, setup, uncertainty)                          1415.2
=====================================================  ========  =========  ==========

(ps.) The net from ``place15833`` to the three engines reaches the hold cell behind
``drain_addr[6]`` with a 912 ps transition after 305 ps of wire, and the hold cell, whose delay
rises steeply with its input's transition, takes 391 ps. The partition's model gives that pin a
scalar setup constraint (-21.7 ps rising, +0.2 ps falling), read at an ideal transition, and its
input pins carry no slew limit. So the top's repair never saw these nets, and neither does
sign-off's slew check: in the top's own timing of its routed database, 317 partition input pins
read over 320 ps at SS, the worst ``engine_1/scan_in[2]`` at 3.0 ns (a 127 fF net from a
BUFx24). 59 of them are scan inputs.

This is a miss of the partition views, not of the top's checks: the flat check found it. Since
62e6580, flow/scripts/views.tcl gives every input pin of the partition's models the slew
limit that the corner's cell libraries give their own pins (``default_max_transition``, 320 ps),
so the top's repair buffers these nets and sign-off's slew check reads them. Their constraints
stay scalars, so a transition under the limit still costs time that only the flat check sees.

``make signoff`` on a clean clone
---------------------------------

``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of 16fa956: the partition was built to
GDS and its views in about 25 minutes, and its sign-off gave SIGNOFF PASS (28 checks passing;
lock, frozen, antenna, rebuilt, levels and goals not applicable). The top had reached global
placement when the run was stopped by hand: its route stage alone takes about four hours here,
and the machine was wanted for the top rebuilt on the new views. The target has still not run to
its end.

The top rebuilt on views with slew limits
-----------------------------------------

The top was rebuilt from synthesis at 62e6580 with the partition views written by the new
script, in a build folder of its own seeded with the partition's database of this build (its
stages did not run again; only its views were written anew). Figures at SS for setup and FF for
hold, each stage's own report:

=============================  ======================  ======================
Stage                          51499a2 (old views)     62e6580
=============================  ======================  ======================
placed, setup                  -41.4 ps                +81.0 ps
placed cells                   32,548                  33,807
after the tree, setup / hold   -28.9 / +13.1 ps        +34.7 / +8.7 ps
global route, first estimate   -218.9 ps               -282.8 ps
after the branch balance       -85.8 ps                -219.5 ps
global route, repaired         -63.6 / +5.6 ps         -27.8 / +2.4 ps
cells at global route          38,579                  40,129
=============================  ======================  ======================

The placed figure of 51499a2 was the ``rst_n`` to ``s_axis_tready`` bound in shift mode, which
82bfdcf set by the shift period; this build has that change too, so not all of the placed gain is
the views'. The first global-route estimate read -282.8 ps, worse than the old build's; its worst path was
not read.

Detailed routing ended with no violations after 9 passes (18,496 after the first; the stage took
9,700 s), and the route stage's extraction read setup -111.0 ps at SS and hold -17.9 ps at FF
(-184.6 and -19.1 ps at 51499a2).

The ECO round of 6f13099 on it: 1,333 setup swaps and 70 slew drivers took setup to +20.5 ps,
16 data-cell swaps took hold (``scan_en`` low) from -17.9 to -8.2 ps, and three clock swaps
(``clock_tap_north_0``, the repeater ``wire24831``, ``north.lane_a_valid[0]`` to SLVT) to
-2.0 ps. The branch's root buffer ``clock_branch_north_0`` would have mended the rest, but it
took setup to +16.7 ps, under the round's 20 ps margin, and was refused. Sign-off of that
database read hold -1.9 ps at FF on ``lane_a_target[0]`` to ``north.lane_a_valid[0]`` (the run
was stopped once slack had been read).

So at 16f3458 the clock swaps for hold may take setup down to ``ECO_CLOCK_HOLD_SETUP_MARGIN``
(10 ps), and setup swaps then take the paths under the round's 20 ps margin back over it: no wire
changes in the round, and the round's timing read within 3 ps of sign-off's at 440fd33 and
6f13099. The round then swapped ``clock_branch_north_0`` as well, and 10 setup swaps took setup
from +16.7 back to +20.5 ps; hold +0.3 ps (``scan_en`` low), 4 clock swaps, 186 s.

``signoff run signoff/lz_cluster.toml -j 14 --record`` in the rebuild's worktree at 16f3458 gave
SIGNOFF OPEN, 26 checks passing (lock is not applicable there, since the worktree has no locked
limits beside it); open: ir, clocks, electrical.

=============================  ==============================  ==============================
Item                           6f13099 (routed top of          16f3458 (rebuilt on views
                               51499a2)                        with input slew limits)
=============================  ==============================  ==============================
setup, SS                      +21.0 ps                        +21.2 ps
hold, FF                       +0.4 ps                         +0.5 ps
clock slew, TT                 82.7 ps on 4 pins               133.7 ps on 23 pins
slew over 320 ps, SS           38 pins (488 ps), partition     63 pins (539 ps), one of them
                               inputs not counted              a partition input (352 ps)
static drop, VSS               2.47%                           2.47%
wire length                    1,390,480 um                    1,425,130 um
throughput goal                6.439 bytes a cycle             6.439 bytes a cycle
=============================  ==============================  ==============================

The partition inputs over 320 ps at SS went from 317 (unseen) to one (``engine_2/drain_addr[4]``,
352 ps, seen). The clock slew is worse: 19 of the 23 pins hang on the centre channel's two leaf
nets below ``clock_tap_middle``, whose drivers reach the core reset synchronizer, the stretcher,
the merge's middle registers and the event pipe over long leaf wires (up to 137.9 ps at SS in the
flow's timing); the other 4 are the ``south_0`` leaf's, as before. Slew on top nets went from 38
to 63 pins at SS. Neither is mended by a threshold swap; both need the tree stage and repair to
bound leaf and net length.

.. image:: lz_cluster_route6.png

The rebuilt top at 16f3458 (runs/lz_cluster_route6.png, written by ``make LEVEL=lz_cluster
VIEW_SOURCE=final image`` and reduced to 1400 by 700 pixels).

Own checks at 16f3458, with ``CHECK_THREADS=14`` in the rebuild's worktree on its sign-off
run's extraction:

=============================  ===================================================
Check                          16f3458 (6f13099)
=============================  ===================================================
scan shift                     pass, 74 chains, longest 659 flops
four-state reset               pass, RTL and netlist
flat timing, SS                setup -0.3 ps (miss), on ``m_axis_tready`` to
                               ``m_axis_tdata[33]``, a top path from an input
                               port; across the boundary +8.4 ps (-151.3 ps);
                               hold +25.6 ps
flat timing, FF                pass: setup +207.2 ps, hold +0.5 ps (-4.7 ps)
flat insertion                 pass, 534.0 / 435.0 / 383.6 ps at SS / TT / FF
flat skew                      pass, 71.1 / 65.6 / 69.1 ps (106.8 / 105.6 / 107.2)
RC correlation, top            C -5.7%, 56.7% of nets within 15% (miss); R pass
cell use                       pass (SLVT 2.8%, 1,106 of 40,129 cells)
partitions                     pass (52.9%, channels 10.26 to 10.37 um)
stage margins                  placed +81.0 ps (pass), tree +34.7 ps (at least
                               40, miss), routed -111.0 ps (miss); sign-off
                               +21.2 ps, 13.5 ps off the tree's (pass)
=============================  ===================================================

Flat timing across the boundary now agrees with the partition's model to within 13 ps at SS
(+8.4 against +21.2 ps). The flat miss of 0.3 ps is on a path that stays inside the top, from
the ``m_axis_tready`` port to the egress data enables, which sign-off reads passing; why the two
differ by about 21 ps on that path was not read.
