Sign-off of the routed top of 65861ce, and its ECO round
========================================================

The layout is the one of runs/lz_cluster_route3.rst: ``make LEVEL=lz_cluster gds`` at 65861ce,
route stage from 9e8f37b. This record covers its full sign-off run, the project's own checks on
it, and one full run of the ECO round on its routed database (7a1fb47).

Sign-off
--------

``signoff run signoff/lz_cluster.toml -j 5 --record`` (about 70 minutes, DRC 68 of them, beside the
ECO round): SIGNOFF FAIL, 23 checks passing. Failed: rtl, routing, drc. Open (listed in
signoff/pending): slack, clocks, electrical, ir. Not applicable: frozen, antenna, rebuilt, record.
Its figures replace those of 9d259f1 in runs/signoff.csv.

=====================  ===================================  ===================================
Item                   9d259f1 (recorded run)               65861ce (this run)
=====================  ===================================  ===================================
setup, SS              -175.9 ps, 25 endpoints              -285.8 ps, 134 endpoints
setup, TT              not in its record                    -35.2 ps, 1 endpoint
hold, FF / TT / SS     -38.1 / -28.7 / -8.6 ps              -44.3 / -33.0 / -15.2 ps
shift mode setup, SS   passes                               -34.6 ps (``rst_n`` to ``s_axis_tready``)
port register skew     74.5 to 79.3 ps (limit 47.15)        60.0 to 61.7 ps, 228 of 591 registers
clock slew, TT         164 ps on 36 pins (limit 60)         176 ps on 15 pins
slew over 320 ps       69 pins at SS                        131 at SS, 73 at TT, 64 at FF
capacitance            not in its record                    2 hold buffers (29.7 fF, limit 23.0)
static drop VDD / VSS  2.02% / 2.47% (limit 2.4%)           2.02% / 2.47%
routing                0 violations                         24 (Rect_Only and spacing on M4, M5)
DRC                    passes (stock classes only)          M5.AUX.3 ("M5 may not bend"), 4
rtl                    passes                               64 registers differ
=====================  ===================================  ===================================

* setup: the worst path is ``lane_a_data[79]`` in the west band to ``south.lane_a_data_east[79]``:
  the launch clock reads 612.8 ps and the capture 441.5 ps, and the data path is
  about 1 ns of buffered wire (a BUFx4 drives 45 fF, and 229 ps stand between it and the next
  repeater). The launch leaf ``clkbuf_leaf_98_clock_tap_west_out`` sits some 160 ps of wire after
  its parent.
* hold: ``merge.outcome_bytes[3]`` to ``merge.outcome_bytes[0]/SI``, a scan link, -44.3 ps at FF,
  31 endpoints.
* routing and DRC: every routing violation and each M5.AUX.3 marker stands where the triple-width
  leaf wires of ``clock_leaf_0_out`` to ``clock_leaf_3_out`` meet the engines' clock pins
  (x 167.0, 291.5, 415.9, 540.3 um; y 152.3 and 162.5 um).
* rtl: the 64 registers ``merge.tag_quarter`` differ from the RTL register by register. In the
  synthesized netlist their read select comes from ``event_pipe.data_in[23]`` and ``[24]``, which
  are the registers of ``merge_block[0]`` and ``[1]`` named after the net they drive, and not from
  ``tag_index[0]`` and ``[1]``, whose outputs drive nothing (traced in build/lz_cluster/synth.v).
  Both copies are loaded from ``merge.block`` every cycle, so the netlist behaves as the RTL from
  the first clock on (the bench passes on it in gatesim), but the keep attribute on both did not
  keep them apart. 811f053 gives ``tag_index`` the north band's reset, and a synthesis of it
  shows ``tag_quarter`` read through ``tag_index`` again.

Own checks on this layout
-------------------------

``make -k check-scan-lz_cluster check-reset-lz_cluster check-flat-timing check-clock-tree
check-rc-lz_cluster check-cells-lz_cluster check-partitions CHECK_THREADS=4 ECO_LEVELS=`` and
``make check-margins-lz_cluster``, on the sign-off run's extraction:

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
scan shift                 pass: 74 chains, the longest 659 flops, each seen through
four-state reset           pass at RTL and on the synthesized netlists
flat timing, SS            FAIL: setup -285.8 ps (across the boundary -74.2), hold -15.2 ps
flat timing, FF            setup +104.5 ps passes; FAIL: hold -44.3 ps (across the boundary +9.2)
insertion, flat            pass: 572.1, 481.9, 434.9 ps at SS, TT, FF (limit 595)
skew, flat                 FAIL: 157.8, 150.4, 149.2 ps at SS, TT, FF (limit 100); the
                           earliest sink is ``registers.request_synchronizer.stage_first``
RC correlation, top        FAIL: C mean -5.1% (limit 5%), 57.5% of nets within 15%; R passes
cell use                   pass: SLVT 1.4%, clock nets x2 and up, 3,847 HB cells all from
                           hold repair
utilization, channels      pass: 52.9% (limit 53.0%), channels 10.26 to 10.37 um
stage margins              FAIL: placed -12.3 ps (the ``rst_n`` to ``s_axis_tready`` bound),
                           tree -11.6, routed -287.4, sign-off -285.8 ps
=========================  ==============================================================

ECO round
---------

``make LEVEL=lz_cluster eco`` at 7a1fb47 (8 threads, about 90 minutes), with flow/lz_cluster.eco.mk
setting ``ECO = 1`` and its hook putting the four leaf nets back to the default rule:

======================================  ===============================
Figure                                  Value
======================================  ===============================
extracted before, setup SS / hold FF    -287.4 / -44.4 ps
estimate after repair                   -5.6 / +15.0 ps
cells new or resized                    473 (209 hold buffers, 401 resized, 224 of them by threshold)
nets routed again                       916
detailed routing runs                   2 (the first stopped on DRT-1231 at
                                        ``arbiter.active[3]/SE``; its net was taken out)
routing violations left                 2,463 (1,130 shorts, 726 end-of-line keep-out)
extracted after, setup SS / hold FF     -40.2 / +11.7 ps
======================================  ===============================

The second routing run went from 5,574 violations to 2,463 in four passes and did not move in the
fourteen after. They gather along a few long two-pin nets between repeaters that setup repair
had resized (``net20658``, ``net20502`` and ``net21041`` carry 482 of them), and 108 name VDD or
VSS. The cause was not found in this run. A layout with open routing violations is no hand-off,
so the round is off again (5fc9b0b) and its database was not signed off.
