# Rognac-RTU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# fabric clock, AHB-Lite
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.033]

# both clocks in scan shift
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# node-cache ports, 40% of the core period
[[timing.port]]
name = ["nc*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# triangle ports, 45% of the core period
[[timing.port]]
name = ["tri*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ray in and result, 50% of the core period
[[timing.port]]
name = ["ray_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite, 40% of the fabric period
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# two node visits per cycle, the node-cache ports' limit, sustained in the workload
[[goal]]
figure = "bench_node_visits_per_cycle"
min = 1.95

# slots of a killed ray free at the dispatcher within 9 cycles of its hit result
[[goal]]
figure = "bench_kill_reclaim_cycles_max"
max = 9
