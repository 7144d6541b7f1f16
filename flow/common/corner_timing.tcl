# Slack at each corner of the session, and the repair's hold buffers

proc report_corner_timing {stage} {
  set path $::env(REPORTS_DIR)/${stage}_corners.rpt
  set report [open $path w]
  puts $report [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
  }

  set cells 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts $report "cells $cells"
  puts $report "hold buffers $hold_buffers"
  close $report

  set report [open $path]
  puts [read $report]
  close $report
}
