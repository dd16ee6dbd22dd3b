# Paisley-SSW core partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 44000                      # twice the core's estimate of 22,000

[limits]
ir_drop_pct = 0.9                  # the partition's share of the 3% per rail; the top has 2.1

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
