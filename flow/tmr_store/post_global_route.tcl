# Repair on global-route parasitics, then the whole design routed globally again
#
# The tree is repaired on placement parasitics (post_cts.tcl). On global-route parasitics
# run t6 then read setup -96.6 ps at SS (a late leaf into a clock gate's enable) and hold
# -58.9 ps at FF (a partition's scan_out into a lockup latch), with the registers' mean
# arrival 23 ps later than at placement. The flow's own repair at this stage routes its
# changes incrementally, which ran for over 15 minutes here without finishing (run t4), so
# the repair runs in this hook and global routing then starts over, which takes about three
# minutes.

# Buffers on long vertical nets. A net from a south or north edge pin to the strip crosses
# 126 um of channel, where no repeater may stand. In run t9 those runs lay on M7, and
# sign-off extracted 42 to 47 fF on them (0.147 fF/um in the platform's table, about 0.3
# with the coupling between neighbouring runs), so the BUFx2 and BUFx3 that drove them left
# 34 pins over the 320 ps slew limit at SS (worst 412 ps), and the rearm input paths through
# them missed setup by 35.3 ps, while repair on global-route parasitics saw no violation.
# A buffer that drives a net whose pins span over 100 um in y becomes a BUFx12f.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set span_limit [ord::microns_to_dbu 100]
set upsized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[$box dy] <= $span_limit} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      incr upsized
    }
  }
}
utl::info FLW 867 "$upsized buffers on nets over 100 um tall made BUFx12f"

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
