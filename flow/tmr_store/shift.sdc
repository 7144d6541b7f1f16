# tmr_store scan shift mode (ps, fF)

# core_clk shifts at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_pclk, pulsed from the same tester edge as core_clk, so the two are timed as one
# synchronous pair and the chain's hops between them get ordinary setup and hold checks
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# The tester holds scan_en high for the whole shift, so every scan flop takes its SI
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so it gets 10% instead of 5%. It sits inside the
# partitions and is loaded only for flat timing, hence the guard.
if {[llength [get_lib_cells -quiet */fakeregfile_64x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  # Flat timing (scripts/flat_timing.tcl) sees the partitions' registers too, which this
  # level's own sessions, sign-off's among them, leave out of the mean as a block's. It names
  # the registers that this level's session picks (scripts/flat_reference.tcl) instead; an
  # ideal clock has none.
  foreach clock {core_clk apb_pclk} {
    set ${clock}_reference [expr {[dict exists $::port_reference $clock] ?
      [list -clock $clock -reference_pin [get_pins [dict get $::port_reference $clock]]] : [list -clock $clock]}]
  }
  set core_outside $core_clk_reference
  set apb_outside $apb_pclk_reference
} else {
  set core_outside [at_mean_arrival core_clk]
  set apb_outside [at_mean_arrival apb_pclk]
}

# Scan chains (south edge)
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Rearm and expiry keep their functional budgets
set rearm_expiry_inputs [get_ports {rearm_valid rearm_data[*] expiry_ready}]
set rearm_expiry_outputs [get_ports {rearm_ready expiry_valid expiry_data[*]}]
set_input_delay {*}$core_outside -max 470 $rearm_expiry_inputs
set_input_delay {*}$core_outside -min 0 $rearm_expiry_inputs
set_output_delay {*}$core_outside -max 425 $rearm_expiry_outputs
set_output_delay {*}$core_outside -min 0 $rearm_expiry_outputs

# Through bus
set_input_delay {*}$core_outside -max 510 [get_ports {rxbus_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rxbus_in[*]}]
set_output_delay {*}$core_outside -max 510 [get_ports {rxbus_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rxbus_out[*]}]

# APB4
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The bridge's crossings stay timed with scan_en high, since the kit's scan flop checks D
# without a condition and the synchronizers' first stages are plain flops. Nothing uses what
# these D pins catch during shift, so they keep the functional 940 ps bound and no hold check.
# They end on D pins only, because the chain's hops end on SI pins of the same flops.
set bridge_apb_launch [get_pins {u_apb_bridge.request*/CLK u_apb_bridge.command_*/CLK}]
set bridge_core_capture [get_pins {u_apb_bridge.u_request_sync.stage1*/D u_apb_bridge.access_*/D}]
set_max_delay 940 -ignore_clock_latency -from $bridge_apb_launch -to $bridge_core_capture
set_false_path -hold -from $bridge_apb_launch -to $bridge_core_capture

# Same bound for the acknowledge and read data returned to the APB side
set bridge_core_launch [get_pins {u_apb_bridge.acknowledge*/CLK u_apb_bridge.hold_*/CLK}]
set bridge_apb_capture [get_pins {u_apb_bridge.u_acknowledge_sync.stage1*/D u_apb_bridge.apb_prdata*/D u_apb_bridge.apb_pslverr*/D}]
set_max_delay 940 -ignore_clock_latency -from $bridge_core_launch -to $bridge_apb_capture
set_false_path -hold -from $bridge_core_launch -to $bridge_apb_capture

# Both resets are asynchronous at the pins and caught by reset synchronizers, so they get
# a bound to the synchronizer and no hold check
set_max_delay 940 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
