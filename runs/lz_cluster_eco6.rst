ECO round, fifth form, on the routed top of 603d74d
===================================================

What was run
------------

* The ECO round of d0c9c7d (flow/scripts/eco.tcl with flow/lz_cluster.eco.mk) as ``make
  LEVEL=lz_cluster THREADS=8 VIEW_SOURCE=final finish gds`` in a build folder copied from that of
  a0ec072 (the routed top of 603d74d), so that only the ECO, finish and GDS stages ran. The round
  took 3,459 s, most of it in detailed routing.
* A dry run of the same round with a slew target of 270 ps, stopped before detailed routing, to
  count the nets that a target would take.
* A flat timing session at SS on the top of 82cae6c (both netlists, sign-off's extraction), with
  the seven top cells of the reset path into ``engine_7`` and the six of that into ``engine_3``
  set to SLVT by ``replace_cell``, to see what the setup swaps could give on those paths.
* ``signoff run signoff/lz_cluster.toml -j 10 --record`` on the result, and the own checks:
  ``make -k check-scan-lz_cluster check-reset-lz_cluster check-partitions check-cells-lz_cluster
  check-flat-timing check-clock-tree check-rc-lz_cluster CHECK_THREADS=3`` and ``make
  check-margins-lz_cluster``.

What the fifth form changes
---------------------------

The fourth form (82cae6c, runs/lz_cluster_eco5.rst) left three misses: one signal pin over 320 ps
at SS (``wire23400/A`` on ``net30577``, 328.4 ps), one clock pin over 60 ps at TT
(``arbiter.engine_credit[6]/CLK``, 72.4 ps), and, in the own flat timing check, the reset into
``engine_7`` at -40.3 ps at SS. The fifth form adds three things to the round:

1. ``ECO_SLEW_TARGET`` (280 ps at SS for the top). Besides the nets over the limit, the round
   takes every signal net with a load over the target that has a vertical run of
   ``ECO_PROMOTE_LENGTH`` (20 um) or more on M3 or M5, and moves that run to M7 as before.
   ``net30577`` read 308.6 ps at sign-off before the round of 82cae6c, was not taken there, and
   rose to 328.4 ps when its neighbours were routed again. The dry run at 270 ps found 103 nets;
   at 280 ps the round took 84 (30 of them over the limit), against 30 in the fourth form.
2. The clock leaf split. The pins of the leaf farther from its driver than half the distance to
   its farthest pin over ``ECO_CLOCK_SLEW`` go behind the new buffer, and the buffer stands at the
   nearest of them. On ``clknet_4_5__leaf_clock_tap_south_0_out`` that is four pins (the three
   over the limit and ``arbiter.engine_credit[6]``) behind a BUFx12f at (169.1, 24.7), 51 um from
   the driver, where the fourth form put three pins behind one at their centre (143.5, 24.8).
3. ``ECO_PIN_SETUP`` (``engine_*/clk engine_*/rst_n 200``). For the round, the setup check of each
   engine copy's ``rst_n`` is set to 200 ps at SS by ``set_assigned_check``, in place of the view's
   117.2 ps, so that the setup swaps speed the top's reset paths. The partition's own reset input
   passes two hold cells (HB4xp67, about 164 and 111 ps at SS), since its SDC gives ``rst_n`` no
   minimum input delay, and the view's scalar constraint does not follow them: flat timing read
   an effective setup of 196.8 ps on ``engine_7/rst_n``. The flat session with the path's top
   cells at SLVT read +40.0 ps on ``engine_7`` and +134.6 ps on ``engine_3``. The check stays in
   the round's session only; sign-off reads the view as it is.

Results
-------

From the round's log (flow/scripts/eco.tcl):

::

  eco start: setup -162.0 ps, hold -43.5 ps
  eco: setup from engine_*/clk to engine_*/rst_n (8 pins) taken as 200 ps at SS
  threshold swaps for setup, round 1: 1244 cells, setup 20.3 ps at ss     (1230 in the dry run without the setup check)
  eco: 84 signal nets to route again on M7
  eco: net net30609: 2 loads behind a new BUFx16f_ASAP7_75t_SL at (231.135, 307.23)
  eco: net net30637: 2 loads behind a new BUFx16f_ASAP7_75t_SL at (231.135, 299.82)
  eco: clock net clknet_4_5__leaf_clock_tap_south_0_out: 4 pins (3 over 62.0 ps) behind a new BUFx12f_ASAP7_75t_SL at 169.074 24.705
  eco: 86 long vertical guides of 84 signal nets moved to M7
  eco: 7 cells new or resized, 0 removed, 96 nets to route
  [INFO DRT-0199]   Number of violations = 1154.     (then 169, 58, 5, 5, 1, 0)
  eco end: setup 23.3 ps, hold 4.3 ps
  eco end: 0 pins over their slew limit

Of the 84 nets, the median worst load read 152.2 ps at SS after the round, in the round's own
extraction. Seven read over 250 ps; five of them (``net30576``, 286.8 to 299.5 ps, and
``net23848``, 306.4 to 306.6 ps, among them) barely moved, so their slew lies mostly outside the
vertical run that went to M7. ``net30577`` read 276.5 ps.

=====================================  ====================  ====================
Sign-off                               82cae6c (4th form)    d0c9c7d (5th form)
=====================================  ====================  ====================
setup at SS                            +25.1 ps              +23.9 ps
hold at FF                             +3.0 ps               +4.4 ps
worst signal slew at SS                328.4 ps (1 over)     317.1 ps (0 over)
worst clock slew at TT                 72.4 ps (1 over)      56.1 ps (0 over)
static drop VDD, VSS                   1.82%, 2.34%          1.82%, 2.34%
routing, DRC, LVS                      pass                  pass
checks passing                         28                    30
verdict                                SIGNOFF OPEN          SIGNOFF PASS
=====================================  ====================  ====================

``signoff run signoff/lz_cluster.toml -j 10 --record`` ended with ``SIGNOFF PASS lz_cluster: 30
passed; not applicable: frozen, antenna, rebuilt, record``; runs/signoff.csv holds its figures.
It ran at e95abbe, which differs from d0c9c7d only in signoff/pending (the two slew rows taken
out).
The worst setup path at SS is ``lane_b_data[119]`` to ``merge.tap_data_in[119]``, the worst hold
path at FF ``arbiter.read_a_row[2]`` to the address of ``staging.bank[5].slot.macro``, and the
worst clock pin at TT ``merge.reset_middle/CLK`` (56.1 ps). A first run of the same command,
with the two pending rows of clock and signal slew still in place, was stopped once clocks and
electrical had reported that nothing failed under them; the rows were removed and the full run
above was made.

The layout picture of this database is runs/lz_cluster_eco6.png.

Own checks
----------

Scan shift through all 74 chains, the four-state reset check (RTL and synthesized netlist),
partitions (52.9%, channels 10.26 to 10.37 um), cell use (SLVT 971 of 40,589 cells, 2.4%; 607
clock cells, all x2 or stronger; 2,950 delay cells, all from hold repair), flat insertion (539.9,
452.7 and 404.6 ps at SS, TT and FF) and flat skew (73.1, 82.0 and 87.6 ps) pass. Flat timing now
passes at both corners: at SS setup +6.8 ps (``north.drain_addr[5]`` into ``engine_0``, as before)
with the reset into ``engine_7`` at +33.1 ps (from -40.3 ps) and into ``engine_3`` at +74.6 ps
(from -2.7 ps), hold +24.0 ps; at FF setup +213.8 ps and hold +4.4 ps. RC correlation still fails
on capacitance (-5.3% in the mean, 56.4% of nets within 15%; resistance -0.5%, 100%). The stage
margins read +81.0 ps placed (passes), +34.9 ps after the tree and -162.0 ps in the route stage's
extraction (both miss, as before; those stages did not run again), and sign-off +23.9 ps, 11.0 ps
off the tree's (passes).

What is left
------------

* The worst signal slew in sign-off is 317.1 ps at SS on ``engine_3/lane_a_data[20]``, 2.9 ps
  under the limit, on a net whose slew the move to M7 does not reach. The round reads slew in its
  own extraction, a few ps under sign-off's; a net near the limit whose long run is horizontal
  has no repair in the round.
* ``ECO_PIN_SETUP`` is a figure read from one flat run (82cae6c) and written by hand into the
  round's settings. The cause, the partition's hold cells on ``rst_n`` behind a scalar view, needs
  the partition's SDC to give ``rst_n`` a minimum input delay and both levels built again; that
  was not run.

``make signoff`` at f21ba3f
---------------------------

``make signoff`` (eight threads) ran at f21ba3f in the build folder of the clean clone of f3559f8
that had run it before (runs/lz_cluster_signoff.rst). Stages run again only where their inputs'
content changed: the partition's stages and the top's up to detailed routing were taken as they
stood, and the top's ECO, finish and GDS stages ran again, as did both sign-off runs and every
own check. It took 131 minutes, 65 of them in the ECO round (3,926 s; the same seven passes,
1154 to 0 violations, about a quarter slower per pass than the run above).

* The top's ECO and final databases (eco.odb, final.odb) and its final netlist are byte for byte
  those of the run above, and its extraction differs only in the SPEF's date line. The GDS files
  differ in 1,032 bytes; every cell and layer holds the same number of shapes (read by KLayout),
  and no XOR was run.
* ``signoff run signoff/lz_engine.toml``: SIGNOFF PASS, 29 checks passing.
* ``signoff run signoff/lz_cluster.toml``: SIGNOFF PASS, 31 checks passing, its record check
  comparing every figure with runs/signoff.csv; setup +23.9 ps, hold +4.4 ps, the throughput goal
  6.439 bytes a cycle.
* The own checks ended with exit status 2 on the misses listed in signoff/pending: RC correlation
  at both levels (C +0.2% and 69.8% for the partition, -5.3% and 56.4% for the top) and the
  top's tree and route margins. Everything else passed as above, the partition's margins (80.5,
  54.2, 41.3 ps, sign-off 41.2 ps) and cell use (SLVT 1.2%) included.

