kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 12000

[[goal]]
figure = "latency_over_window_cycles"
value = "bench_latency_cycles - bench_window_symbols"
max = 40

[[goal]]
figure = "die_area_um2"
max = 205700
