include = "signoff/tmr_partition.limits.toml"
name = "tmr_partition-$rev"
design = "designs/tmr_partition_warn.json"

[vars]
rev = "warn"
# the routed database that is signed off: 7_skew after the hold ECO, the SLVT swaps, the
# slew repair and the useful-skew stage (eco/warn.mk), or a stage before them
stage = "7_skew"

[files]
synth = "build/$rev/tmr_partition/results/1_2_yosys.v"
odb = "build/$rev/tmr_partition/results/$stage.odb"
gds = "build/$rev/tmr_partition/results/$stage.gds"

# The kit's timing with the internal power scaled to the specification's
# 1.5 mW a macro at full sweep, built by the root Makefile
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = "build/$rev/tmr_partition/memory/fakeregfile_64x64.lib"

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

# The warning revision is placed on the signed-off base layout. Its standard
# cells are placed afresh, so only the outline and the pins are compared here.
# The macros, rows and supply grid are compared by scripts/check_frozen_floorplan.py
# (make warn-partition-frozen), since the placement item would count every
# standard cell as moved.
[frozen]
start = "build/base/tmr_partition/results/7_eco.odb"
keep = ["pins", "pin_order", "outline"]
reason = "outlines, pin positions and macro placement are frozen across the final RTL drop"

# Cells that the drop adds at synthesis, against the 23,090 of the base in run p7.
# Specification of tmr_store, Floorplan: the drop adds about 2,200 cells.
[[goal]]
figure = "warn_cells_added"
value = "synth_cells - 23090"
max = 2200

# Specification of tmr_store, Floorplan: 55% with the drop, in the frozen outline
[[goal]]
figure = "utilisation_pct"
max = 55.0
