# Corer-SMX top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift and slow capture
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West data input from the gather engine
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East data output to the feature-interaction array
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 10

# North control port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput at full rate, segments of four or more
[[goal]]
figure = "bench_stats_elements_per_cycle"
min = 16.0

[[goal]]
figure = "bench_normalize_elements_per_cycle"
min = 16.0

[[goal]]
figure = "bench_backward_pairs_per_cycle"
min = 8.0

[[goal]]
figure = "bench_gradient_pairs_per_cycle"
min = 8.0

# Element latency in normalize and gradient, every lane of every run
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# Outline at RTL freeze, strip of about 6:1
[[goal]]
figure = "die_area_um2"
max = 195000
