include = "signoff/lz_engine.limits.toml"
design = "designs/lz_engine.json"

[files]
synth = "build/lz_engine/synth.v"
odb = "build/lz_engine/final.odb"
gds = "build/lz_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lz_engine_func.sdc", "constraints/lz_engine_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lz_engine_shift.sdc", "constraints/lz_engine_scan.sdc"]

# every input but the test ports leaves a register in the top's bands, whose earliest arrival
# the plan takes from the top's distribution at FF (plan, Timing budgets)
[[timing.port]]
name = "rst_n"
input_ns = [0.030, 0.566]
modes = ["func"]

[[timing.port]]
name = "cfg_gate_en"
input_ns = [0.030, 0.566]
modes = ["func"]

[[timing.port]]
name = "lane_*"
input_ns = [0.030, 0.566]
modes = ["func"]

[[timing.port]]
name = "drain_*"
input_ns = [0.015, 0.566]
modes = ["func"]

[[timing.port]]
name = "rst_n"
input_ns = [0.030, 6.0]
modes = ["shift"]

[[timing.port]]
name = "cfg_gate_en"
input_ns = [0.030, 6.0]
modes = ["shift"]

[[timing.port]]
name = "lane_*"
input_ns = [0.030, 6.0]
modes = ["shift"]

[[timing.port]]
name = "drain_*"
input_ns = [0.015, 6.0]
modes = ["shift"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.707]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset synchronizer for test_mode to bypass, and keeps the port so that every partition has the same test interface"

[[fault]]
name = "scan_enable_open"
build = "python3 checks/faults/plant.py scan_enable build/lz_engine/final.v"
command = "make check-scan-lz_engine CHECK_THREADS=4"
says = "the simulation disagrees with the netlist"
needs = ["build/lz_engine/final.v"]

[[fault]]
name = "stat_raw_unreset"
patch = "checks/faults/unreset_stat_raw.patch"
command = "make check-reset-lz_engine"
says = "FAIL stat_raw: unknown"
needs = ["build/lz_engine/synth.v"]

[[fault]]
name = "clock_delay_cell"
build = "python3 checks/faults/plant.py delay_cell build/lz_engine/final.v"
command = "make check-cells-lz_engine"
says = "1 not named hold* by hold repair"
needs = ["build/lz_engine/final.v", "build/lz_engine/synth.v"]

[[fault]]
name = "priming_slowed"
patch = "checks/faults/slow_priming.patch"
fails = "bench:run/test=primed"
