kind = "block"
kit = "asap7"
cells = 55000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.94

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
