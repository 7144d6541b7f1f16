# Port budgets and repair on the built tree

# The port budgets count from the registers' mean clock arrival, which is known only now
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition flops are clocked at the pin arrival plus the view's own latency
proc view_latency {corner} {
  set handle [open $::env(TMR_PARTITION_VIEWS)/tmr_partition_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 880 "No clock latency in the $corner view of tmr_partition"
  }
  return $latency
}

proc report_clock_balance {} {
  foreach name [sta::scenes] {
    set mean [mean_clock_arrival core_clk $name]
    set latency [view_latency $name]
    set line [format "%s: top registers %.1f ps, partition flops" $name $mean]
    for {set number 0} {$number < 8} {incr number} {
      set pin [get_pins u_part$number/core_clk]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $name]
      append line [format " %.1f" [expr {[sta::time_sta_ui $arrival] + $latency}]]
    }
    utl::info FLW 881 $line
  }
}
report_clock_balance

repair_timing_helper -setup

# The HB delay cells are barred with the other sub-x1 cells, but they are made for hold
# and one of them does the work of several BUFx2. They are freed for hold repair alone.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose

# Tree and hold buffers join the supply nets
global_connect

utl::info FLW 882 "[llength [get_cells -quiet hold*]] hold buffers after the clock tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_balance
