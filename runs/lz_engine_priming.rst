Priming limit of lz_engine
==========================

The interface specification (Engine protocol) allows at most 1,040 cycles from the first tail word
leaving the input buffer to the first lookup. The partition bench printed its bound on this as
``FIGURE priming_cycles``, but no value failed it, and neither sign-off configuration had a goal on
it. The locked limits of ``lz_engine`` now bound the worst figure over the bench's runs
(``bench_max_priming_cycles``, at most 1,040), and ``lz_engine_tb`` fails every block whose bound
exceeds ``PRIMING_LIMIT`` (1,040), so CI's bench run catches a slower priming by itself.

The bound is taken from ``stat_done`` less the first tail word at the pin, 4,096 lookups and the
nine-cycle lookup chain. Packing and the last buffer write stay in it, so it can only overstate
priming.

Faults
------

Both gates were run on copies of the repository with the lookahead's priming step paused for 60
cycles at position 2,048:

===================================================  =============================================
Copy                                                 Result
===================================================  =============================================
checks/faults/slow_priming.patch                     bench fails, ``test=primed``: blocks 1 to 5
                                                     read 1,091 cycles
the same RTL, with the bench's limit removed          goal fails, ``bench_max_priming_cycles`` 1091
(checks/faults/slow_priming_unchecked.patch)         (at most 1040)
===================================================  =============================================

The first is the fault row ``priming_slowed`` of the partition's sign-off configuration. The
faults check refuses a row that names the goals check (``fails = 'goals' is not a check that can
catch a fault``), so the second was run by hand, on a copy patched with ``patch -p1``::

   signoff run signoff/lz_engine.toml --only bench,goals -v

   fail run/test=primed: BENCH FAIL, after: ERROR cycle 9652: block 1 priming bound 1091 cycles,
        over the limit of 1040
   fail bench_max_priming_cycles: 1091 (at most 1040)

In those partial runs the goal ``die_area_um2`` reads no figure, since no layout was read.

Partition sign-off
------------------

The partition was built from an empty build folder at 6bba05d (``make LEVEL=lz_engine gds`` and
``make LEVEL=lz_engine VIEW_SOURCE=final views``, 14 threads, RTL 811f053). A first sign-off run
with ``--record`` failed only on a second fault row that named the goals check, which was then
dropped. The run with the configuration as committed gave SIGNOFF PASS with 30 checks:

==================================  ===========================  ===========================
Figure                              Release run of 27673a6       This run
==================================  ===========================  ===========================
verdict                             SIGNOFF PASS                 SIGNOFF PASS
setup at SS, hold at FF             +34.4 ps, +9.7 ps            +34.4 ps, +9.7 ps
``bench_max_priming_cycles``        not a goal                   1031 (at most 1040)
faults check                        3 rows                       4 rows, all caught
==================================  ===========================  ===========================

The first run's ``--record`` left runs/signoff.csv unchanged, and the second run's record check
passed, so every recorded figure of the partition, ``bench_priming_cycles`` (1,031) among them,
came out as in the release. The build's
route stage took 1,679 s against 729 s in the release run, on another machine at the same thread
count. The top was not rebuilt.
