# SLVT swaps on a routed partition: FAST_FROM to FAST_TO
#
# Two kinds of miss in sign-off's extraction at SS are mended by swapping cells from LVT to
# their SLVT twins, which share one footprint and one set of pin and obstruction shapes, so
# that every wire stays (the stage checks that for each cell before it swaps):
# - a pin over FAST_SLEW_TARGET: the cell that drives its net, a register included. In run
#   pw5 the scan flops class_now[4] and class_edge[31] drove 20 fF broadcast nets at 360.5
#   and 334.1 ps against the limit of 320; as SDFHx1 SLVT they gave 310.4 and 287.7 ps.
# - a setup endpoint of the functional mode under FAST_SETUP_MARGIN: the cells of its worst
#   path, the one with the largest delay first and its worst path timed again after each
#   swap, until the endpoint reaches the margin. Registers stay as they are.
# A cell is swapped only if the fast surveys give its hold slack, through any of its pins
# and in every mode, as at least FAST_HOLD_NEED ps, since the faster cell takes hold margin.
# The session loads the slow corner alone and the functional mode, as sign-off times each
# corner; a setup endpoint of the shift survey is listed and left alone. With nothing to
# mend the stage writes its database unchanged. The swaps keep every wire, so a second
# round (eco/warn.mk) surveys the first round's database on the same extraction.
#
# FAST_FROM          stage read (7_eco, or the round before)
# FAST_TO            stage written
# FAST_SPEF          sign-off's SS.spef of 7_eco, whose wires every round keeps
# REPORT_SDC         the functional constraints
# FAST_SURVEYS       surveys of every mode and corner (vt_fast_survey.tcl)
# FAST_SETUP_MARGIN  ps, as in the surveys
# FAST_SLEW_TARGET   ps, as in the surveys
# FAST_HOLD_NEED     ps of hold slack that a swapped cell must have
# FAST_MAX_SWAPS     swaps at most for one endpoint

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_stage.tcl]
eco_timing_session $::env(FAST_FROM) $::env(FAST_SPEF) $::env(REPORT_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# the surveys
set setup_lines {}
set slew_lines {}
set hold [dict create]
set hold_surveys [dict create]
set fast_surveys 0
foreach file $::env(FAST_SURVEYS) {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set role ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    switch [lindex $line 0] {
      setup {
        lappend setup_lines [list [file tail $file] {*}$line]
        set role setup
      }
      slew {
        lappend slew_lines $line
        set role setup
      }
      capture - holdin {
        # for the useful-skew stage (eco_skew_capture.tcl)
      }
      hold {
        lassign $line kind cell slack
        if {$slack eq "none"} {
          set slack 1e9
        }
        if {![dict exists $hold $cell] || $slack < [dict get $hold $cell]} {
          dict set hold $cell $slack
        }
        dict lappend hold_surveys $cell [file tail $file]
        set role hold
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
  error "no fast survey among $::env(FAST_SURVEYS)"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# a cell may be swapped if it is LVT, its twin shares its shapes and every fast survey
# gives it enough hold slack
proc eligible {name} {
  global hold hold_surveys fast_surveys
  if {![dict exists $hold $name] ||
      [llength [lsort -unique [dict get $hold_surveys $name]]] < $fast_surveys ||
      [dict get $hold $name] < $::env(FAST_HOLD_NEED)} {
    return 0
  }
  return [regexp {_ASAP7_75t_L$} [[[find_inst $name] getMaster] getName]]
}

set swapped {}
proc swap {name reason} {
  global swapped
  set inst [find_inst $name]
  set old [$inst getMaster]
  set new [eco_twin $inst L SL]
  $inst swapMaster $new
  lappend swapped $name
  puts "VT: $name [$old getName] -> [$new getName] ($reason)"
}

proc pin_slew {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [sta::time_sta_ui [tcl::mathfunc::max [sta::Vertex_slew $vertex rise max] [sta::Vertex_slew $vertex fall max]]]
}

# 1. slew: the drivers of the nets
set slew_pins [dict create]
foreach line $slew_lines {
  lassign $line kind pin slew driver
  dict set slew_pins $pin $slew
  if {$driver eq "-" || $driver in $swapped} continue
  if {![eligible $driver]} {
    puts "VT: $pin ($slew ps): its driver $driver may not be swapped"
    continue
  }
  swap $driver "drives $pin at $slew ps"
}
set slew_left 0
dict for {pin slew} $slew_pins {
  set now [pin_slew $pin]
  puts [format "VT: slew %s %.1f -> %.1f ps" $pin $slew $now]
  if {$now > $::env(FAST_SLEW_TARGET)} {
    incr slew_left
  }
}

# 2. setup endpoints of the functional survey, worst first
set margin $::env(FAST_SETUP_MARGIN)
set setup_left 0
foreach line [lsort -real -index 3 $setup_lines] {
  set survey [lindex $line 0]
  set endpoint [lindex $line 2]
  if {![string match *func_SS.txt $survey]} {
    puts "VT: $endpoint ([lindex $line 3] ps in $survey): not mended, since this session times the functional mode"
    incr setup_left
    continue
  }
  set swaps 0
  while 1 {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
    set slack [get_property $path slack]
    if {$slack >= $margin} break
    if {$swaps >= $::env(FAST_MAX_SWAPS)} {
      puts [format "VT: %s at %.2f ps after %d swaps: the limit" $endpoint $slack $swaps]
      incr setup_left
      break
    }
    # the eligible cell of the path with the largest delay
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        set name [get_full_name [$pin instance]]
        set cell [[$pin instance] liberty_cell]
        if {![regexp {^(SDF|DFF|DLL|DHL|ICG)} [$cell name]] && [eligible $name] &&
            $arrival - $previous > $best_delay} {
          set best $name
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      puts [format "VT: %s at %.2f ps: no cell on its path may be swapped" $endpoint $slack]
      incr setup_left
      break
    }
    swap $best [format "%.1f ps on the path to %s at %.2f ps" $best_delay $endpoint $slack]
    incr swaps
  }
  if {$slack >= $margin} {
    puts [format "VT: %s %.2f -> %.2f ps with %d swaps" $endpoint [lindex $line 3] $slack $swaps]
  }
}

utl::info FLW 703 "[llength $swapped] cells swapped to SLVT; in this session $slew_left pins stay over $::env(FAST_SLEW_TARGET) ps and $setup_left setup endpoints under $margin ps"
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
utl::info FLW 704 [format "worst setup at SS in the functional mode: %.2f ps" [get_property $worst slack]]

eco_write_stage $::env(FAST_TO)
utl::info FLW 705 "$::env(FAST_TO) written"
