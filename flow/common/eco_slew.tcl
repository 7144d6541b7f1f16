# Slew repair on a routed level: SLEW_FROM to 7_slew
#
# A pin that sign-off's extraction puts over its slew limit, in the mode and corner of this
# session, gets the buffer, inverter or scan flop that drives its net replaced by the
# smallest larger one of its kind and flavour that brings the pin under SLEW_TARGET ps,
# timed on the same extraction. The larger cell is legalized with every other cell held,
# and the driver's nets are routed again in detail on their own guides, with the other
# nets' wires in place. With no pin over its limit the stage writes the database unchanged.
# Used at the top (flow/tmr_store/top.mk) and on the warn partition (eco/warn.mk).
# In run t13 net12683, a BUFx3 driving 31 fF (about 166 um) to two flops and a buffer from
# the repair at global route, read 343.1 ps on place12683/A at SS against the limit of 320;
# the repair's own estimate had it under the limit. In the warn partition's run pw6 the scan
# flop class_now[4], an SDFHx1, drove its broadcast net at 378.4 ps, and 327.0 ps as SLVT.
#
# SLEW_FROM    stage read (7_skew at the top, 7_vt in the warn partition)
# SLEW_SPEF    sign-off's SPEF of the session's corner
# REPORT_SDC   the mode's constraints
# SLEW_TARGET  ps that a repaired pin must come under

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_stage.tcl]
load_design $::env(SLEW_FROM).odb 6_final.sdc
if {[llength [sta::scenes]] != 1} {
  error "the stage needs one corner a session, found scenes [sta::scenes]"
}
set db [ord::get_db]
set block [ord::get_db_block]
foreach flavour {R SL} {
  set lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the stage reads times in ps, the session's unit is [sta::unit_scale time] s"
}

# Pins over their limit, with their slew
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      dict set found $pin $slew
    }
  }
  return $found
}

proc pin_slew {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [sta::time_sta_ui [tcl::mathfunc::max [sta::Vertex_slew $vertex rise max] [sta::Vertex_slew $vertex fall max]]]
}

# Larger cells of a driver's function and flavour, smallest first: BUFx3 gives BUFx4, BUFx4f,
# BUFx5, BUFx6f and so on, SDFHx1 gives SDFHx2, SDFHx3 and SDFHx4
proc larger_masters {master} {
  if {![regexp {^(BUF|INV|SDFH)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind size - flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_${flavour}\$" [$other getName] -> other_size] &&
          ($other_size > $size || ($other_size == $size && [$other getWidth] > [$master getWidth]))} {
        lappend found [list [$other getWidth] $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set origins [dict create]
set violators [slew_violators]
utl::info FLW 797 "[dict size $violators] pins over their slew limit"
set resized {}
dict for {pin slew} $violators {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [$driver getName] in [lmap entry $resized {$entry getName}]} {
    puts "SLEW: $pin ($slew ps): no driver to resize, or resized already"
    continue
  }
  set old [$driver getMaster]
  set chosen ""
  foreach master [larger_masters $old] {
    $driver swapMaster $master
    set after [pin_slew $pin]
    puts [format "SLEW: %s (%s ps): %s as %s gives %.1f ps" $pin $slew [$driver getName] [$master getName] $after]
    if {$after < $::env(SLEW_TARGET)} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    $driver swapMaster $old
    error "no larger cell than [$old getName] brings $pin under $::env(SLEW_TARGET) ps"
  }
  lappend resized $driver
  dict set origins [$driver getName] [$driver getLocation]
}

if {[llength $resized]} {
  remove_fillers
  # only the resized cells move
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # The nets are routed again on their own guides, as in eco_route.tcl, so a resized cell
  # must stay where they lead
  foreach inst $resized {
    lassign [dict get $origins [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    puts "SLEW: [$inst getName] placed [format %.3f $moved] um from where it stood"
    if {$moved > 2.0} {
      error "[$inst getName] moved $moved um in legalization, beyond its nets' guides"
    }
  }
  # A larger flop's clock pin stands elsewhere in the cell, so its clock net is routed
  # again too: left alone, the leaf net of class_now[4] in the warn partition's pw6 missed
  # the new pin, and sign-off's extraction found the net open.
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        puts "SLEW: [$net getName] routed again"
      }
    }
  }
  eco_detailed_route $::env(REPORTS_DIR)/7_slew_drc.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
utl::info FLW 798 "[llength $resized] drivers resized: [lmap inst $resized {$inst getName}]"

eco_write_stage 7_slew
utl::info FLW 799 "7_slew written"
