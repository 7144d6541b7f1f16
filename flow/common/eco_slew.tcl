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
# SLEW_SPLIT_BUFFER  where set, the buffer that splits a net which no larger driver repairs
#
# A net whose wire, not its driver, sets the slew gets no larger driver that helps: in the
# warn partition of run s25 (F3's RTL), place9379's net of 24 loads over 40 x 63 um read
# 362.2 ps at _25124_/A1, and 322.1 ps still with a BUFx24. Where SLEW_SPLIT_BUFFER is set,
# such a net keeps its driver and gets that buffer at the centre of its far loads (those
# further from the driver than half the furthest), which then drives them. The new nets are
# made inside an incremental global route, so that they get guides (see eco_skew_capture.tcl).
# After the route the stage writes the database, extracts it, and fails (removing what it
# wrote) if any pin is still over its limit.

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
set split_drivers {}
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
  if {$driver eq "" || [$driver getName] in [lmap entry [concat $resized $split_drivers] {$entry getName}]} {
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
    if {![info exists ::env(SLEW_SPLIT_BUFFER)]} {
      error "no larger cell than [$old getName] brings $pin under $::env(SLEW_TARGET) ps"
    }
    puts "SLEW: $pin: no larger cell than [$old getName] helps; its net is split"
    lappend split_drivers $driver
    continue
  }
  lappend resized $driver
  dict set origins [$driver getName] [$driver getLocation]
}

# Each net to split: its far loads get a buffer of their own at their centre
set new_cells {}
set split_nets {}
if {[llength $split_drivers]} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
foreach driver $split_drivers {
  set net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] - dx dy
    }
  }
  set loads {}
  set furthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set furthest [expr {max($furthest, $distance)}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance > $furthest / 2} {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for $name"
      }
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
  set buffer [insert_buffer -buffer_cell $::env(SLEW_SPLIT_BUFFER) -load_pins $far -location $centre \
    -buffer_name eco_slew_buffer_ -net_name eco_slew_net_]
  set cell [sta::sta_to_db_inst $buffer]
  lappend new_cells $cell
  lappend split_nets $net [[$cell findITerm Y] getNet]
  puts "SLEW: [$cell getName] drives [llength $far] of the [llength $loads] loads of [$net getName], from $centre"
}

if {[llength $resized] || [llength $new_cells]} {
  remove_fillers
  # only the resized and new cells move
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && $inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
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
    # with a split, the incremental global route gives moved cells' nets new guides
    if {$moved > 2.0 && ![llength $split_drivers]} {
      error "[$inst getName] moved $moved um in legalization, beyond its nets' guides"
    }
  }
  # A larger flop's clock pin stands elsewhere in the cell, so its clock net is routed
  # again too: left alone, the leaf net of class_now[4] in the warn partition's pw6 missed
  # the new pin, and sign-off's extraction found the net open.
  set nets $split_nets
  foreach net $split_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "SLEW: [$net getName] routed again"
  }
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
  if {[llength $split_drivers]} {
    global_route -end_incremental
  }
  eco_detailed_route $::env(REPORTS_DIR)/7_slew_drc.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
utl::info FLW 798 "[llength $resized] drivers resized, [llength $new_cells] nets split: [lmap inst [concat $resized $split_drivers] {$inst getName}]"

# The database is written before the level is extracted, as in the hold ECO
# (eco_hold.tcl), which also routes after an incremental global route. Extracted first
# (81711fd), the stage wrote a 7_slew that the router could not take up again in run
# s25 (a plain detailed_route of it rose to 524,237 violations in its first pass, where
# 7_vt's stood at 38); that order was the one difference found from the hold ECO.
eco_write_stage 7_slew
if {[llength $split_drivers]} {
  # the split nets' slews on the extraction that eco_write_stage wrote, as eco_hold.tcl
  # reads its own
  read_spef $::env(RESULTS_DIR)/7_slew.spef
  set left [slew_violators]
  dict for {pin slew} $left {
    puts "SLEW: $pin still at $slew ps"
  }
  if {[dict size $left]} {
    foreach file [glob -nocomplain $::env(RESULTS_DIR)/7_slew.*] {
      file delete $file
    }
    error "[dict size $left] pins stay over their slew limit after the splits; 7_slew removed"
  }
}
utl::info FLW 799 "7_slew written"
