# Setup at the slow corner on a placed database, clocks ideal

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SETUP_REPORT_ODB)] 2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(SETUP_REPORT_DIR)/setup_slow.rpt
set path_count 10

# worst paths in full
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report_file

# one line a path: slack, depth in cells, start and end
set summary [open $::env(SETUP_REPORT_DIR)/setup_slow_paths.txt w]
puts $summary [format "%8s %5s  %s" slack depth "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $summary [format "%8.1f %5d  %s -> %s" $slack [expr {[llength $cells] - 1}] $start $end]
}
close $summary
puts [exec cat $::env(SETUP_REPORT_DIR)/setup_slow_paths.txt]
report_worst_slack -max -digits 1
