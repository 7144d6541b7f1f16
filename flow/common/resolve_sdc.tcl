# Hand-off copy of one mode's constraints, standing without the sign-off command's sdc.tcl
#
# A mode's SDC counts its port budgets from the register clock pin nearest the mean clock
# arrival: at_mean_arrival, from the sign-off command's sdc.tcl, picks that pin on the
# layout. A chip team reads the hand-off SDC without that file, so each level's hand-off
# gets a copy of each mode's SDC with the picked pin written in.
#
# RESOLVE_STEP=resolve reads the layout at the slow, fast and typical corners, sources the
# SDC, and writes the copy: the line that sources sdc.tcl becomes a comment, and each
# [at_mean_arrival CLOCK] becomes [list -clock CLOCK -reference_pin [get_pins {PIN}]] with
# the pin that the first session picked. RESOLVE_STEP=check reads the copy alone in a new
# session. Both print the worst setup and hold slack from the inputs and to the outputs at
# each corner ("resolve_sdc: slack ..." lines); flow/handoff.mk compares the two.
#
# RESOLVE_ODB     the level's database
# RESOLVE_SPEF    its parasitics
# RESOLVE_SDC     the mode's SDC as the flow and sign-off read it
# RESOLVE_OUT     the copy
# RESOLVE_VIEWS   tmr_store only: the folder of the partition's timing views

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set check_name resolve_sdc
source $root/scripts/check_common.tcl

set step [setting RESOLVE_STEP resolve]
if {$step ni {resolve check}} {
  fail "RESOLVE_STEP is $step, not resolve or check"
}
foreach name {RESOLVE_ODB RESOLVE_SPEF RESOLVE_SDC RESOLVE_OUT} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(RESOLVE_ODB)
set spef $::env(RESOLVE_SPEF)
set sdc $::env(RESOLVE_SDC)
set out $::env(RESOLVE_OUT)
need_file $odb
need_file $spef
need_file [expr {$step eq "resolve" ? $sdc : $out}]

set corners {slow fast typical}
define_corners {*}$corners
# The kit's libraries carry timing groups on some output pins, which the reader reports and skips.
suppress_message STA 1212
foreach corner $corners {
  set libraries [corner_libraries $corner RESOLVE_CORNER $corners]
  if {[setting RESOLVE_VIEWS ""] ne ""} {
    lappend libraries $::env(RESOLVE_VIEWS)/tmr_partition_$corner.lib
  }
  foreach library $libraries {
    need_file $library
    read_liberty -corner $corner $library
  }
}
read_db $odb
foreach corner $corners {
  read_spef -corner $corner $spef
}

# The layout has its clock trees: the budgets count from propagated arrivals.
set ::clock_tree_built 1
if {$step eq "resolve"} {
  uplevel #0 [list source $sdc]
} else {
  set input [open $out]
  set text [read $input]
  close $input
  if {[regexp {mean_clock_arrival|at_mean_arrival|/opt/signoff} $text]} {
    fail "$out still uses the sign-off command's sdc.tcl"
  }
  uplevel #0 [list source $out]
}
set_propagated_clock [all_clocks]

if {$step eq "resolve"} {
  # The pin that at_mean_arrival picked for each clock while the SDC was read
  if {![array exists ::clock_arrival::chosen]} {
    fail "$sdc called no at_mean_arrival"
  }
  set picked {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $picked $clock] && [dict get $picked $clock] ne $pin} {
      fail "at_mean_arrival picked two pins for $clock: [dict get $picked $clock] and $pin"
    }
    dict set picked $clock $pin
  }

  set input [open $sdc]
  set text [read $input]
  close $input
  set sources [regexp -all -line {^source /opt/signoff/sdc\.tcl$} $text]
  if {$sources != 1} {
    fail "$sdc sources /opt/signoff/sdc.tcl $sources times, expected once"
  }
  regsub -line {^source /opt/signoff/sdc\.tcl$} $text \
    "# (the sign-off command's sdc.tcl, which picked the reference pins below on this layout)" text
  set calls [regexp -all -inline {\[at_mean_arrival ([^\]\s]+)\]} $text]
  foreach {call clock} $calls {
    if {![dict exists $picked $clock]} {
      fail "no pin was picked for $clock"
    }
    set written "\[list -clock $clock -reference_pin \[get_pins {[dict get $picked $clock]}\]\]"
    set text [string map [list $call $written] $text]
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival|/opt/signoff} $text]} {
    fail "$sdc uses the sign-off command's sdc.tcl in a form that this script does not write out"
  }

  # Where the picked pins stand against the mean arrival, at each corner
  set header "# Hand-off copy of [file tail $sdc], written by flow/common/resolve_sdc.tcl from\n"
  append header "# [file tail $odb]. The port budgets count from these register clock pins, picked on this\n"
  append header "# layout as the nearest to their clock's mean arrival at every corner:\n"
  foreach clock [dict keys $picked] {
    lassign [::clock_arrival::measure $clock] name pins means
    set pin [dict get $picked $clock]
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set rising [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
    foreach corner [dict keys $means] {
      set mean [sta::time_sta_ui [dict get $means $corner]]
      set at [sta::time_sta_ui [dict get $rising $corner]]
      append header [format "#   %s %s: %s at %.1f ps, mean of the registers %.1f ps\n" \
        $clock $corner $pin $at $mean]
    }
  }
  file mkdir [file dirname $out]
  set output [open $out w]
  puts -nonewline $output "$header\n$text"
  close $output
  puts "resolve_sdc: wrote $out"
}

# Worst slack of the port paths at each corner, for the comparison of the two sessions
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [format "%.3f" [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    puts [format "resolve_sdc: slack %s %s from inputs %s, to outputs %s" $corner $side \
      [worst -corner $corner -path_delay $delay -from [all_inputs]] \
      [worst -corner $corner -path_delay $delay -to [all_outputs]]]
  }
}
