# Corer-SMX tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.5

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze, 48% utilization of the routed cells
[[goal]]
figure = "die_area_um2"
max = 37000
