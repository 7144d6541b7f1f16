# Setup and hold of one mode at both corners on the final layout, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/final_rc.tcl

# Each corner reads the extracted parasitics itself, or the fast corner keeps the slow ones
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The mode's own constraints replace the flow's, with port budgets against the built tree
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(REPORT_SDC)]]
set report $::env(REPORTS_DIR)/6_$mode.rpt
set handle [open $report w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $name \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  puts $handle $line
  utl::info FLW 891 $line
}
close $handle
foreach name [sta::scenes] {
  report_checks -path_delay max -scenes $name -group_path_count 5 -format end >> $report
  report_checks -path_delay min -scenes $name -group_path_count 5 -format end >> $report
  report_checks -path_delay max -scenes $name -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $name -fields {slew capacitance fanout} -digits 1 >> $report
}
utl::info FLW 892 "report: $report"
