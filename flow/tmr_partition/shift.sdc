# tmr_partition, scan shift mode (ps, fF)

current_design tmr_partition

# core_clk
set period 10000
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

# drivers and loads
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {rst_n class_time[*] warn_window[*] req_valid req_disarm req_index[*] req_entry[*] exp_credit}]
set data_outputs [get_ports {req_hold exp_valid exp_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk scan_en scan_in[*] rst_n class_time[*] warn_window[*] req_valid req_disarm req_index[*] req_entry[*] exp_credit}]
set_load 4 [get_ports {scan_out[*] req_hold exp_valid exp_data[*]}]

# scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports keep half the period each way, as in the functional mode.
set budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
