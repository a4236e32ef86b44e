kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x256 = 4.0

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

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_records_per_kcycle"
min = 800

# Outline at RTL freeze: the 2 x 2 partition array with its channels and the north strip
[[goal]]
figure = "die_area_um2"
min = 177849.0
max = 177851.0
