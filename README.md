# Kilkeel-LZC

Kilkeel-LZC is the LZ77 compression cluster of a storage accelerator, built on ASAP7 for 943 ps
(1.06 GHz) at the slow corner (SS, 0.63 V, 100 C). It takes 4 KB blocks on a 256-bit AXI4-Stream
ingress, compresses them in eight identical engines, and returns packed tokens (a literal, or a
12-bit offset with a length) on a 256-bit AXI4-Stream egress. A block whose tokens would not make
it smaller leaves raw. Control and statistics are on a 32-bit APB port in its own clock domain.
The accelerator die carries four of these clusters.

The design has two levels. The partition `lz_engine` holds one engine (window, four-way hash
table, nine-cycle lookup chain, token packer and a 4 KB output buffer) and is hardened once and
placed eight times. The top `lz_cluster` holds twelve staging banks, the slot allocator, the
priming arbiter with its two read lanes, the output merge, the APB slave and the resets.

Release `flow-1.0` is commit 27673a6, and it is not signed off. `make signoff` on a clean clone
of it, into an empty build folder, gave SIGNOFF PASS at both levels, and `signoff run --release`
passed at both (runs/flow_1.0.rst). Two flow figures that the hand-over requires miss: RC
correlation before routing (wire capacitance, at both levels) and the stage setup margins (the
partition's placement, the top's tree and route stages). Their figures are in the targets table
below, and the misses stand in signoff/pending.

<img src="runs/flow_1.0_lz_cluster.png" width="640" alt="routed lz_cluster">

The top of the release run, 629.6 x 314.8 um: the twelve staging banks in the west band, the
eight `lz_engine` copies in two rows (north R0, south MX), the lanes and return buses in the
north and south bands, and the merge and egress in the east band.

## Targets and results

Every figure is from the release run of 27673a6 (`make signoff SIGNOFF_FLAGS=--record` on a clean
clone, runs/flow_1.0.rst), unless the row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 943 ps at SS, extracted, 5% OCV | SIGNOFF PASS, setup +34.4 ps at SS, hold +9.7 ps at FF | sign-off, recorded in runs/signoff.csv |
| Core clock, top | 943 ps at SS | SIGNOFF PASS, setup +4.6 ps at SS, hold +6.0 ps at FF | sign-off, recorded in runs/signoff.csv |
| Release bars | nothing open | SIGNOFF PASS at both levels, 30 checks each | `signoff run --release` |
| Flat timing across the boundary | met at SS and FF | setup +4.6 ps (boundary +74.2) at SS, hold +6.0 ps (boundary +21.0) at FF | `make check-flat-timing` |
| Throughput | at least 6.2 bytes a cycle | 6.439; 6.508 on a stream of raw blocks (runs/lz_cluster_bench_faults.rst) | sign-off's goals; `lz_cluster_tb +test=workload` and `+test=burst` fail below 6.2 |
| Priming, first tail word to first lookup | at most 1,040 cycles | 1,031 | `lz_engine_tb` fails a block over 1,040; sign-off's goal `bench_max_priming_cycles` |
| Lookup chain | at most 9 cycles | 9, held by an RTL assertion in every run | rtl/lz_engine.sv |
| Partition cells | about 24,000 | 21,535 synthesized, 24,997 routed (`MATCH_BYTES` = 24) | partition sign-off |
| Top cells | 14,000 in the sheet, about 25,600 planned from synthesis | 25,592 synthesized, 39,743 after the ECO round | sign-off, eco stage report |
| Partition utilization | 53% | 52.8% routed | `make check-partitions` |
| Channels between partitions | at most 12 um | 10.26 to 10.37 um | `make check-partitions` |
| Clock insertion, flat | at most 595 ps | 569.4, 461.4, 402.0 ps at SS, TT, FF | `make check-clock-tree` |
| Clock skew, flat | at most 100 ps | 91.0, 66.6, 61.2 ps at SS, TT, FF | `make check-clock-tree` |
| Port budgets | 400 and 380 ps, APB 4.5 ns | set in the SDC, port register skew 30.4 ps at SS (limit 47.15) | sign-off |
| SLVT share | at most 25% | 1.3% partition, 2.3% top | `make check-cells-LEVEL` |
| Clock-net cells, delay cells | x2 and up, HB only from hold repair | pass at both levels | `make check-cells-LEVEL` |
| Static IR drop, top, estimate | 2.4% of the 3% a rail | 1.82% VDD, 2.34% VSS | sign-off |
| Static IR drop, partition, estimate | 0.6% of the 3% a rail | 0.38% VDD, 0.39% VSS | partition sign-off |
| RC before routing, partition | mean error within 5%, 90% of nets within 15% | R -1.0% and 92.0%, C +2.0% and 62.0% (miss) | `make check-rc-lz_engine` |
| RC before routing, top | mean error within 5%, 90% of nets within 15% | R -0.6% and 93.3%, C +3.1% and 63.2% (miss) | `make check-rc-lz_cluster` |
| Stage setup margins, partition | 80, 40 and 25 ps, sign-off within 25 ps of the tree | 76.3 (miss), 50.7 and 36.6 ps, sign-off 34.4 ps, 16.3 ps off the tree | `make check-margins-lz_engine` |
| Stage setup margins, top | 80, 40 and 25 ps, sign-off within 25 ps of the tree | 80.3, 11.7 (miss) and -98.3 ps (miss), sign-off 4.6 ps, 7.1 ps off the tree | `make check-margins-lz_cluster` |
| Scan chains | at most 700 flops, one clock | 74 chains (8 in each partition and 10 of the top's own), longest 659, all shift | `make check-scan-lz_cluster` |
| Scan shift timing | 100 MHz | shift mode setup +49.2 ps at SS | sign-off |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | no signal net above M7 at the top or above M6 in the partition | sign-off routing |

The sheet estimated 14,000 cells for the top. Synthesis gives 25,592, with the register stages
that the lanes and the merge need to cross the 630 um die within 943 ps, so the top's planned size
is about 25,600 cells (Design plan, section Sizes).

## Status

Both levels gave SIGNOFF PASS at 27673a6, the release commit, and the hand-off views are built from
its databases by `make handoff`. The project's own checks (`make -k checks`) ended with exit status
2 on the four rows of signoff/pending, which hold the two flow figures that miss. The run took 4.6
hours at 14 threads. The partition's databases are byte for byte those of its earlier build at
37c6209. The top is the first build with the route stage's clock rule at the minimum width and its
long vertical runs on M7.

The top closes only through its ECO round. The route stage's extraction read 113 ps below its
global route, because the global route's estimate read every clock branch 50 to 120 ps later than
extraction, by different amounts, and so left the west band's launch branches later than the
capture branches in the north and east. The round's 1,095 threshold swaps brought setup to +3.0 ps
in its own estimate and +4.6 ps at sign-off. Its detailed routing ended with 48 M2 spacing markers
beside the clock tap buffers, where the clock rule's double spacing meets the rails. Sign-off's
routing check holds such nets to the LEF's spacing and finds no violation, and its drc passes on
the windows that it draws.

The own checks that miss are listed in signoff/pending, with their figures in the targets table:

| Check | Miss |
| --- | --- |
| `check-rc-lz_engine` | the global-route estimate of wire C meets the mean but has too few nets within 15% |
| `check-rc-lz_cluster` | the same on the top, with its own figures |
| `check-margins-lz_engine` | the placement margin on `fetch_credit`; its register stands 64 um from its pin among its fan-in, and a trial that moved it beside the port left pins over the slew limit at FF, so it was not kept |
| `check-margins-lz_cluster` | the tree stage's margin (hold cells behind the input ports) and the route stage's extracted margin (the clock estimate above) |

RC correlation and the stage margins are the two flow figures that the hand-over names, with
sign-off at both levels, as its condition of done. After three attempts each, the RC misses stand
on coupling to neighbours on the same layer, which per-layer figures cannot carry
(runs/rc_correlation.rst). The RTL was frozen at 65861ce, and one change followed at 811f053 with
its reason from sign-off's rtl check. The history of the builds is in runs/runs.rst.

## Open items and known weaknesses

- The worst setup paths run from the west band's lane registers along the bands to the merge's
  tap, some 500 um of buffered wire in a cycle. The worst sign-off path of the release is one of
  them (`lane_a_data[117]` to `merge.tap_data_in[117]`, +4.6 ps). A register stage, or placement
  nearer the middle, would remove them.
- Setup reads far worse extracted than at global route: -57.0 against -162.0 ps at 603d74d with
  the partition's wire RC, +6.9 against -83.0 ps at 717185e with the top's own, and in the
  release (Status). In the release the cause is the clock. With the clock rule at
  the minimum width, the global route's estimate reads every branch 50 to 120 ps later than
  extraction, by a different amount on each, so the balance done on the estimate leaves the west
  band's launch branches 30 to 60 ps later than the capture branches once extracted
  (runs/flow_1.0.rst). Why the estimate reads the clock late was not measured; the double
  spacing of the rule lowers coupling below that at which the capacitance was fitted.
- At global route of 811f053 the west band's two clock branches spread 162 and 85 ps against 37
  and 35 ps at the tree stage, with the lane registers that launch the worst paths as the latest
  sinks. That edge needed branches of its own (d840085).
- The ECO round's detailed routing works over the whole die, about 15 minutes a pass at 14
  threads. In the release it routed two nets, found 154 violations across the die in its first
  pass, stopped on a pin without access point on a net it had not touched, ran again and ended
  with 48 M2 spacing markers beside the clock tap buffers, where the clock rule's double spacing
  meets the rails (67 minutes). Sign-off judges the LEF's spacing and passes them. Why the first
  pass finds violations away from the changed nets was not found.
- The partition views' input constraints are scalars read at an ideal transition. Before the
  input pins had a slew limit (62e6580), flat timing read 172 ps worse across the boundary than
  sign-off (912 ps into `drain_addr[6]` at 6f13099). A transition under the limit still costs time
  that only the flat check sees. The flat check references port budgets to the mean arrival of the
  flat design, partitions included, and at 16f3458 read -0.3 ps on a path that sign-off passes by
  26.6 ps.
- The route stage's clock balance can only take delay buffers away from a late branch.
- Signal slew passes with little room in the release: 317.9 ps at SS on `place19666/A` (limit
  320). Clock slew reads 36.7 ps at TT (limit 60) with the tree's leaves split to 40 um. The
  route stage moves long vertical runs to M7 (651 nets in the release), which cost detailed
  routing 61,322 violations in its first pass, mostly on M6, V6 and M7, before it converged. The
  cause of one M4 spacing that sign-off found at 9672ad1, and detailed routing did not, was not
  found.
- The route stage's hold repair meets hold in its own estimate and misses on the closed routes
  (+15.0 against -47.0 ps at FF at 51499a2). Rounds of repair on the closed routes follow since
  d72dbd0, but the cause was not found.
- One staging register per lane bit drives both bands and the merge's tap. Copies for each band
  passed the bench but read -189.7 ps placed, and would need a lane stage of their own
  (runs/lz_cluster_route5.rst).
- The trunk and branches are routed at the minimum width with double spacing since 4b10f13, where
  the cluster architecture and design review finding 8 asked for double width. Triple width, the
  nearest that the rules allow (M6.W.3, M7.W.3 forbid even multiples), was read by extraction
  as minimum-width wire anyway (runs/lz_cluster_clock_balance.rst).
- The static drop passes with little room, 2.34% on VSS against 2.4% (16.4 mV at `engine_0`),
  since the solver draws each partition's current from one M7 strap.
- `make signoff` from an empty build folder takes 4.6 hours at 14 threads (release run), 2.2 of
  them in the top's route stage and 1.1 in its ECO round. It has run from an empty folder twice,
  at f3559f8 and at the release. On a machine of 15 cores at 2.0 GHz the partition's route stage
  took 1,679 s at the same thread count against 729 s in the release run
  (runs/lz_engine_priming.rst), so the whole target would take about ten hours there.
- The core reset synchronizer and stretcher stand in the centre channel, not the west band, so
  that the stretcher's next state reaches the ingress and the egress in one cycle. They and a few
  other registers there have a clock branch of their own.
- The flow leaves paths from `test_mode` untimed, where sign-off holds it by case analysis in both
  modes. The cluster bench asserts that it only changes while `rst_n` is low.
- The partitions' scan inputs are listed as a static crossing in the functional mode, which
  sign-off takes on the reason alone.
- Two mutants of the engine survive and are argued equivalent, not proved (a busy term in the
  match length unit and a lookahead stream slot). Sign-off's proof stops at 8 cycles.
- Seven mutants survived the cluster bench. The `rounds` and `egress_reset` runs kill three. Three
  are argued equivalent, not proved: the register block's read data also loading on writes, the
  output buffer's chip enable held high, and the packer's extra zero word after a token that ends
  on a word boundary. The seventh, engine 6's lookahead `loads_done` inverted, delayed the engine's
  first lookup by a cycle or two a block. The engine bench now checks `fetch_credit` against the
  block phases, and the cluster's `rounds` run compares every egress cycle with the engine clocks
  gated and running, which kills it (runs/lz_cluster_mutants.rst; bench, coverage and mutants
  only, gate-level runs not made). The cluster bench has 12 runs, the most that sign-off takes.
- Two faults of the top passed every CI test at 3f62ea8: lane A never issuing a read (the
  workload fell to 6.195 bytes a cycle, which only sign-off's goal judged) and the ingress drop
  strobe without its reset (a core reset at one edge left `DROPPED` at 1). The workload run now
  fails below 6.2, the burst run ends with a stream of raw blocks held to 6.2, and the partial
  run resets the core at eight edges around a dropped block. Fault rows `lane_a_idle` and
  `dropped_unreset` plant both (runs/lz_cluster_bench_faults.rst). These runs postdate the
  release's sign-off and have run at gate level on the synthesized netlists only. A fault that
  slowed lane A less would still pass: the two means stand 3.9% and 5.0% above 6.2.
- The partition's `rst_n` input still carries one hold delay cell after its minimum input delay
  of 30 ps, and the top's input ports carry two HB4xp67 each after the tree stage, which set the
  top's tree margin. Flat timing across the boundary passes in the release with no hand-set figure
  in the flow (+74.2 ps setup at SS, +21.0 ps hold at FF).
- `test_mode` and `scan_en` are never high in the functional bench runs. Shift is covered only by
  the scan shift check.
- CI's early run of the top reads no engine Liberty, so paths into and out of the engines are
  judged only at placement.
- The stage margin check reads the sign-off report, so it cannot be a fault row of the sign-off
  run that writes the report. It was seen failing on a bad input by hand only.
- The faults check takes no row on a goal, so the priming goal was seen failing on a slowed copy
  (checks/faults/slow_priming_unchecked.patch) by hand only (runs/lz_engine_priming.rst).
- The clock cell lists that the technology set-up writes are read by no stage. The rule on clock
  cells is held by the tree's buffer settings and by the cell-use check.

## Test

CI runs

    bash .ci/run

It installs make and python3 with apt-get, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, takes `lz_engine` through global placement
(`make ci-place`) and runs `signoff run --early` on it, holds the placed engine to the floorplan
and scan targets (`flow/check_floorplan.py lz_engine`), synthesizes the top (`make ci-synth-top`)
and runs `signoff run --early` on its netlist. It prints `N passed, N failed`, fails on any failed
step, and takes about 16 minutes on four cores (`CI_CORES`). `make signoff` builds every level from
a clean build folder to GDS, runs both sign-off runs and the own checks, and takes hours. `make handoff` then
writes the hand-off views of both levels from their final databases and reads them back. The
stages, settings and flow figures are described in Implementation flow, in `doc/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys
with `read_slang`, KLayout, Icarus Verilog, Verilator 5, Python 3 (with numpy for `make rc`) and
make. The ASAP7 platform is read in place under `$FLOW_HOME/platforms/asap7`.

## Folders

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (specification, floorplan and clocking), the interface specification, the integration notes, the implementation flow manual and the design review table |
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking testbenches of both levels and the SRAM simulation models |
| `model/` | Python reference model with decoder, and `make_cases.py`, which writes `tests/cases/` |
| `tests/cases/` | test inputs that the project writes |
| `constraints/` | SDC by level and mode (`func`, `shift`, scan ports) |
| `flow/` | technology set-up, stage scripts, level settings and floorplan scripts |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, insertion and skew, utilization and channels, RC correlation, stage margins, cell use |
| `signoff/` | sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `runs/` | run table, build history, run records and layout pictures |
