# tmr_partition for the flow: the functional constraints with scan_en free

# The functional mode holds scan_en at 0. Under that case analysis the flow
# neither buffered the port nor repaired its 2,141 loads, which then switched
# in 20 ns, so the flow times scan_en as an input with the same half-period
# budget as the others. The shift mode keeps its own 4 ns budget at sign-off.
source $::env(PARTITION_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
