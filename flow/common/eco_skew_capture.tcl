# Useful skew at capture registers of a routed partition: SKEW_FROM to 7_skew
#
# A setup endpoint of the functional mode that the SLVT swaps leave under SKEW_SETUP_MARGIN
# at SS gets its register's clock later: one buffer after another goes in front of the
# register's clock pin, placed at the register, until the endpoint reaches the margin. The
# register must have room for the shift on both sides, read from the surveys of
# vt_fast_survey.tcl on the same database: the paths it launches keep SKEW_SETUP_MARGIN
# ps of setup after the shift, and the paths that end at its data pins keep SKEW_HOLD_NEED
# ps of hold at FF, in every mode, the scan input with delay buffers of its own where it
# needs them. (A later clock only helps the hold of the paths that the register launches.) In the warn partition's run pw6, u_extract.group_best[34] stood
# at -21.0 ps with every cell of its path SLVT but the launching flop: its clock came
# 88 ps before that flop's, and the paths that it launches had 45.6 ps to spare.
# The new cells are legalized with every other cell held, and the register's clock net and
# the new nets are routed again, globally and then in detail. With no endpoint to mend the
# stage writes the database unchanged.
#
# SKEW_FROM          stage read (7_slew)
# SKEW_SPEF          sign-off's SS.spef of the stage read, or of one with the same wires
#                    but for the few that the slew repair routes again
# REPORT_SDC         the functional constraints
# SKEW_SURVEYS       surveys of every mode and corner of SKEW_FROM
# SKEW_SETUP_MARGIN  ps
# SKEW_HOLD_NEED     ps of hold that a register must keep after its shift
# SKEW_BUFFER        the clock buffer put in front of a register
# SKEW_MAX_BUFFERS   buffers at most in front of one register
# SKEW_SCAN_BUFFER   the buffer put in front of a scan input for its hold
# SKEW_SCAN_BUFFER_DELAY  ps that one of them adds at FF, for their count

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_stage.tcl]
eco_timing_session $::env(SKEW_FROM) $::env(SKEW_SPEF) $::env(REPORT_SDC)
set block [ord::get_db_block]

set endpoints {}
set launch [dict create]
set hold [dict create]
set hold_surveys [dict create]
set fast_surveys 0
foreach file $::env(SKEW_SURVEYS) {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    switch [lindex $line 0] {
      setup {
        if {[string match *func_SS.txt $file]} {
          lappend endpoints [lrange $line 1 2]
        }
      }
      capture {
        if {[string match *func_SS.txt $file]} {
          dict set launch [lindex $line 1] [lindex $line 2]
        }
      }
      slew {}
      hold {}
      holdin {
        lassign $line kind cell pin slack
        if {$slack eq "none"} {
          set slack 1e9
        }
        if {![dict exists $hold $cell $pin] || $slack < [dict get $hold $cell $pin]} {
          dict set hold $cell $pin $slack
        }
        dict lappend hold_surveys $cell [file tail $file]
      }
      default {
        error "unreadable line in $file: $line"
      }
    }
  }
  if {[string match *_FF.txt $file]} {
    incr fast_surveys
  }
}
if {$fast_surveys == 0} {
  error "no fast survey among $::env(SKEW_SURVEYS)"
}

proc setup_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] 0] slack]
}

set margin $::env(SKEW_SETUP_MARGIN)
set new_cells {}
set changed_nets {}
set left 0
set edits {}
foreach entry [lsort -real -index 1 $endpoints] {
  lassign $entry endpoint slack
  set flop_name [file dirname $endpoint]
  set slack [setup_slack $endpoint]
  if {$slack >= $margin} {
    puts [format "SKEW: %s at %.2f ps, over the margin" $endpoint $slack]
    continue
  }
  if {![dict exists $launch $flop_name]} {
    puts "SKEW: $endpoint ([format %.2f $slack] ps): no register captures it"
    incr left
    continue
  }
  set need [expr {$margin - $slack}]
  set out [dict get $launch $flop_name]
  if {$out ne "none" && $out - $need < $margin} {
    puts [format "SKEW: %s (%.2f ps): the paths that %s launches have %.2f ps, too little for a shift of %.2f" \
      $endpoint $slack $flop_name $out $need]
    incr left
    continue
  }
  # Each data pin must keep SKEW_HOLD_NEED after the shift. The scan input may get it
  # from delay buffers of its own, which no functional path crosses: in pw6 the shortest
  # hold into group_best[34] was its scan input's, 14.2 ps from the flop before it on the
  # chain, against 138.2 ps on its D pin.
  set scan_buffers 0
  set short ""
  if {![dict exists $hold $flop_name] ||
      [llength [lsort -unique [dict get $hold_surveys $flop_name]]] < $fast_surveys} {
    set short "no hold survey"
  } else {
    dict for {pin pin_hold} [dict get $hold $flop_name] {
      set after [expr {$pin_hold - $need}]
      if {$after >= $::env(SKEW_HOLD_NEED)} continue
      if {$pin eq "SI"} {
        set scan_buffers [expr {int(ceil(($::env(SKEW_HOLD_NEED) - $after) / $::env(SKEW_SCAN_BUFFER_DELAY)))}]
      } else {
        set short [format "%s at %.2f ps of hold" $pin $pin_hold]
      }
    }
  }
  if {$short ne ""} {
    puts [format "SKEW: %s (%.2f ps): %s has too little hold for a shift of %.2f: %s" $endpoint $slack $flop_name $need $short]
    incr left
    continue
  }
  # The new nets are made inside the incremental global route. One made before it gets a route
  # only if legalization takes one of its pins to another gcell: in the warn partition's 7_skew
  # of run s23, two such nets kept their gcells, had no guides and stayed unrouted.
  if {![llength $new_cells]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
  }
  set clock_pin [get_pins $flop_name/CLK]
  set flop [sta::sta_to_db_inst [get_cells $flop_name]]
  lassign [$flop getLocation] x y
  lappend changed_nets [[$flop findITerm CLK] getNet]
  if {$scan_buffers > 0} {
    lappend changed_nets [[$flop findITerm SI] getNet]
  }
  for {set count 0} {$count < $scan_buffers} {incr count} {
    set buffer [insert_buffer -buffer_cell $::env(SKEW_SCAN_BUFFER) -load_pins [list [get_pins $flop_name/SI]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_scan_buffer_ -net_name eco_scan_net_]
    set cell [sta::sta_to_db_inst $buffer]
    lappend new_cells $cell
    lappend changed_nets [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]
    puts "SKEW: [$cell getName] ahead of $flop_name/SI, for hold after the shift"
  }
  for {set count 0} {$count < $::env(SKEW_MAX_BUFFERS) && $slack < $margin} {incr count} {
    # insert_buffer appends a number to both names
    set buffer [insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins [list $clock_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_skew_buffer_ -net_name eco_skew_net_]
    set cell [sta::sta_to_db_inst $buffer]
    lappend new_cells $cell
    lappend changed_nets [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]
    set slack [setup_slack $endpoint]
    puts [format "SKEW: %s ahead of %s/CLK: %s at %.2f ps" [$cell getName] $flop_name $endpoint $slack]
  }
  if {$slack < $margin} {
    incr left
  }
  lappend edits $flop_name
}

if {[llength $new_cells]} {
  remove_fillers
  eco_legalize_new_cells $new_cells
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "SKEW: [$net getName] routed again"
  }
  global_route -end_incremental
  eco_detailed_route $::env(REPORTS_DIR)/7_skew_drc.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
set scan_cells [llength [lsearch -all -glob [lmap cell $new_cells {$cell getName}] eco_scan_buffer_*]]
utl::info FLW 706 "[expr {[llength $new_cells] - $scan_cells}] clock buffers and $scan_cells scan-input buffers at [llength $edits] registers; $left endpoints stay under $margin ps"

eco_write_stage 7_skew
utl::info FLW 707 "7_skew written"
