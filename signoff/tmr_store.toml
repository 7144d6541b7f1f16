include = "signoff/tmr_store.limits.toml"
name = "tmr_store-$rev"
design = "designs/tmr_store.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/tmr_store/results/1_2_yosys.v"
odb = "build/$rev/tmr_store/results/6_final.odb"
gds = "build/$rev/tmr_store/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "tmr_partition"
lef = "build/$rev/tmr_partition/results/tmr_partition.lef"
gds = "build/$rev/tmr_partition/results/6_final.gds"
lib = { slow = "build/$rev/tmr_partition/views/tmr_partition_slow.lib", fast = "build/$rev/tmr_partition/views/tmr_partition_fast.lib", typical = "build/$rev/tmr_partition/views/tmr_partition_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/tmr_store/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tmr_store/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "pins asynchronous to both clocks, each caught by its own reset synchronizer"

# functional ports keep their budgets while scan shifts
[[timing.port]]
name = "rearm_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "expiry_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rxbus_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
