# Setup after placement at the slow corner, clocks ideal and partitions timed by their views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_setup.rpt

# Cells without partitions and taps
set cells 0
set area 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
set summary [format "placed cells %d (%.1f um2), taps %d" $cells $area $taps]

# Worst slack and paths
set worst [sta::worst_slack_cmd max]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew capacitance fanout} -digits 1 >> $report

# Through bus between its stages
set first_stage [get_fanout -from [get_ports rxbus_in*] -flat -endpoints_only -only_cells]
set second_stage [get_fanin -to [get_ports rxbus_out*] -flat -startpoints_only -only_cells]
set handle [open $report a]
puts $handle "\nThrough bus, first stage to second stage"
close $handle
report_checks -path_delay max -scenes slow -from $first_stage -to $second_stage \
  -fields {slew capacitance fanout} -digits 1 >> $report

puts $summary
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "report: $report"
