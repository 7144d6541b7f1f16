# Survey for the hold-cell trim of the routed top (eco_trim.tcl), one mode and one corner a
# session, on sign-off's extraction of 6_final
#
# REPORT_SDC        the mode's constraints
# TRIM_SPEF         sign-off's SPEF of the session's corner
# TRIM_OUT          the survey written here
# TRIM_SETUP_MARGIN ps: with it, the session lists the setup endpoints under this slack and
#                   the hold cells (HB*) on each one's worst path ('setup' lines), and
#                   surveys those cells
# TRIM_CANDIDATES   without TRIM_SETUP_MARGIN: a survey of the first kind, whose hold cells
#                   this session surveys
#
# Each surveyed cell gets a line 'hold <cell> <slack> <delay>': the worst hold slack (ps) of
# the paths through its output in this mode and corner, and the cell's own delay (ps) on
# that path, or 'hold <cell> none' where no constrained path runs through it. The session
# loads one corner alone (CORNER on the command line), as sign-off times each corner, so
# that the port budgets count from the register that the corner itself puts near the mean.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {[llength [sta::scenes]] != 1} {
  error "the survey needs one corner a session, found scenes [sta::scenes]"
}
read_spef $::env(TRIM_SPEF)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
# Slacks, margins and arrivals below are in the session's time unit, ps for this library
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the survey reads times in ps, the session's unit is [sta::unit_scale time] s"
}

set handle [open $::env(TRIM_OUT) w]
set cells {}
if {[info exists ::env(TRIM_SETUP_MARGIN)]} {
  set margin $::env(TRIM_SETUP_MARGIN)
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set on_path {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell ne "NULL" && [string match HB* [$cell name]] && [sta::pin_direction $pin] eq "output"} {
        lappend on_path [get_full_name $inst]
      }
    }
    puts $handle [format "setup %s %.2f %s" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $on_path]
    lappend cells {*}$on_path
    incr count
  }
  utl::info FLW 853 "$count setup endpoints under $::env(TRIM_SETUP_MARGIN) ps"
} elseif {[info exists ::env(TRIM_CANDIDATES)]} {
  set source [open $::env(TRIM_CANDIDATES)]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(setup|hold) } $line]} {
      error "unreadable line in $::env(TRIM_CANDIDATES): $line"
    }
    if {[lindex $line 0] eq "setup"} {
      lappend cells {*}[lrange $line 3 end]
    }
  }
  close $source
} else {
  error "the survey needs TRIM_SETUP_MARGIN or TRIM_CANDIDATES"
}

foreach cell [lsort -unique $cells] {
  set output [get_pins $cell/Y]
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
  if {![llength $paths]} {
    puts $handle "hold $cell none"
    continue
  }
  set path [lindex $paths 0]
  set in_arrival ""
  set out_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[get_full_name [$pin instance]] ne $cell} continue
    if {[sta::pin_direction $pin] eq "input"} {
      set in_arrival [get_property $point arrival]
    } else {
      set out_arrival [get_property $point arrival]
    }
  }
  if {$in_arrival eq "" || $out_arrival eq ""} {
    error "the worst hold path through $cell does not show both of its pins"
  }
  puts $handle [format "hold %s %.2f %.2f" $cell [get_property $path slack] \
    [expr {$out_arrival - $in_arrival}]]
}
close $handle
utl::info FLW 854 "[llength [lsort -unique $cells]] hold cells surveyed in $::env(TRIM_OUT)"
