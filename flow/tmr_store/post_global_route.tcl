# Repair on global-route parasitics, then the whole design routed globally again
#
# The tree is repaired on placement parasitics (post_cts.tcl). On global-route parasitics
# run t6 then read setup -96.6 ps at SS (a late leaf into a clock gate's enable) and hold
# -58.9 ps at FF (a partition's scan_out into a lockup latch), with the registers' mean
# arrival 23 ps later than at placement. The flow's own repair at this stage routes its
# changes incrementally, which ran for over 15 minutes here without finishing (run t4), so
# the repair runs in this hook and global routing then starts over, which takes about three
# minutes.

estimate_parasitics -global_routing
utl::info FLW 891 "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design_helper
repair_timing_helper -setup
# The HB delay cells are freed for hold repair alone, as after the tree
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
utl::info FLW 892 "after repair and a new global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide

# pre_global_route.tcl widened the global router's range to M8 with no M8 capacity; the
# detailed router gets the specification's top routing layer, M7, back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
