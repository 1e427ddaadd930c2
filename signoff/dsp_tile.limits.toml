# dsp_tile: the specification's limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of about 51,000 cells
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift clock on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# north edge, fabric port, the router abuts
[[timing.port]]
name = ["fab_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# west edge, event, interrupt and halt lines from across the die
[[timing.port]]
name = ["evt_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# south edge, scan and BIST pins, 40% of the 10 ns shift period
[[timing.port]]
name = ["scan_*", "bist_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock and reset pins
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func", "bist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 64-tap FP32 FIR over 256 samples
[[goal]]
figure = "bench_fir_macs_per_cycle"
min = 1.9


# outline frozen at RTL freeze: die 162.00 x 125.28 um, 1.3:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 20290
max = 20300
