kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.6

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "die_area_um2"
max = 14165

[[goal]]
figure = "bench_max_priming_cycles"
max = 1040
