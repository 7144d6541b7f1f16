# Final slack at each corner on the extracted parasitics

# The stock report reads the SPEF once for both corners, which left hold at
# the fast corner a few ps off sign-off's. Each corner reads it here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(COMMON_FLOW)/corner_timing.tcl
report_corner_timing 6_final
