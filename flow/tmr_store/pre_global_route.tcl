# Vertical runs through the channels between partitions on M7
#
# No cell may stand in the 10 um channels between neighbouring partitions (floorplan.tcl),
# so a net that runs from a south or north edge pin to the strip crosses 126 um of channel
# without a repeater. In run t7 the global router put such runs on M3 side by side: sign-off
# extracted 4.5 kohm and 43 fF (12 fF of it coupling to the next run) on one of them, and 88
# pins missed the 320 ps slew limit at SS, worst 604.7 ps. The flow's estimate from the
# global route had missed them. M3 and M5, the lower vertical layers, get no global-routing
# capacity in the channels here, so that these runs take M7 (12.5 against 36.3 ohm/um in the
# platform's table), over the channel or over the partitions, whose abstract blocks M1 to M6.
# The channels' horizontal layers keep their capacity for nets that cross a channel, and the
# regions stop 3 um short of the rows' edges, where the partitions' pins stand on M5. Each
# region reaches 1 um into the partitions on either side: their abstract leaves 0.216 um
# unblocked along its east and west edges, and in run t8, with the regions at the channels'
# own edges, the channel runs took the M3 tracks there (130 um of M3 each, 26 pins still
# over the slew limit at SS).

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 870 "expected 8 partitions, found [llength $partitions]"
}

# Neighbours in a row share their y span; the channel is the gap between them
set channels 0
foreach left $partitions {
  lassign $left left_x0 left_y0 left_x1 left_y1
  set next ""
  foreach right $partitions {
    lassign $right x0 y0 x1 y1
    if {$y0 != $left_y0 || $x0 <= $left_x1} continue
    if {$next eq "" || $x0 < [lindex $next 0]} {
      set next $right
    }
  }
  if {$next eq ""} continue
  set region [list [expr {[ord::dbu_to_microns $left_x1] - 1}] [expr {[ord::dbu_to_microns $left_y0] + 3}] \
    [expr {[ord::dbu_to_microns [lindex $next 0]] + 1}] [expr {[ord::dbu_to_microns $left_y1] - 3}]]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  utl::info FLW 871 [format "channel %.2f %.2f %.2f %.2f: no M3 or M5 capacity for global routing" {*}$region]
  incr channels
}
if {$channels != 6} {
  utl::error FLW 872 "expected 6 channels between partitions, found $channels"
}

# M7 over the partitions. The global router takes a layer for blocked where a macro blocks
# the layer under it and the layer above is out of the routing range, so with M7 the top
# routing layer and the partitions' abstract blocking M1 to M6 it gave M7 no capacity over
# any partition (1,179,071 tracks before derating with M7 on top, 2,286,751 with M8 on top,
# the difference being the partitions' area). In run t10 every net from a south or north
# edge pin to the strip therefore ran up a channel: the four nets that missed the slew limit
# ran 50 um east along the south strip on M4, 128 um up a channel on M7 and 50 um back on
# M6, where the straight M7 run over the partition is 128 um (a global route of t10's
# tree database with M8 in the range took it). M8 joins the global router's range here with
# no capacity, so that M7 counts as open over the partitions and no signal is routed on M8;
# post_global_route.tcl puts the range back to M2 to M7 for detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
utl::info FLW 866 "global routing range to M8 with no M8 capacity: M7 open over the partitions"

# Buffers on long vertical nets. A net from a south or north edge pin to the strip crosses
# 126 um of channel, where no repeater may stand. In run t9 those runs lay on M7, and
# sign-off extracted 42 to 47 fF on them (0.147 fF/um in the platform's table, about 0.3
# with the coupling between neighbouring runs), so the BUFx2 and BUFx3 that drove them left
# 34 pins over the 320 ps slew limit at SS (worst 412 ps), and the rearm input paths through
# them missed setup by 35.3 ps, while repair on global-route parasitics saw no violation.
# A buffer that drives a net whose pins span over 100 um in y becomes a BUFx12f, here
# before global routing: swapped after it, the resizer stopped on the changed cells
# (EST-0104, inconsistent parasitics state). The cells are then legalized again.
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
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
