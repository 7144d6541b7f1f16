kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "rearm_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "expiry_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rxbus_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_rearm_per_cycle"
min = 1.0

[[goal]]
figure = "bench_expiry_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sweep_cycles"
max = 128

# outline frozen at RTL freeze: 500 x 312.5 um, 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 156250.0
