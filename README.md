# Kilkeel-LZC

Kilkeel-LZC is the LZ77 compression cluster of a storage accelerator, built on ASAP7 for 943 ps
(1.06 GHz) at the slow corner (SS, 0.63 V, 100 C). It takes 4 KB blocks on a 256-bit AXI4-Stream
ingress, compresses them in eight identical engines, and returns packed tokens (a literal, or a
12-bit offset with a length) on a 256-bit AXI4-Stream egress. A block whose tokens would not make
it smaller leaves raw. Control and statistics are on a 32-bit APB port in its own clock domain.

The design has two levels. The partition `lz_engine` holds one engine (window, four-way hash
table, nine-cycle lookup chain, token packer and a 4 KB output buffer) and is hardened once and
placed eight times. The top `lz_cluster` holds twelve staging banks, the slot allocator, the
priming arbiter with its two read lanes, the output merge, the APB slave and the resets.

![routed lz_cluster](runs/lz_cluster_route.png)

The routed top at 98bfb5d: twelve staging banks in the west band, the eight `lz_engine` copies in
two rows (north R0, south MX), the lanes and return buses in the north and south bands, and the
wires that cross the engines on M7 (runs/lz_cluster_route.rst; the tree stage is in
runs/lz_cluster_cts.png, the placement at de0d21e in runs/lz_cluster_place.png).
The routed partition is in runs/lz_engine_route.png.

## Status

**Not signed off.** The partition passes its own sign-off. The top is routed through to its GDS
with no routing violations and has had its first full sign-off run, which it does not pass: its
clock tree, setup and hold, slew, static drop and scan crossings stand open in signoff/pending.

- `lz_engine`: `signoff run signoff/lz_engine.toml` gives SIGNOFF PASS at d8d6116 (engine RTL
  unchanged since 75040af), recorded in runs/signoff.csv. Of the project's own checks on it, scan
  shift, four-state reset, stage margins and cell use pass, and three of them are shown failing
  on a planted fault by sign-off's `faults` check. The wire capacitance used before routing misses
  its correlation target, and that stands in signoff/pending.
- `lz_cluster` at 98bfb5d through make (the route stage's detailed part run from its saved global
  route database, runs/lz_cluster_route.rst): functional setup at SS +80.1 ps placed and +38.9 ps
  after the tree; global routing ends with no overflow, since the router now keeps M7 open over
  the engines; detailed routing ends with no violations. Extracted, sign-off reads setup -162.2 ps
  at SS and hold -37.5 ps at TT, and flat across the hierarchy the latest clock sink is 762 ps at
  SS (limit 595) with 224 ps of skew (limit 100). The clock's trunk and branches were routed on M4
  and M5, not M6 and M7, and the branches were balanced against the tree stage's estimate. The
  static drop is 4.6% on VDD and 5.0% on VSS at the engines (limit 2.4%). DRC finds the clock
  trunk's double width on vertical M6 (M6.W.3) and the bump pins wider than M9's 2 um (M9.W.5). Scan shift passes
  through all 74 chains of the routed netlists, the four-state reset check and cell use pass, and
  routing, LVS, gate-level simulation, equivalence, power and the placement checks pass in
  sign-off. The ECO round on the routed database (`make eco`) stopped on its first run
  (RSZ-0074) and is held off (`ECO =` in flow/lz_cluster.mk).
- The locked planned sizes (`cells`) read 48,000 for the partition and 28,000 for the top, twice
  the 24,000 and 14,000 of the partition hand-off sheet. The sheet's figures were used to set
  `MATCH_BYTES` and the outline. The top's 37,048 cells at global route are over both.

Known weaknesses, each found by reading reports or code and not yet worked:

- The clock trunk, root and band branch nets, which carry the double-width rule for M6 and M7, lie
  on M4 and M5 (the root's net 252 um on M4), since the clock layer range is M4 to M7; the tree
  reads about 70 ps later at global route than at the tree stage, and later still extracted. A
  global route with the clock range M6 to M7 read the tree about 100 ps faster but its branches
  60 ps apart, since they were balanced against the M5 estimate; routing the clock on M6 and M7
  and balancing against that was not tried through the flow.
- The worst path at global route is a staging bank's read address from the arbiter, with four
  hold cells (about 640 ps) that hold repair put there against the estimated clock.
- The top's detailed routing had 14,879 violations after its first pass, more than its size
  suggests, and took 56 minutes; where the first violations lay was not read.
- The scan SDC budgets every scan port against `clk`, so in shift mode the apb chain's ports
  (`scan_in[73]`, `scan_out[73]`, on `pclk`) read -3.9 and -3.4 ns.
- The RTL is not frozen, and `make signoff` has not been run end to end; the top's sign-off run
  at 98bfb5d was run by hand on the make-built layout.
- The ECO round stops in setup repair with RSZ-0074 (no tree from the global routes read back for
  a net) on the routed top, so the stage is written but has never finished.
- The core reset synchronizer and stretcher stand in the centre channel rather than the west band,
  so that the stretcher's combinational next state reaches the ingress and the egress in one
  cycle. They and the few other registers there are clocked by a branch of their own.
- The flow leaves paths from `test_mode` untimed (sign-off holds it by case analysis in both
  modes); the cluster bench asserts that it only changes while `rst_n` is low.
- Two mutants of the engine survive and are argued equivalent (a busy term in the match length
  unit and a lookahead stream slot), not proved; sign-off's proof stops at 8 cycles.
- The engine's `rst_n` input path carries two large hold delay cells (about 220 ps) on its way to the hash table's reset.
- `test_mode` and `scan_en` high are never simulated in the functional bench runs; shift is covered only by the scan shift check.
- CI's early run of the top reads no engine Liberty, so paths into and out of the engines are judged only at placement.
- The stage margin check reads the sign-off report, so it cannot be a fault row of the sign-off run that writes that report; it was seen failing on a bad input by hand only.

Figures below come from the commits named with them.

## Targets and results

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Core clock, partition | 943 ps at SS, extracted, 5% OCV | setup +41.2 ps, hold +10.5 ps (FF), SIGNOFF PASS | `signoff run signoff/lz_engine.toml`, d8d6116 |
| Core clock, top | 943 ps at SS | sign-off (extracted): setup -162.2 ps at SS, hold -37.5 ps at TT (miss); flow: +80.1 ps placed, +38.9 ps after the tree, -124.8 ps at global route | `signoff run signoff/lz_cluster.toml` and `make LEVEL=lz_cluster route`, 98bfb5d (runs/lz_cluster_route.rst) |
| Throughput | at least 6.2 bytes a cycle | 6.439 | `lz_cluster_tb +test=workload`, 8382fab |
| Priming, first tail word to first lookup | at most 1,040 cycles | 1,031 | `lz_engine_tb`, FIGURE priming_cycles |
| Lookup chain | at most 9 cycles | 9, checked by an RTL assertion in every run | rtl/lz_engine.sv |
| Partition cells | about 24,000 | 21,535 synthesized, 25,073 placed (`MATCH_BYTES` = 24) | engine sign-off run, de0d21e |
| Top cells | about 14,000 | 25,466 synthesized, 31,234 placed, 37,048 at global route | e68e2f8 |
| Partition utilization | 53% | 52.8% routed | engine sign-off run |
| Channels between partitions | at most 12 um | 10.26 to 10.37 um | `flow/check_floorplan.py lz_cluster`, de0d21e |
| Clock insertion | at most 595 ps, flat | top flat: 762.0 ps at SS, 644.4 at TT, 578.1 at FF (miss); partition alone 158/168/183 ps (min/mean/max) at SS | `make check-clock-tree`, 98bfb5d; runs/lz_engine_closure.rst |
| Clock skew | at most 100 ps, flat | top flat: 224.4, 194.2, 176.8 ps at SS, TT, FF (miss); partition alone 24 ps at SS | `make check-clock-tree`, 98bfb5d; runs/lz_engine_closure.rst |
| SLVT share | at most 25% | 1.2% of partition cells, 1.3% of top cells | `make check-cells-lz_engine`, `make check-cells-lz_cluster` (98bfb5d) |
| Clock-net cells, delay cells | x2 and up; HB only from hold repair | pass at both levels | `make check-cells-lz_engine`, `make check-cells-lz_cluster` (98bfb5d) |
| Static IR drop | 0.6% in the partition, 2.4% at the top | 0.39% (partition); top 4.64% VDD, 4.99% VSS (miss) | engine sign-off run (estimate: typical-only SRAM models); top sign-off run, 98bfb5d |
| RC before routing against extraction | mean within 5%, 90% of nets within 15% | R -0.9%, 100%; C +0.2%, 68.7% (miss) | `make check-rc-lz_engine` |
| Stage setup margins | 80, 40, 25 ps; sign-off within 25 ps of clock tree | 80.5, 54.2, 41.3 ps; sign-off 41.2 ps | `make check-margins-lz_engine` |
| Scan chains | at most 700 flops, one clock | partition 8 chains, longest 558, shift passes; top 74 chains through the engines, longest 658, shift passes on the routed netlists | `make check-scan-lz_engine`, `make check-scan-lz_cluster`, 98bfb5d |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6; top globally routed on M2 to M7, with M8 given no capacity | engine sign-off run; top route stage, 98bfb5d |
| Port budgets | 400 / 380 ps, APB 4.5 ns | in the SDC, passing `signoff --early` on the top | CI |

## Use

The test command, as CI runs it:

    bash .ci/run

It installs what it needs, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
takes `lz_engine` through global placement (`make ci-place`), runs `signoff run --early` on the
placed engine and on the top's synthesized netlist, and holds the placed engine to the floorplan
and scan targets (`flow/check_floorplan.py`). It prints `N passed, N failed` and takes about 16
minutes on four cores.

The flow is driven by make, one Tcl script per stage, with a database saved after each:

| Target | Stage |
| --- | --- |
| `make tech` | Liberty, LEF, tracks, per-layer RC and cell lists from the installed platform |
| `make synth` | Yosys synthesis of `LEVEL` (`lz_engine` by default, or `LEVEL=lz_cluster`) |
| `make floorplan pdn` | outline, macros, pins, taps and power grid |
| `make global_place place` | scan flops, chains by location, placement and repair |
| `make cts route finish gds` | clock tree, routing, fill and the GDS |
| `make eco` | one round of timing repair and rerouting on the routed database, read by `finish` (the top, `ECO = 1`) |
| `make views VIEW_SOURCE=final` | LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make checks` | the project's own checks (`checks/checks.mk`) |
| `make faults` | each of the top's own checks on a copy with one planted fault, passing only when the check fails |
| `make signoff` | every level from a clean build, then `signoff run` and the own checks |

A stage runs again only when the content of its inputs or settings changes. Runs use a fixed
thread count so that they repeat exactly.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at
both levels signs the design off. It also needs OpenROAD, Yosys (with `read_slang`), KLayout,
Verilator 5, Icarus Verilog, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
read in place.

## Contents

| Folder | What it holds |
| --- | --- |
| `doc/` | the plan (specification, floorplan and clocking), the interface specification, the design review table |
| `rtl/` | SystemVerilog, one module per file; SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking testbenches of both levels and the SRAM simulation models |
| `model/` | Python reference model with decoder; `make_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, scan ports) |
| `flow/` | technology set-up, stage scripts, level settings and floorplan scripts |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, insertion and skew, utilization and channels, RC correlation, stage margins, cell use |
| `signoff/` | sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `runs/` | run table, run records and layout pictures |
