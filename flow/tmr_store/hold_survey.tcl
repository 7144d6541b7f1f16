# Hold endpoints of one mode under a margin at FF, on sign-off's extraction, for the ECO
#
# REPORT_SDC       the mode's constraints
# SURVEY_SPEF_DIR  folder of sign-off's SS.spef and FF.spef
# SURVEY_MARGIN    ps
# SURVEY_OUT       file of 'pin slack' lines

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach {corner signoff_corner} {slow SS fast FF} {
  read_spef -corner $corner $::env(SURVEY_SPEF_DIR)/$signoff_corner.spef
}
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set fast [sta::find_scene fast]
set handle [open $::env(SURVEY_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $::env(SURVEY_MARGIN) -sort_by_slack] {
  puts $handle "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  incr count
}
close $handle
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  utl::info FLW 895 [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [file rootname [file tail $::env(REPORT_SDC)]] $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
utl::info FLW 896 "$count hold endpoints under $::env(SURVEY_MARGIN) ps at FF in $::env(SURVEY_OUT)"
