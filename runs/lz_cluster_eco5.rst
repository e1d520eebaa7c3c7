Slew repair in the ECO round on the routed top of 603d74d
=========================================================

What was run
------------

* Four forms of a slew repair in the ECO round (flow/scripts/eco.tcl, ``ECO_WIDE_WIRES = 1`` in
  flow/lz_cluster.eco.mk), each as ``make LEVEL=lz_cluster THREADS=8 VIEW_SOURCE=final finish
  gds`` in a build folder copied from that of a0ec072 (the routed top of 603d74d), so that only
  the ECO, finish and GDS stages ran. The round's delay buffers for hold stayed as in
  runs/lz_cluster_eco4.rst.
* Dry runs of the round, stopped before detailed routing, to read the nets chosen, their global
  routes and the new cells.
* ``signoff run signoff/lz_cluster.toml -j 6 --record`` on the third form (9672ad1), and
  ``signoff run signoff/lz_cluster.toml -j 10 --record`` on the fourth (82cae6c).

Why the slew was left
---------------------

At a0ec072 sign-off read signal slew over 320 ps on 34 pins at SS (451.5 ps at worst) and clock
slew over 60 ps on 3 pins at TT (65.8 ps). The drivers of the 30 signal nets are BUFx10 to
BUFx16f repeaters that switch in about 10 ps; the slew is the wire's. Each net crosses one of the
vertical channels between the partitions, where no cell may stand, on about 130 um of
minimum-width M3 (25 nets) or M5 (5 nets), from a repeater in the centre channel to a band or the
other way. Two of them then run another 50 to 60 um along the north band on M2 and M3. The fitted
resistance is 31.3 ohm/um on M3, 19.0 on M5 and 12.5 on M7 (flow/tech/rc.tcl), and M7 is free
over the channels and the partitions. The clock pins are the far end of the south band's leaf
``clknet_4_5__leaf_clock_tap_south_0_out``, whose 14 sinks stand in one row over 89 um of M2;
its driver is a BUFx12f at SLVT.

Four forms
----------

The round chooses the nets after its threshold swaps, from the timer at SS: every signal net
with a pin over its slew limit (30 nets), and every net with a register clock pin over
``ECO_CLOCK_SLEW`` (62 ps at SS; the limit is 60 ps at TT, where the centre channel's tap net read
56.4 ps against 60.6 ps at SS, and the south leaf 66.0 ps against 68.6 ps).

1. Five times the minimum width on M2 and M3 (the first wide width in their width tables) and
   three times on M4 to M7 (the clock trunk's rule there), for all 32 nets, clock nets included,
   on the layers that the global router gave them. A dry run showed that the global router gives
   such a net the same guides with the rule as without it. Detailed routing stood at 6,121
   violations after its first pass (against 109 for the delay buffers alone) and 4,698 at a fifth
   of the second, and was stopped.
2. The long vertical guides (``ECO_PROMOTE_LENGTH``, 20 um or more, on M3 or M5) of the signal
   nets moved to M7 after the global router's session, with a via stack at each end, three times
   the minimum width on M4 to M7; the clock leaf's three far pins behind a new buffer of the leaf
   driver's cell (BUFx12f, SLVT) at their centre. 3,719 violations after the first pass and
   2,869 at a fifth of the second; stopped.
3. As the second, at the minimum width. Detailed routing ended clean: 337, 50, 50, 5, 5, 1, 0
   violations, about 55 minutes.
4. As the third, and on a net still over ``ECO_SLEW_SPLIT`` (400 ps at SS) before the round, the
   loads more than ``ECO_SLEW_REACH`` (40 um) from the end of the run that goes to M7 behind a
   buffer of the driver's cell at that end. This took the two loads of ``net30609`` and the two of
   ``net30637`` (55 to 60 um along the north band).

Results
-------

The third form's round (9672ad1) and the fourth's (82cae6c) on the same routed top:

::

  eco: 30 signal nets to route again on M7: net19044 net19661 ... net31225
  eco: net net30609: 2 loads behind a new BUFx16f_ASAP7_75t_SL at (231.135, 307.23)    (4th)
  eco: net net30637: 2 loads behind a new BUFx16f_ASAP7_75t_SL at (231.135, 299.82)    (4th)
  eco: clock net clknet_4_5__leaf_clock_tap_south_0_out: 3 pins behind a new BUFx12f_ASAP7_75t_SL at 143.532 24.795
  eco: 29 long vertical guides of 30 signal nets moved to M7                           (4th; 30 in the 3rd)
  [INFO DRT-0199]   Number of violations = 344.     (4th: 344, 51, 50, 5, 5, 1, 0)
  eco end: setup 24.5 ps, hold 2.3 ps                 (3rd: 24.6 ps, 2.3 ps)
  eco end: 1 pins over their slew limit               (3rd: 3)

In the third form every moved net came under 260 ps at SS in the round's extraction but the two
whose loads lie 55 to 60 um along the north band from the end of their run: ``net30609`` read
303.1 ps (from 451.5) and ``net30637`` 370.7 ps (from 410.9 in sign-off at a0ec072). The fourth form's buffers took them
to 190.8 and 127.9 ps.

=====================================  ==================  ====================  ====================
Sign-off                               a0ec072             9672ad1 (3rd form)    82cae6c (4th form)
=====================================  ==================  ====================  ====================
setup at SS                            +26.3 ps            +25.2 ps              +25.1 ps
hold at FF                             +4.3 ps             +3.1 ps               +3.0 ps
slew over 320 ps at SS                 34 pins, 451.5 ps   3 pins, 369.8 ps      1 pin, 328.4 ps
clock slew over 60 ps at TT            3 pins, 65.8 ps     1 pin, 72.4 ps        1 pin, 72.4 ps
routing                                pass                1 M4 spacing          pass
checks passing                         28                  27                    28
verdict                                SIGNOFF OPEN        SIGNOFF FAIL          SIGNOFF OPEN
=====================================  ==================  ====================  ====================

What is left
------------

* Signal slew: the one pin left, ``wire23400/A`` (net30577, a BUFx16f in the centre channel to the
  north band), read 308.6 ps at SS at a0ec072 and was not chosen; after the round it reads 328.4
  ps. Its wire is the same point for point (115.3 um of M5 through the channel, 40.0 um of M7 and
  58.1 um on M2, M3, M4 and M6), so the rise comes from the nets around it that were routed
  again, read as coupling. A margin under
  the limit in the choice of nets (about 10%) would take such nets too; it was not run.
* Clock slew: the buffer took the three far pins off the south leaf, but the global router routed
  the rest of the leaf again on M4 (40.7 um, with 38.9 um of M2), among the band's lanes, against
  90 um of M2 before. ``arbiter.engine_credit[6]``, 51 um from the driver and left on the leaf at
  61.2 ps at SS, read 72.4 ps at TT in sign-off, and the buffer's own input 85.1 ps at TT in a
  scratch reading of the round's extraction. Splitting the leaf nearer its middle, with a smaller
  buffer, or holding the rerouted leaf off the lanes, was not tried.
* The fifth form of the round (runs/lz_cluster_eco6.rst) takes both: nets near the limit, and the
  leaf split at its middle.

Own checks
----------

``make -k check-scan-lz_cluster check-reset-lz_cluster check-partitions check-cells-lz_cluster
check-flat-timing check-clock-tree check-rc-lz_cluster CHECK_THREADS=4`` and ``make
check-margins-lz_cluster`` on the fourth form's sign-off extraction. Scan shift through all 74
chains, the four-state reset check, partitions (52.9%, channels 10.26 to 10.37 um), cell use (SLVT
2.4%, 607 clock cells all x2 or stronger, 2,950 delay cells all from hold repair), flat insertion
(541.8, 452.7 and 404.6 ps at SS, TT and FF; the worst at SS is ``arbiter.engine_credit[4]``,
behind the new clock buffer), flat skew (75.0, 82.0 and 87.6 ps) and flat timing at FF (setup
+213.8 ps, hold +3.0 ps) pass. Flat timing at SS fails on setup (-40.3 ps, the reset into
``engine_7`` as at a0ec072, -39.5 ps there; hold +24.0 ps), and so does RC correlation (C -5.5%,
56.5% of nets within 15%; R -0.5%, 100%). The stage margins read +81.0 ps placed (passes), +34.9 ps after the tree and -162.0 ps in the
route stage's extraction (both miss, as at a0ec072), and sign-off +25.1 ps, 9.8 ps off the tree's
(passes).
