kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# host stream clock, asynchronous to clk
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.03]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# host stream
[[timing.port]]
name = "host_in_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "host_out_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

# status
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# the top's share of the 2% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW counted for each SRAM, on top of what its Liberty states
[power]
macro_mw.fakeram_256x64 = 2.0

# sustained workload, average degree 8
[[goal]]
figure = "bench_sweep_cycles"
max = 160
