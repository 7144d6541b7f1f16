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

# outline frozen at RTL freeze: 109.512 x 122.580 um, 51.3% utilization in the base revision
[[goal]]
figure = "die_area_um2"
max = 13424.0
