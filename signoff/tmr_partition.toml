include = "signoff/tmr_partition.limits.toml"
name = "tmr_partition-$rev"
design = "designs/tmr_partition.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/tmr_partition/results/1_2_yosys.v"
odb = "build/$rev/tmr_partition/results/6_final.odb"
gds = "build/$rev/tmr_partition/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/tmr_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tmr_partition/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# every partition input goes straight to a flop and every output comes from
# one, so each side of the boundary gets half the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
