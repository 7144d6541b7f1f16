# Survey for the threshold-voltage swaps of the routed top (eco_vt.tcl), one mode and one
# corner a session, on sign-off's extraction of the stage before
#
# REPORT_SDC       the mode's constraints
# VT_SPEF          sign-off's SPEF of the session's corner
# VT_FROM          stage read
# VT_HOLD_MARGIN   ps: hold endpoints under this slack are listed
# VT_HOLD_BLOCK_MARGIN  optional, ps: a hardened block's input pins under this slack are
#                  listed too (the hold-buffer stage's surveys)
# VT_CANDIDATES    optional: earlier surveys, whose listed cells get their setup slack here
# VT_OUT           the survey written here
#
# 'hold <endpoint> <slack> <cell> ...' gives a hold endpoint under the margin with the LVT
# cells of its worst path, nearest the endpoint first. 'setup <cell> <slack>' gives the
# worst setup slack through a cell's output, or 'setup <cell> none' where no constrained
# path runs through it. The session loads one corner alone, as sign-off times each corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_FROM).odb 6_final.sdc
if {[llength [sta::scenes]] != 1} {
  error "the survey needs one corner a session, found scenes [sta::scenes]"
}
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the survey reads times in ps, the session's unit is [sta::unit_scale time] s"
}

set handle [open $::env(VT_OUT) w]

# Hold endpoints under the margin, and with VT_HOLD_BLOCK_MARGIN the input pins of a
# hardened block under that margin as well (eco_hold_buffers.tcl). Each path is read into a
# line at once: a later search reuses the paths' storage.
proc hold_line {path} {
  set on_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set cell [[$pin instance] liberty_cell]
    # registers, latches and clock gates stay as they are
    if {$cell ne "NULL" && [string match *_ASAP7_75t_L [$cell name]] && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [$cell name]]} {
      set on_path [linsert $on_path 0 [get_full_name [$pin instance]]]
    }
  }
  return [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $on_path]
}
set lines [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $::env(VT_HOLD_MARGIN) -sort_by_slack] {
  set line [hold_line $path]
  dict set lines [lindex $line 0] $line
}
if {[info exists ::env(VT_HOLD_BLOCK_MARGIN)]} {
  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  if {![llength $block_pins]} {
    error "VT_HOLD_BLOCK_MARGIN is set, but the design has no hardened block's input pin"
  }
  set block_count 0
  foreach path [find_timing_paths -path_delay min -to $block_pins -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $::env(VT_HOLD_BLOCK_MARGIN) -sort_by_slack] {
    set line [hold_line $path]
    if {![dict exists $lines [lindex $line 0]]} {
      dict set lines [lindex $line 0] $line
      incr block_count
    }
  }
  utl::info FLW 912 "$block_count hardened-block input pins under $::env(VT_HOLD_BLOCK_MARGIN) ps besides"
}
set cells {}
set count 0
dict for {endpoint line} $lines {
  lassign $line endpoint slack on_path
  puts $handle [format "hold %s %.2f %s" $endpoint $slack $on_path]
  lappend cells {*}$on_path
  incr count
}
utl::info FLW 815 "$count hold endpoints listed, under $::env(VT_HOLD_MARGIN) ps or at a block pin under its margin"

# Setup slack through the cells that the hold lines name
if {[info exists ::env(VT_CANDIDATES)]} {
  foreach file $::env(VT_CANDIDATES) {
    set source [open $file]
    foreach line [split [read $source] \n] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^(setup|hold) } $line]} {
        error "unreadable line in $file: $line"
      }
      if {[lindex $line 0] eq "hold"} {
        lappend cells {*}[lrange $line 3 end]
      }
    }
    close $source
  }
  foreach cell [lsort -unique $cells] {
    set paths [find_timing_paths -path_delay max -through [get_pins $cell/*] -group_path_count 1]
    if {![llength $paths]} {
      puts $handle "setup $cell none"
    } else {
      puts $handle [format "setup %s %.2f" $cell [get_property [lindex $paths 0] slack]]
    }
  }
  utl::info FLW 816 "[llength [lsort -unique $cells]] cells surveyed for setup"
}
close $handle
