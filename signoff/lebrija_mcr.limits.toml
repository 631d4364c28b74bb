# Lebrija-MCR sign-off limits, from the specification
kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 84,000 cells
cells = 168000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64      = 3.0
macro_mw.fakeregfile_128x64  = 4.0

# Clocks: uncertainty is [hold, setup], setup 3% of each period
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.3334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "xlat_clk"
modes          = ["func"]
period_ns      = 2.6667
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports: budgets outside the block, from the mean clock arrival
[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "copy_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "xlat_*"
modes     = ["func"]
input_ns  = [0.0, 1.200]
output_ns = [0.0, 1.200]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency of the sustained all-hit workload
[[goal]]
figure = "bench_copy_rate_pct"
min    = 99.0

[[goal]]
figure = "bench_first_copy_cycles"
max    = 9

# Outline fixed at RTL freeze: 63% starting utilization in a 1.6:1 rectangle,
# core 310.176 x 194.400 um in a die of 312.336 x 196.560 um
[[goal]]
figure = "die_area_um2"
max    = 61393.0
