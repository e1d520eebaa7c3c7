include = "signoff/lz_cluster.limits.toml"
design = "designs/lz_cluster.json"
patience = 4.0

[files]
synth = "build/lz_cluster/synth.v"
odb = "build/lz_cluster/final.odb"
gds = "build/lz_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lz_cluster_func.sdc", "constraints/lz_cluster_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lz_cluster_shift.sdc", "constraints/lz_cluster_scan.sdc"]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "lz_engine"
lef = "build/lz_engine/views/lz_engine.lef"
gds = "build/lz_engine/final.gds"
lib = { slow = "build/lz_engine/views/lz_engine_ss.lib", typical = "build/lz_engine/views/lz_engine_tt.lib", fast = "build/lz_engine/views/lz_engine_ff.lib" }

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
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the two low address bits select nothing"

# the synchronizers are named by their first stages, since synthesis names each source register
# after whichever of its nets it keeps
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["registers.request_synchronizer.stage_first", "apb.acknowledge_sync.stage_first", "apb.reset_sync.stage_first"]
reason = "the apb request, its acknowledge and the core-in-reset status each pass a two-flop lz_sync synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb.address", "apb.write", "apb.write_data"]
reason = "address and write data stay stable while the synchronized request selects them"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_data"]
to = ["apb.captured"]
reason = "read data stays stable while the synchronized acknowledge selects it"

# shift mode gets no entry for the test_mode reset bypass, because the crossing search skips a mode
# that holds every scan enable high, so such an entry would match nothing
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each asynchronous reset enters its own two-flop synchronizer"

# In func, the SDC cuts setup from the scan inputs, so the crossing search takes them as
# asynchronous; the partitions' scan inputs are passed straight to the engines' scan_in pins,
# which feed only scan muxes that scan_en holds on their functional inputs in this mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["engine_*.scan_in"]
modes = ["func"]
reason = "scan data: in func scan_en is held low, so the partition scan inputs reach no functional register; shift mode times them against clk"

# the project's own checks of the top, each failing on one planted fault
[[fault]]
name = "engine_scan_enable_open"
build = "python3 checks/faults/plant.py scan_enable build/lz_engine/final.v"
command = "make check-scan-lz_cluster CHECK_THREADS=4"
says = "the simulation disagrees with the netlist"
needs = ["build/lz_cluster/final.v", "build/lz_engine/final.v"]

[[fault]]
name = "egress_valid_unreset"
build = "python3 checks/faults/plant.py register_data build/lz_cluster/synth.v 'm_axis_tvalid$'"
command = "make check-reset-lz_cluster"
says = "FAIL m_axis_tvalid: unknown"
needs = ["build/lz_cluster/synth.v", "build/lz_engine/synth.v"]

# the cluster bench, each failing on one planted RTL fault
[[fault]]
name = "lane_a_idle"
patch = "checks/faults/lane_a_idle.patch"
fails = "bench:run/test=burst"

[[fault]]
name = "dropped_unreset"
patch = "checks/faults/dropped_unreset.patch"
fails = "bench:run/test=partial"
