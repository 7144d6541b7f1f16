# Hold ECO on the routed partition, timed on sign-off's extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Sign-off extracts each corner itself, with its own via resistances, and
# those figures decide the margin. The flow's own SPEF read 3 to 6 ps
# away from them on the worst hold paths.
foreach {corner signoff_corner} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$signoff_corner.spef
}

# hold endpoints under the margin at FF
set margin $::env(ECO_HOLD_MARGIN)
set fast [sta::find_scene fast]
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    error "hold endpoint [get_full_name $pin] is an output port, which this ECO does not buffer"
  }
  lappend endpoints $pin
}
puts "ECO: [llength $endpoints] hold endpoints under $margin ps at FF"
if {![llength $endpoints]} {
  error "no hold endpoint under $margin ps at FF, so there is nothing to mend"
}

set before [open $::env(REPORTS_DIR)/7_eco_before.rpt w]
foreach pin $endpoints {
  report_checks -path_delay min -scenes $fast -to $pin -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/7_eco_before_paths.rpt
  set slack [get_property [find_timing_paths -path_delay min -scenes $fast -to $pin] slack]
  puts $before "[get_full_name $pin] hold FF [format %.1f $slack]"
}
close $before

# open the routing for edits
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# One buffer goes in front of each endpoint, placed at its flop. A BUFx2
# adds about 10 ps at FF, the size of the miss it mends.
set block [ord::get_db_block]
set buffer_cell $::env(ECO_HOLD_BUFFER)
set changed_nets {}
set new_cells {}
foreach pin $endpoints {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  # insert_buffer appends a number to both names
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_hold_buffer_ -net_name eco_hold_net_]
  set new_cell [sta::sta_to_db_inst $buffer]
  lappend new_cells $new_cell
  lappend changed_nets $net [[$new_cell findITerm Y] getNet]
  puts "ECO: [$new_cell getName] ($buffer_cell) ahead of [get_full_name $pin], net [$net getName]"
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets whose pins changed
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# outputs
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_verilog $::env(RESULTS_DIR)/7_eco.v
write_def $::env(ECO_DEF)

# Slack after the edit. This extraction uses the flow's rules, not
# sign-off's, so it guides the margin and sign-off decides.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
set after [open $::env(REPORTS_DIR)/7_eco_after.rpt w]
foreach pin $endpoints {
  set slack [get_property [find_timing_paths -path_delay min -scenes $fast -to $pin] slack]
  puts $after "[get_full_name $pin] hold FF [format %.1f $slack]"
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $after "$corner $side worst [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]"
  }
}
close $after
puts [exec cat $::env(REPORTS_DIR)/7_eco_after.rpt]
