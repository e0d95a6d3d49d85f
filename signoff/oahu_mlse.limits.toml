# Oahu-MLSE limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# clk_core
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clk_reg
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Channelizer input, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Decided bits, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained 160-stream workload
[[goal]]
figure = "bench_throughput_msym_s"
min = 160

# Outline fixed at RTL freeze: 52% utilization at the first placement
[[goal]]
figure = "die_area_um2"
max = 40106
