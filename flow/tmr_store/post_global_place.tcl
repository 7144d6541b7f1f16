# After global placement: free the bus stages, stitch the scan chains, join new cells to the supplies

source $::env(TOP_FLOW_DIR)/bus_release.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
global_connect
