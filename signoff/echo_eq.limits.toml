kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.1145
uncertainty_ns = [0.05, 0.274]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 18.229
uncertainty_ns = [0.05, 0.547]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 4.10]
output_ns = [0.0, 4.10]

[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 4.10]
output_ns = [0.0, 4.10]

[[timing.port]]
name = "dem_*"
modes = ["func"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]

[[timing.port]]
name = "rem_*"
modes = ["func"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.30]
output_ns = [0.0, 7.30]

[[goal]]
figure = "bench_symbol_cycles"
max = 49536

[[goal]]
figure = "die_area_um2"
max = 4150000
