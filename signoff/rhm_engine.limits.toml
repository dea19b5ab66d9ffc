kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0

[timing]
max_delay_ns = 1.25

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scheduler
[[timing.port]]
name = "act*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "drfm*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# controller data path
[[timing.port]]
name = "fill*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# register port
[[timing.port]]
name = "reg*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput on hits and hit latency
[[goal]]
figure = "bench_split_bank_rate_pct"
min = 100

[[goal]]
figure = "bench_same_bank_rate_pct"
min = 50

[[goal]]
figure = "bench_hit_drfm_latency_cycles"
max = 9

# outline: 52% starting utilization over the L at the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 41700
max = 42540
