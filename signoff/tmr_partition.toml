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
