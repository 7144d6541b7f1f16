# Slack at each corner on the global routes

source $::env(COMMON_FLOW)/corner_timing.tcl
report_corner_timing 5_1_grt
