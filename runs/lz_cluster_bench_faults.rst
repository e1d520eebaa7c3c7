Lane A and the drop strobe: two faults the cluster bench missed
================================================================

Two one-line faults of the top's RTL passed every run of the cluster bench at 3f62ea8, and so
every CI step. Neither changes a token or an outcome. The RTL is unchanged; the bench gained the
tests below.

* ``rtl/lz_arbiter.sv``, line 158: ``pick_a <= grant_a;`` removed. Lane A's pick register then
  never loads, so lane A issues no staging read and lane B alone carries every delivery and raw
  send (checks/faults/lane_a_idle.patch).
* ``rtl/lz_ingress.sv``, line 86: ``block_dropped <= 1'b0;`` removed. The drop strobe then keeps
  no reset value (checks/faults/dropped_unreset.patch).

What was run
------------

* The cluster bench under Verilator in a scratch folder, with the command line of sign-off's
  bench, on three copies: the RTL, and the RTL with each fault. The ``workload``, ``partial`` and
  ``burst`` runs at seeds 1 to 6 on each copy, and all twelve runs at seed 1 on the RTL.
* ``signoff run signoff/lz_cluster.toml -j 12 --only lock,design,bench,faults -v``. The two
  new fault rows were caught. The two older rows, on the scan and reset checks, need the built
  netlists and stopped on "the command fails without the fault", because this machine's build
  folder was empty. They are not judged here.
* ``signoff run signoff/lz_cluster.toml -j 12 --only lock,design,bench,coverage,mutants``, the
  cluster step of CI.
* ``signoff run signoff/lz_cluster.toml -j 12 --only gatesim -v``, after ``make LEVEL=lz_engine
  synth``, ``make LEVEL=lz_cluster synth`` and ``make LEVEL=lz_engine views`` (the views from the
  placed partition, for its Liberty) at 14 threads. Only the synthesized netlists were judged: the
  item on the final netlist stopped on "there is no file build/lz_cluster/final.odb".

Cause
-----

**Lane A.** With one lane, the staging banks give one word a cycle at most, and a destination
picked in one cycle waits the next, as before. Sending each engine its tail and its block still
works, only later. On the workload stream the long-run mean fell from 6.439 to 6.195 bytes a cycle,
under the 6.2 of the specification. Sign-off's goal holds that figure, but the bench printed it
without failing, and CI runs no goal. A stream whose blocks all leave raw needs 19.1 bytes a cycle
of the lanes at the required rate (Design plan, section Throughput); no run sent one at full egress
rate.

**Drop strobe.** ``block_dropped`` is a one-cycle pulse after the beat whose ``s_axis_tlast``
drops a partial block, and ``DROPPED`` counts it in the next cycle. Without its reset the strobe
holds its value through a core reset. If the core reset is set at the edge that would end the
pulse, the strobe is still high when the reset clears, and ``DROPPED`` reads 1 where the register
map gives 0 after reset. Sign-off's bench starts unreset registers at values drawn from
``+verilator+seed+1``, which gave this one 0, and no run reset the core at that edge.

Tests added
-----------

* ``+test=workload`` fails when the mean is below 6.2 bytes a cycle.
* ``+test=burst`` ends with the stream ``raw`` (tests/cases/raw.*, from model/make_cases.py with
  seed 8): forty random blocks, block 0 opening a stream and every later block primed with the one
  before it, all leaving raw. The egress is always ready. The run prints the same mean and fails
  below 6.2.
* ``+test=partial`` ends with eight core resets. Each trial sends a four-beat partial block and
  pulls ``rst_n`` low for eight cycles, one cycle later than the trial before, counted from the
  cycle after the block's first beat is taken. After each reset it reads every statistic against
  the bench's count. In trials 0 and 1 the reset comes before the last beat is taken, and that
  beat is taken after the reset as a partial block of its own (``DROPPED`` 1). In trials 2 to 7
  the drop falls before or within the reset (``DROPPED`` 0).
* Fault rows ``lane_a_idle`` (fails ``bench:run/test=burst``) and ``dropped_unreset`` (fails
  ``bench:run/test=partial``) in signoff/lz_cluster.toml, so that every full sign-off run plants
  both faults again.

Results
-------

::

  faults check, lane_a_idle:
  caught by bench:run/test=burst: BENCH FAIL, after: ERROR cycle 74291: raw stream at 5.566
  bytes a cycle, below 6.2

  faults check, dropped_unreset:
  caught by bench:run/test=partial: BENCH FAIL, after: ERROR cycle 13479: DROPPED reads
  00000001, expected 00000000

===============================  ==========  ============  ==============
Scratch bench, seeds 1 to 6      RTL         lane A idle   drop unreset
===============================  ==========  ============  ==============
workload mean, bytes a cycle     6.439       6.195 (fail)  6.439
raw stream mean (burst)          6.508       5.566 (fail)  6.508
partial                          pass        pass          fail, trial 3
===============================  ==========  ============  ==============

The figures are the same at every seed: the workload and the raw stream run with the egress
always ready and no idle ingress cycles. The raw stream reads 6.508 in the burst run, where its
block 0 goes to engine 4, and 6.440 when sent alone from reset in a scratch copy of the workload
run.

=========================================  ===================
Cluster sign-off, lock to mutants          this change
=========================================  ===================
bench                                      16 of 16
coverage                                   3 of 3
mutants caught, equivalent, survived       47, 2, 3
verdict line                               SIGNOFF PARTIAL
=========================================  ===================

Gate-level simulation of the synthesized netlists passed all twelve runs from three random
starts and from all ones, and printed the same figures as the RTL: 6.439 bytes a cycle for the
workload, 6.508 for the raw stream, and no partial block after the reset of trial 3.

The three survivors are the ones that the README lists (23, 91 and 97). The workload run is
unchanged, so ``bench_bytes_per_cycle`` (6.439) and ``bench_cycles`` (27,809) are as recorded;
the burst run prints no ``FIGURE`` line. In the scratch build at seed 1 the burst run now
simulates 64 us against 35 us before, and the partial run 16 us against 10 us.

What is left
------------

* No full sign-off run was made with the new runs, so they have not run on the final netlist,
  and the recorded sign-off (runs/signoff.csv) predates them. The top was not built on this
  machine.
* The faults check plants each fault in the RTL once. A fault that slowed lane A less, for
  example one that lost a cycle in a few hundred, would still pass: the workload's mean stands
  3.9% above 6.2 and the raw stream's 5.0%.
