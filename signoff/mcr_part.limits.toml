kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[limits]
size_ratio = 1.0
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[goal]]
figure = "bench_copy_rate"
min = 0.9

[[goal]]
figure = "bench_max_hop_cycles"
max = 4

# outline frozen at RTL freeze: die 122.688 x 133.92 um
[[goal]]
figure = "die_area_um2"
min = 16430.0
max = 16431.0
