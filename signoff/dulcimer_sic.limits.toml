kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "grid_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_detect_cycles"
max = 32800

[[goal]]
figure = "bench_cancel_cycles"
max = 4200

[[goal]]
figure = "bench_cancel_redetect_cycles"
max = 37000

# Outline fixed at RTL freeze: 54% starting utilization at 1.6 to 1 (die 278.7 um by 175.0 um)
[[goal]]
figure = "die_area_um2"
min = 48700
max = 48780
