# Paisley-SSW top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 2.1                  # the top's share of the 3% per rail; each partition has 0.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Port budgets

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Goals read from the testbench

[[goal]]
figure = "bench_circuit_latency_cycles"
max = 10

[[goal]]
figure = "bench_egress_beats_per_cycle"
min = 16.0

# Outline at RTL freeze: the 2:1 die that holds the partitions at their
# starting 53% utilization under the 12 um channel rule, 329.94 x 164.97 um
# (the width of the four-slice row, 611 rows tall)

[[goal]]
figure = "die_area_um2"
max = 54431
