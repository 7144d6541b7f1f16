include = "signoff/tmr_store.limits.toml"
name = "tmr_store-$rev"
design = "designs/tmr_store.json"

[vars]
rev = "base"
# the routed database that sign-off reads: 6_final from the flow, or 7_eco after the hold ECO
stage = "6_final"

[files]
synth = "build/$rev/tmr_store/results/1_2_yosys.v"
odb = "build/$rev/tmr_store/results/$stage.odb"
gds = "build/$rev/tmr_store/results/$stage.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "tmr_partition"
lef = "build/$rev/tmr_partition/results/tmr_partition.lef"
gds = "build/$rev/tmr_partition/results/7_eco.gds"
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

# DLLx1 lockup latches of the scan chains, at every partition boundary and at the entry to
# the apb_pclk segment. Each is open while its launching clock is low, so the next segment
# sees the data half a period later and no skew between the two clocks can race it.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching clock is low, placed by flow/tmr_store/scan_stitch.tcl"

# Inputs that the interface contract ignores: byte-address bits 1:0, the protection bits and
# the reserved rearm bits. Every writable register is 16 bits wide, so the upper half of the
# write data and its two strobes have nothing to write.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]", "rearm_data[28]", "rearm_data[29]"]
reason = "ignored by the interface contract, or wider than any register they could write"

# APB bridge: four-phase request and acknowledge, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase handshake of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.command_write", "u_apb_bridge.command_address", "u_apb_bridge.command_data",
  "u_apb_bridge.command_strobe"]
reason = "held by the apb_pclk side while the request is up, and loaded by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_data", "u_apb_bridge.hold_error"]
reason = "held by the core side while the acknowledge is up, and taken by the apb_pclk side only on the synchronized acknowledge"

# The view of tmr_partition gives the type bit of its expiry stream no clock, because the
# base revision ties it low inside the partition
[[crossing]]
scheme = "static"
from = ["u_part*.exp_data[20]"]
reason = "expiry type bit, a constant 0 in the base revision"

# The lockup latch behind the apb_pclk flops of chain 2 feeds the scan input of u_part0. While
# scan_en is low every partition flop takes its D input, so nothing crosses in this mode.
[[crossing]]
scheme = "other"
from = ["scan_lockup_part0_chain*"]
to = ["u_part0.scan_in"]
modes = ["func"]
reason = "scan path into u_part0, unused while scan_en is low"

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

# Bump feed points, written by flow/tmr_store/bump_sources.py
[power]
sources.VDD = [
  ["M9", 10.455, 4.500],
  ["M9", 10.455, 8.500],
  ["M9", 10.455, 12.500],
  ["M9", 10.455, 16.500],
  ["M9", 10.455, 20.500],
  ["M9", 60.455, 4.500],
  ["M9", 60.455, 8.500],
  ["M9", 60.455, 12.500],
  ["M9", 60.455, 16.500],
  ["M9", 60.455, 20.500],
  ["M9", 110.455, 4.500],
  ["M9", 110.455, 8.500],
  ["M9", 110.455, 12.500],
  ["M9", 110.455, 16.500],
  ["M9", 110.455, 20.500],
  ["M9", 160.455, 4.500],
  ["M9", 160.455, 8.500],
  ["M9", 160.455, 12.500],
  ["M9", 160.455, 16.500],
  ["M9", 160.455, 20.500],
  ["M9", 210.455, 4.500],
  ["M9", 210.455, 8.500],
  ["M9", 210.455, 12.500],
  ["M9", 210.455, 16.500],
  ["M9", 210.455, 20.500],
  ["M9", 260.455, 4.500],
  ["M9", 260.455, 8.500],
  ["M9", 260.455, 12.500],
  ["M9", 260.455, 16.500],
  ["M9", 260.455, 20.500],
  ["M9", 310.455, 4.500],
  ["M9", 310.455, 8.500],
  ["M9", 310.455, 12.500],
  ["M9", 310.455, 16.500],
  ["M9", 310.455, 20.500],
  ["M9", 360.455, 4.500],
  ["M9", 360.455, 8.500],
  ["M9", 360.455, 12.500],
  ["M9", 360.455, 16.500],
  ["M9", 360.455, 20.500],
  ["M9", 410.455, 4.500],
  ["M9", 410.455, 8.500],
  ["M9", 410.455, 12.500],
  ["M9", 410.455, 16.500],
  ["M9", 410.455, 20.500],
  ["M9", 460.455, 4.500],
  ["M9", 460.455, 8.500],
  ["M9", 460.455, 12.500],
  ["M9", 460.455, 16.500],
  ["M9", 460.455, 20.500],
  ["M9", 10.455, 54.500],
  ["M9", 10.455, 58.500],
  ["M9", 10.455, 62.500],
  ["M9", 10.455, 66.500],
  ["M9", 10.455, 70.500],
  ["M9", 60.455, 54.500],
  ["M9", 60.455, 58.500],
  ["M9", 60.455, 62.500],
  ["M9", 60.455, 66.500],
  ["M9", 60.455, 70.500],
  ["M9", 110.455, 54.500],
  ["M9", 110.455, 58.500],
  ["M9", 110.455, 62.500],
  ["M9", 110.455, 66.500],
  ["M9", 110.455, 70.500],
  ["M9", 160.455, 54.500],
  ["M9", 160.455, 58.500],
  ["M9", 160.455, 62.500],
  ["M9", 160.455, 66.500],
  ["M9", 160.455, 70.500],
  ["M9", 210.455, 54.500],
  ["M9", 210.455, 58.500],
  ["M9", 210.455, 62.500],
  ["M9", 210.455, 66.500],
  ["M9", 210.455, 70.500],
  ["M9", 260.455, 54.500],
  ["M9", 260.455, 58.500],
  ["M9", 260.455, 62.500],
  ["M9", 260.455, 66.500],
  ["M9", 260.455, 70.500],
  ["M9", 310.455, 54.500],
  ["M9", 310.455, 58.500],
  ["M9", 310.455, 62.500],
  ["M9", 310.455, 66.500],
  ["M9", 310.455, 70.500],
  ["M9", 360.455, 54.500],
  ["M9", 360.455, 58.500],
  ["M9", 360.455, 62.500],
  ["M9", 360.455, 66.500],
  ["M9", 360.455, 70.500],
  ["M9", 410.455, 54.500],
  ["M9", 410.455, 58.500],
  ["M9", 410.455, 62.500],
  ["M9", 410.455, 66.500],
  ["M9", 410.455, 70.500],
  ["M9", 460.455, 54.500],
  ["M9", 460.455, 58.500],
  ["M9", 460.455, 62.500],
  ["M9", 460.455, 66.500],
  ["M9", 460.455, 70.500],
  ["M9", 10.455, 104.500],
  ["M9", 10.455, 108.500],
  ["M9", 10.455, 112.500],
  ["M9", 10.455, 116.500],
  ["M9", 10.455, 120.500],
  ["M9", 60.455, 104.500],
  ["M9", 60.455, 108.500],
  ["M9", 60.455, 112.500],
  ["M9", 60.455, 116.500],
  ["M9", 60.455, 120.500],
  ["M9", 110.455, 104.500],
  ["M9", 110.455, 108.500],
  ["M9", 110.455, 112.500],
  ["M9", 110.455, 116.500],
  ["M9", 110.455, 120.500],
  ["M9", 160.455, 104.500],
  ["M9", 160.455, 108.500],
  ["M9", 160.455, 112.500],
  ["M9", 160.455, 116.500],
  ["M9", 160.455, 120.500],
  ["M9", 210.455, 104.500],
  ["M9", 210.455, 108.500],
  ["M9", 210.455, 112.500],
  ["M9", 210.455, 116.500],
  ["M9", 210.455, 120.500],
  ["M9", 260.455, 104.500],
  ["M9", 260.455, 108.500],
  ["M9", 260.455, 112.500],
  ["M9", 260.455, 116.500],
  ["M9", 260.455, 120.500],
  ["M9", 310.455, 104.500],
  ["M9", 310.455, 108.500],
  ["M9", 310.455, 112.500],
  ["M9", 310.455, 116.500],
  ["M9", 310.455, 120.500],
  ["M9", 360.455, 104.500],
  ["M9", 360.455, 108.500],
  ["M9", 360.455, 112.500],
  ["M9", 360.455, 116.500],
  ["M9", 360.455, 120.500],
  ["M9", 410.455, 104.500],
  ["M9", 410.455, 108.500],
  ["M9", 410.455, 112.500],
  ["M9", 410.455, 116.500],
  ["M9", 410.455, 120.500],
  ["M9", 460.455, 104.500],
  ["M9", 460.455, 108.500],
  ["M9", 460.455, 112.500],
  ["M9", 460.455, 116.500],
  ["M9", 460.455, 120.500],
  ["M9", 10.455, 154.500],
  ["M9", 10.455, 158.500],
  ["M9", 10.455, 162.500],
  ["M9", 10.455, 166.500],
  ["M9", 10.455, 170.500],
  ["M9", 60.455, 154.500],
  ["M9", 60.455, 158.500],
  ["M9", 60.455, 162.500],
  ["M9", 60.455, 166.500],
  ["M9", 60.455, 170.500],
  ["M9", 110.455, 154.500],
  ["M9", 110.455, 158.500],
  ["M9", 110.455, 162.500],
  ["M9", 110.455, 166.500],
  ["M9", 110.455, 170.500],
  ["M9", 160.455, 154.500],
  ["M9", 160.455, 158.500],
  ["M9", 160.455, 162.500],
  ["M9", 160.455, 166.500],
  ["M9", 160.455, 170.500],
  ["M9", 210.455, 154.500],
  ["M9", 210.455, 158.500],
  ["M9", 210.455, 162.500],
  ["M9", 210.455, 166.500],
  ["M9", 210.455, 170.500],
  ["M9", 260.455, 154.500],
  ["M9", 260.455, 158.500],
  ["M9", 260.455, 162.500],
  ["M9", 260.455, 166.500],
  ["M9", 260.455, 170.500],
  ["M9", 310.455, 154.500],
  ["M9", 310.455, 158.500],
  ["M9", 310.455, 162.500],
  ["M9", 310.455, 166.500],
  ["M9", 310.455, 170.500],
  ["M9", 360.455, 154.500],
  ["M9", 360.455, 158.500],
  ["M9", 360.455, 162.500],
  ["M9", 360.455, 166.500],
  ["M9", 360.455, 170.500],
  ["M9", 410.455, 154.500],
  ["M9", 410.455, 158.500],
  ["M9", 410.455, 162.500],
  ["M9", 410.455, 166.500],
  ["M9", 410.455, 170.500],
  ["M9", 460.455, 154.500],
  ["M9", 460.455, 158.500],
  ["M9", 460.455, 162.500],
  ["M9", 460.455, 166.500],
  ["M9", 460.455, 170.500],
  ["M9", 10.455, 204.500],
  ["M9", 10.455, 208.500],
  ["M9", 10.455, 212.500],
  ["M9", 10.455, 216.500],
  ["M9", 10.455, 220.500],
  ["M9", 60.455, 204.500],
  ["M9", 60.455, 208.500],
  ["M9", 60.455, 212.500],
  ["M9", 60.455, 216.500],
  ["M9", 60.455, 220.500],
  ["M9", 110.455, 204.500],
  ["M9", 110.455, 208.500],
  ["M9", 110.455, 212.500],
  ["M9", 110.455, 216.500],
  ["M9", 110.455, 220.500],
  ["M9", 160.455, 204.500],
  ["M9", 160.455, 208.500],
  ["M9", 160.455, 212.500],
  ["M9", 160.455, 216.500],
  ["M9", 160.455, 220.500],
  ["M9", 210.455, 204.500],
  ["M9", 210.455, 208.500],
  ["M9", 210.455, 212.500],
  ["M9", 210.455, 216.500],
  ["M9", 210.455, 220.500],
  ["M9", 260.455, 204.500],
  ["M9", 260.455, 208.500],
  ["M9", 260.455, 212.500],
  ["M9", 260.455, 216.500],
  ["M9", 260.455, 220.500],
  ["M9", 310.455, 204.500],
  ["M9", 310.455, 208.500],
  ["M9", 310.455, 212.500],
  ["M9", 310.455, 216.500],
  ["M9", 310.455, 220.500],
  ["M9", 360.455, 204.500],
  ["M9", 360.455, 208.500],
  ["M9", 360.455, 212.500],
  ["M9", 360.455, 216.500],
  ["M9", 360.455, 220.500],
  ["M9", 410.455, 204.500],
  ["M9", 410.455, 208.500],
  ["M9", 410.455, 212.500],
  ["M9", 410.455, 216.500],
  ["M9", 410.455, 220.500],
  ["M9", 460.455, 204.500],
  ["M9", 460.455, 208.500],
  ["M9", 460.455, 212.500],
  ["M9", 460.455, 216.500],
  ["M9", 460.455, 220.500],
  ["M9", 10.455, 254.500],
  ["M9", 10.455, 258.500],
  ["M9", 10.455, 262.500],
  ["M9", 10.455, 266.500],
  ["M9", 10.455, 270.500],
  ["M9", 60.455, 254.500],
  ["M9", 60.455, 258.500],
  ["M9", 60.455, 262.500],
  ["M9", 60.455, 266.500],
  ["M9", 60.455, 270.500],
  ["M9", 110.455, 254.500],
  ["M9", 110.455, 258.500],
  ["M9", 110.455, 262.500],
  ["M9", 110.455, 266.500],
  ["M9", 110.455, 270.500],
  ["M9", 160.455, 254.500],
  ["M9", 160.455, 258.500],
  ["M9", 160.455, 262.500],
  ["M9", 160.455, 266.500],
  ["M9", 160.455, 270.500],
  ["M9", 210.455, 254.500],
  ["M9", 210.455, 258.500],
  ["M9", 210.455, 262.500],
  ["M9", 210.455, 266.500],
  ["M9", 210.455, 270.500],
  ["M9", 260.455, 254.500],
  ["M9", 260.455, 258.500],
  ["M9", 260.455, 262.500],
  ["M9", 260.455, 266.500],
  ["M9", 260.455, 270.500],
  ["M9", 310.455, 254.500],
  ["M9", 310.455, 258.500],
  ["M9", 310.455, 262.500],
  ["M9", 310.455, 266.500],
  ["M9", 310.455, 270.500],
  ["M9", 360.455, 254.500],
  ["M9", 360.455, 258.500],
  ["M9", 360.455, 262.500],
  ["M9", 360.455, 266.500],
  ["M9", 360.455, 270.500],
  ["M9", 410.455, 254.500],
  ["M9", 410.455, 258.500],
  ["M9", 410.455, 262.500],
  ["M9", 410.455, 266.500],
  ["M9", 410.455, 270.500],
  ["M9", 460.455, 254.500],
  ["M9", 460.455, 258.500],
  ["M9", 460.455, 262.500],
  ["M9", 460.455, 266.500],
  ["M9", 460.455, 270.500],
]
sources.VSS = [
  ["M9", 41.705, 29.500],
  ["M9", 41.705, 33.500],
  ["M9", 41.705, 37.500],
  ["M9", 41.705, 41.500],
  ["M9", 41.705, 45.500],
  ["M9", 91.705, 29.500],
  ["M9", 91.705, 33.500],
  ["M9", 91.705, 37.500],
  ["M9", 91.705, 41.500],
  ["M9", 91.705, 45.500],
  ["M9", 141.705, 29.500],
  ["M9", 141.705, 33.500],
  ["M9", 141.705, 37.500],
  ["M9", 141.705, 41.500],
  ["M9", 141.705, 45.500],
  ["M9", 191.705, 29.500],
  ["M9", 191.705, 33.500],
  ["M9", 191.705, 37.500],
  ["M9", 191.705, 41.500],
  ["M9", 191.705, 45.500],
  ["M9", 241.705, 29.500],
  ["M9", 241.705, 33.500],
  ["M9", 241.705, 37.500],
  ["M9", 241.705, 41.500],
  ["M9", 241.705, 45.500],
  ["M9", 291.705, 29.500],
  ["M9", 291.705, 33.500],
  ["M9", 291.705, 37.500],
  ["M9", 291.705, 41.500],
  ["M9", 291.705, 45.500],
  ["M9", 341.705, 29.500],
  ["M9", 341.705, 33.500],
  ["M9", 341.705, 37.500],
  ["M9", 341.705, 41.500],
  ["M9", 341.705, 45.500],
  ["M9", 391.705, 29.500],
  ["M9", 391.705, 33.500],
  ["M9", 391.705, 37.500],
  ["M9", 391.705, 41.500],
  ["M9", 391.705, 45.500],
  ["M9", 441.705, 29.500],
  ["M9", 441.705, 33.500],
  ["M9", 441.705, 37.500],
  ["M9", 441.705, 41.500],
  ["M9", 441.705, 45.500],
  ["M9", 491.705, 29.500],
  ["M9", 491.705, 33.500],
  ["M9", 491.705, 37.500],
  ["M9", 491.705, 41.500],
  ["M9", 491.705, 45.500],
  ["M9", 41.705, 79.500],
  ["M9", 41.705, 83.500],
  ["M9", 41.705, 87.500],
  ["M9", 41.705, 91.500],
  ["M9", 41.705, 95.500],
  ["M9", 91.705, 79.500],
  ["M9", 91.705, 83.500],
  ["M9", 91.705, 87.500],
  ["M9", 91.705, 91.500],
  ["M9", 91.705, 95.500],
  ["M9", 141.705, 79.500],
  ["M9", 141.705, 83.500],
  ["M9", 141.705, 87.500],
  ["M9", 141.705, 91.500],
  ["M9", 141.705, 95.500],
  ["M9", 191.705, 79.500],
  ["M9", 191.705, 83.500],
  ["M9", 191.705, 87.500],
  ["M9", 191.705, 91.500],
  ["M9", 191.705, 95.500],
  ["M9", 241.705, 79.500],
  ["M9", 241.705, 83.500],
  ["M9", 241.705, 87.500],
  ["M9", 241.705, 91.500],
  ["M9", 241.705, 95.500],
  ["M9", 291.705, 79.500],
  ["M9", 291.705, 83.500],
  ["M9", 291.705, 87.500],
  ["M9", 291.705, 91.500],
  ["M9", 291.705, 95.500],
  ["M9", 341.705, 79.500],
  ["M9", 341.705, 83.500],
  ["M9", 341.705, 87.500],
  ["M9", 341.705, 91.500],
  ["M9", 341.705, 95.500],
  ["M9", 391.705, 79.500],
  ["M9", 391.705, 83.500],
  ["M9", 391.705, 87.500],
  ["M9", 391.705, 91.500],
  ["M9", 391.705, 95.500],
  ["M9", 441.705, 79.500],
  ["M9", 441.705, 83.500],
  ["M9", 441.705, 87.500],
  ["M9", 441.705, 91.500],
  ["M9", 441.705, 95.500],
  ["M9", 491.705, 79.500],
  ["M9", 491.705, 83.500],
  ["M9", 491.705, 87.500],
  ["M9", 491.705, 91.500],
  ["M9", 491.705, 95.500],
  ["M9", 41.705, 129.500],
  ["M9", 41.705, 133.500],
  ["M9", 41.705, 137.500],
  ["M9", 41.705, 141.500],
  ["M9", 41.705, 145.500],
  ["M9", 91.705, 129.500],
  ["M9", 91.705, 133.500],
  ["M9", 91.705, 137.500],
  ["M9", 91.705, 141.500],
  ["M9", 91.705, 145.500],
  ["M9", 141.705, 129.500],
  ["M9", 141.705, 133.500],
  ["M9", 141.705, 137.500],
  ["M9", 141.705, 141.500],
  ["M9", 141.705, 145.500],
  ["M9", 191.705, 129.500],
  ["M9", 191.705, 133.500],
  ["M9", 191.705, 137.500],
  ["M9", 191.705, 141.500],
  ["M9", 191.705, 145.500],
  ["M9", 241.705, 129.500],
  ["M9", 241.705, 133.500],
  ["M9", 241.705, 137.500],
  ["M9", 241.705, 141.500],
  ["M9", 241.705, 145.500],
  ["M9", 291.705, 129.500],
  ["M9", 291.705, 133.500],
  ["M9", 291.705, 137.500],
  ["M9", 291.705, 141.500],
  ["M9", 291.705, 145.500],
  ["M9", 341.705, 129.500],
  ["M9", 341.705, 133.500],
  ["M9", 341.705, 137.500],
  ["M9", 341.705, 141.500],
  ["M9", 341.705, 145.500],
  ["M9", 391.705, 129.500],
  ["M9", 391.705, 133.500],
  ["M9", 391.705, 137.500],
  ["M9", 391.705, 141.500],
  ["M9", 391.705, 145.500],
  ["M9", 441.705, 129.500],
  ["M9", 441.705, 133.500],
  ["M9", 441.705, 137.500],
  ["M9", 441.705, 141.500],
  ["M9", 441.705, 145.500],
  ["M9", 491.705, 129.500],
  ["M9", 491.705, 133.500],
  ["M9", 491.705, 137.500],
  ["M9", 491.705, 141.500],
  ["M9", 491.705, 145.500],
  ["M9", 41.705, 179.500],
  ["M9", 41.705, 183.500],
  ["M9", 41.705, 187.500],
  ["M9", 41.705, 191.500],
  ["M9", 41.705, 195.500],
  ["M9", 91.705, 179.500],
  ["M9", 91.705, 183.500],
  ["M9", 91.705, 187.500],
  ["M9", 91.705, 191.500],
  ["M9", 91.705, 195.500],
  ["M9", 141.705, 179.500],
  ["M9", 141.705, 183.500],
  ["M9", 141.705, 187.500],
  ["M9", 141.705, 191.500],
  ["M9", 141.705, 195.500],
  ["M9", 191.705, 179.500],
  ["M9", 191.705, 183.500],
  ["M9", 191.705, 187.500],
  ["M9", 191.705, 191.500],
  ["M9", 191.705, 195.500],
  ["M9", 241.705, 179.500],
  ["M9", 241.705, 183.500],
  ["M9", 241.705, 187.500],
  ["M9", 241.705, 191.500],
  ["M9", 241.705, 195.500],
  ["M9", 291.705, 179.500],
  ["M9", 291.705, 183.500],
  ["M9", 291.705, 187.500],
  ["M9", 291.705, 191.500],
  ["M9", 291.705, 195.500],
  ["M9", 341.705, 179.500],
  ["M9", 341.705, 183.500],
  ["M9", 341.705, 187.500],
  ["M9", 341.705, 191.500],
  ["M9", 341.705, 195.500],
  ["M9", 391.705, 179.500],
  ["M9", 391.705, 183.500],
  ["M9", 391.705, 187.500],
  ["M9", 391.705, 191.500],
  ["M9", 391.705, 195.500],
  ["M9", 441.705, 179.500],
  ["M9", 441.705, 183.500],
  ["M9", 441.705, 187.500],
  ["M9", 441.705, 191.500],
  ["M9", 441.705, 195.500],
  ["M9", 491.705, 179.500],
  ["M9", 491.705, 183.500],
  ["M9", 491.705, 187.500],
  ["M9", 491.705, 191.500],
  ["M9", 491.705, 195.500],
  ["M9", 41.705, 229.500],
  ["M9", 41.705, 233.500],
  ["M9", 41.705, 237.500],
  ["M9", 41.705, 241.500],
  ["M9", 41.705, 245.500],
  ["M9", 91.705, 229.500],
  ["M9", 91.705, 233.500],
  ["M9", 91.705, 237.500],
  ["M9", 91.705, 241.500],
  ["M9", 91.705, 245.500],
  ["M9", 141.705, 229.500],
  ["M9", 141.705, 233.500],
  ["M9", 141.705, 237.500],
  ["M9", 141.705, 241.500],
  ["M9", 141.705, 245.500],
  ["M9", 191.705, 229.500],
  ["M9", 191.705, 233.500],
  ["M9", 191.705, 237.500],
  ["M9", 191.705, 241.500],
  ["M9", 191.705, 245.500],
  ["M9", 241.705, 229.500],
  ["M9", 241.705, 233.500],
  ["M9", 241.705, 237.500],
  ["M9", 241.705, 241.500],
  ["M9", 241.705, 245.500],
  ["M9", 291.705, 229.500],
  ["M9", 291.705, 233.500],
  ["M9", 291.705, 237.500],
  ["M9", 291.705, 241.500],
  ["M9", 291.705, 245.500],
  ["M9", 341.705, 229.500],
  ["M9", 341.705, 233.500],
  ["M9", 341.705, 237.500],
  ["M9", 341.705, 241.500],
  ["M9", 341.705, 245.500],
  ["M9", 391.705, 229.500],
  ["M9", 391.705, 233.500],
  ["M9", 391.705, 237.500],
  ["M9", 391.705, 241.500],
  ["M9", 391.705, 245.500],
  ["M9", 441.705, 229.500],
  ["M9", 441.705, 233.500],
  ["M9", 441.705, 237.500],
  ["M9", 441.705, 241.500],
  ["M9", 441.705, 245.500],
  ["M9", 491.705, 229.500],
  ["M9", 491.705, 233.500],
  ["M9", 491.705, 237.500],
  ["M9", 491.705, 241.500],
  ["M9", 491.705, 245.500],
  ["M9", 41.705, 279.500],
  ["M9", 41.705, 283.500],
  ["M9", 41.705, 287.500],
  ["M9", 41.705, 291.500],
  ["M9", 41.705, 295.500],
  ["M9", 91.705, 279.500],
  ["M9", 91.705, 283.500],
  ["M9", 91.705, 287.500],
  ["M9", 91.705, 291.500],
  ["M9", 91.705, 295.500],
  ["M9", 141.705, 279.500],
  ["M9", 141.705, 283.500],
  ["M9", 141.705, 287.500],
  ["M9", 141.705, 291.500],
  ["M9", 141.705, 295.500],
  ["M9", 191.705, 279.500],
  ["M9", 191.705, 283.500],
  ["M9", 191.705, 287.500],
  ["M9", 191.705, 291.500],
  ["M9", 191.705, 295.500],
  ["M9", 241.705, 279.500],
  ["M9", 241.705, 283.500],
  ["M9", 241.705, 287.500],
  ["M9", 241.705, 291.500],
  ["M9", 241.705, 295.500],
  ["M9", 291.705, 279.500],
  ["M9", 291.705, 283.500],
  ["M9", 291.705, 287.500],
  ["M9", 291.705, 291.500],
  ["M9", 291.705, 295.500],
  ["M9", 341.705, 279.500],
  ["M9", 341.705, 283.500],
  ["M9", 341.705, 287.500],
  ["M9", 341.705, 291.500],
  ["M9", 341.705, 295.500],
  ["M9", 391.705, 279.500],
  ["M9", 391.705, 283.500],
  ["M9", 391.705, 287.500],
  ["M9", 391.705, 291.500],
  ["M9", 391.705, 295.500],
  ["M9", 441.705, 279.500],
  ["M9", 441.705, 283.500],
  ["M9", 441.705, 287.500],
  ["M9", 441.705, 291.500],
  ["M9", 441.705, 295.500],
  ["M9", 491.705, 279.500],
  ["M9", 491.705, 283.500],
  ["M9", 491.705, 287.500],
  ["M9", 491.705, 291.500],
  ["M9", 491.705, 295.500],
]
# End of bump feed points

# The bus's first stage is clocked ahead of the registers' mean on a branch of its own
# (flow/tmr_store/post_cts.tcl), so that its inputs, which may change at the mean, meet hold
# without delay cells that would then miss setup at SS (run t4). It is the one group of port
# registers clocked apart on purpose.
[[timing.offset]]
name = ["u_rxbus_pipe.west_stage*"]
reason = "first through-bus stage clocked to lead the mean arrival for the bus inputs' hold, by its own tuned branch"
