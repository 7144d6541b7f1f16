# tmr_store functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Scan is off in this mode: scan_en is tied low by the system, so the shift paths are not timed here
set_case_analysis 0 [get_ports scan_en]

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

# Rearm and expiry (north edge); rearm_ready and expiry_ready face the same neighbour
set rearm_expiry_inputs [get_ports {rearm_valid rearm_data[*] expiry_ready}]
set rearm_expiry_outputs [get_ports {rearm_ready expiry_valid expiry_data[*]}]
set_input_delay {*}$core_outside -max 470 $rearm_expiry_inputs
set_input_delay {*}$core_outside -min 0 $rearm_expiry_inputs
set_output_delay {*}$core_outside -max 425 $rearm_expiry_outputs
set_output_delay {*}$core_outside -min 0 $rearm_expiry_outputs

# Through bus (west in, east out)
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

# Scan ports keep their shift budgets
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# scan_in reaches only the SI pins of each chain's first flop, which capture nothing while
# scan_en is low, and nothing outside reads scan_out in this mode. The ports keep their 4.0 ns
# shift budgets, so these paths get six core cycles. A false path would leave the SI pins
# without any check.
set_multicycle_path -setup 6 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 5 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 6 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 5 -to [get_ports {scan_out[*]}]

# Crossings between core_clk and apb_pclk go through the bridge's four-phase handshake and its
# synchronizers. Bound the data and control to one core period and drop the hold check.
set_max_delay 940 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same bound for the acknowledge and read data returned to the APB side
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# Both resets are asynchronous at the pins and caught by reset synchronizers, so they get
# a bound to the synchronizer and no hold check
set_max_delay 940 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
