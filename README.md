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

![placed lz_cluster](runs/lz_cluster_place.png)

The placed top: twelve staging banks in the west band, the eight `lz_engine` copies in two rows
(north R0, south MX), and the bands and the east band between and around them
(runs/lz_cluster_placement.rst). The routed partition is in runs/lz_engine_route.png.

## Status

**Not signed off.** The partition passes its own sign-off, and the top is placed but not yet
built further.

- `lz_engine`: `signoff run signoff/lz_engine.toml` gives SIGNOFF PASS on the build of 3987884
  (engine RTL unchanged since 75040af), recorded in runs/signoff.csv. Of the project's own checks
  on it, scan shift, four-state reset, stage margins and cell use pass. The wire capacitance used
  before routing misses its correlation target, and that stands in signoff/pending.
- `lz_cluster`: placed at f118467 with the engine's signed-off views. Functional setup at SS is
  -240.6 ps on one path group (the tag table read in the merge) against the -47 ps aim, so the
  top's RTL is not yet at the placed-timing target. Its clock tree, routing, GDS and sign-off run
  have not been done, so every layout and timing check of the top stands open in signoff/pending,
  as do the flat timing, flat insertion and skew, and top scan shift checks.
- The locked planned sizes (`cells`) read 48,000 for the partition and 28,000 for the top, twice
  the 24,000 and 14,000 of the partition hand-off sheet. The sheet's figures were used to set
  `MATCH_BYTES` and the outline.

Known weaknesses, each found by reading reports or code and not yet worked:

- The top's `core_reset_next` reaches `m_axis_tvalid` in the east band as a combinational net from the west band. It was not among the failing placed paths.
- The engine's `rst_n` input path carries two large hold delay cells (about 220 ps) on its way to the hash table's reset.
- `test_mode` and `scan_en` high are never simulated in the functional bench runs; shift is covered only by the scan shift check.
- CI's early run of the top reads no engine Liberty, so paths into and out of the engines are judged only at placement.
- The flat clock check's bad-input case (a delayed engine clock) is weak, because the clean case cannot pass before the top's tree exists.

Figures below come from the commits named with them. The benches and CI ran on f118467.

## Targets and results

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Core clock, partition | 943 ps at SS, extracted, 5% OCV | setup +40.6 ps, hold +10.7 ps (FF), SIGNOFF PASS | `signoff run signoff/lz_engine.toml`, 3987884 |
| Core clock, top | 943 ps at SS | placed, functional: -240.6 ps, 9 endpoints in one group | `make LEVEL=lz_cluster place`, f118467 (runs/lz_cluster_placement.rst) |
| Throughput | at least 6.2 bytes a cycle | 6.439 | `lz_cluster_tb +test=workload`, f118467 |
| Priming, first tail word to first lookup | at most 1,040 cycles | 1,031 | `lz_engine_tb`, FIGURE priming_cycles |
| Lookup chain | at most 9 cycles | 9, checked by an RTL assertion in every run | rtl/lz_engine.sv |
| Partition cells | about 24,000 | 21,535 synthesized, 25,072 placed (`MATCH_BYTES` = 24) | engine sign-off run, 3987884 |
| Top cells | about 14,000 | 25,357 synthesized, 31,027 placed | f118467 |
| Partition utilization | 53% | 52.8% routed | engine sign-off run |
| Channels between partitions | at most 12 um | 10.26 to 10.37 um | `flow/check_floorplan.py lz_cluster`, f118467 |
| Clock insertion | at most 595 ps, flat | not measured flat; partition 158/168/182 ps (min/mean/max) at SS, trunk 276 ps to the partition pins at placement | runs/lz_engine_closure.rst, `trunk_latency.rpt` |
| Clock skew | at most 100 ps, flat | not measured flat; partition 24 ps at SS | runs/lz_engine_closure.rst |
| SLVT share | at most 25% | 1.2% of partition cells | `make check-cells-lz_engine` |
| Clock-net cells, delay cells | x2 and up; HB only from hold repair | pass | `make check-cells-lz_engine` |
| Static IR drop | 0.6% in the partition, 2.4% at the top | 0.39% (partition); top not run | engine sign-off run (estimate: typical-only SRAM models) |
| RC before routing against extraction | mean within 5%, 90% of nets within 15% | R -0.9%, 100%; C +0.2%, 68.7% (miss) | `make check-rc-lz_engine` |
| Stage setup margins | 80, 40, 25 ps; sign-off within 25 ps of clock tree | 80.5, 54.2, 40.3 ps; sign-off 40.6 ps | `make check-margins-lz_engine` |
| Scan chains | at most 700 flops, one clock | partition 8 chains, longest 558, shift passes; top 10 chains, longest 598, not yet shifted | `make check-scan-lz_engine`, floorplan check |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6 | engine sign-off run |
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
| `make cts route finish gds` | clock tree, routing, fill and the GDS (partition) |
| `make views VIEW_SOURCE=final` | LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make checks` | the project's own checks (`checks/checks.mk`) |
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
