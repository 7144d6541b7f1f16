# Routing repair of the routed top: ROUTE_FIX_FROM to 7_route
#
# The nets named in ROUTE_FIX_NETS lose their wires and the detailed router runs again on
# the whole design, the other nets' wires in place. The names come from a sign-off report
# of the same flow (top.mk), since the flow repeats exactly at a fixed thread count.
#
# The clock tree's nets carry the tree builder's non-default rules (CTS_NDR_*). Begun on
# the routed database with those rules in place (run t11's 6_final), the router read 533
# markers after its first pass, 513 of them spacing on M1 and M2 between those nets' pin
# wires and the supply rails, which the flow's own route had not left, and 515 after its
# second; with the rules off for the session (run t11's 7_trim) it read 53 after the first
# pass and none after the second. The rules
# come off for this session and go back on before the database is written; sign-off holds
# those nets to the LEF's spacing in either case. The fill comes out for the detailed route,
# as in the flow, and goes back after it.
#
# ROUTE_FIX_FROM  stage read
# ROUTE_FIX_NETS  signal nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
load_design $::env(ROUTE_FIX_FROM).odb 6_final.sdc

set block [ord::get_db_block]
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 877 "non-default rules off [llength $rules] nets for the route"

foreach name $::env(ROUTE_FIX_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    error "$name is not a signal net"
  }
  if {![llength [$net getGuides]]} {
    error "$name has no routing guides"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ROUTE: $name routed again on [llength [$net getGuides]] guides"
}

remove_fillers
detailed_route -output_drc $::env(REPORTS_DIR)/7_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [eco_router_markers $::env(REPORTS_DIR)/7_route_drc.rpt]
foreach pair $rules {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
if {$markers > 0} {
  error "the detailed route left $markers violations, see $::env(REPORTS_DIR)/7_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the detailed route left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_write_stage 7_route
utl::info FLW 878 "7_route written, no router violation"
