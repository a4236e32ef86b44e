kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_records_per_kcycle"
min = 200

# Outline at RTL freeze: 62% utilization, about twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 25913.0
max = 25914.0
