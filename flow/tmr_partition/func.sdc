# tmr_partition, functional mode (ps, fF)

current_design tmr_partition

# core_clk
set period 941.2
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan shifts only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set data_inputs [get_ports {rst_n class_time[*] warn_window[*] req_valid req_disarm req_index[*] req_entry[*] exp_credit scan_in[*]}]
set data_outputs [get_ports {req_hold exp_valid exp_data[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk rst_n class_time[*] warn_window[*] req_valid req_disarm req_index[*] req_entry[*] exp_credit scan_in[*]}]
set_load 4 $data_outputs

# Port budgets are half the period each way. Every input lands on a flop and
# every output leaves one, so the other half belongs to the register or
# repeater of the top on the far side of the pin.
source /opt/signoff/sdc.tcl
set budget [expr {0.5 * $period}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
