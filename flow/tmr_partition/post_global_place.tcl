# After global placement: scan chains, then the flow's own checks

source $::env(COMMON_FLOW)/scan_stitch.tcl

# Port and timing buffers from global placement join the supply nets here.
global_connect

source $::env(COMMON_FLOW)/placement_checks.tcl
