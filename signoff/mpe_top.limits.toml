# Bobolink-MPE top: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic is 16,000 cells; the bar is set at twice that
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west edge: operand stream and command channel
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east edge: result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# south edge: APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# top share of the 2% static drop; each partition has the rest
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained rate of the workload run: 64 MACs a cycle with LANES = 4
[[goal]]
figure = "bench_macs_per_cycle"
min = 63.9

# last operand beat to accumulators written, fixed by the core's scoreboard
[[goal]]
figure = "bench_max_operand_latency_cycles"
max = 14

# drain command to first result beat, fixed by the core's scoreboard
[[goal]]
figure = "bench_max_drain_latency_cycles"
max = 9

# outline at RTL freeze: die 500 x 232 um
[[goal]]
figure = "die_area_um2"
max = 116000
