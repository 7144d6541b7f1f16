# Hold ECO on a routed level, timed on sign-off's extracted parasitics
#
# ECO_PARASITICS   folder of sign-off's SS.spef and FF.spef of 6_final
# ECO_HOLD_MARGIN  hold slack (ps) at FF that every endpoint must reach
# ECO_HOLD_BUFFER  the buffer put in front of each endpoint
# ECO_BUFFER_DELAY if set, that buffer's delay (ps) at FF: an endpoint then takes as many
#                  buffers in a chain as its miss needs; if unset, one buffer each
# ECO_DEF          where the new database's DEF goes, for the GDS step
# ECO_EXTRA_HOLD   optional: a file of 'pin slack' lines, hold endpoints of another mode
#                  under the margin at FF (from hold_survey.tcl), buffered as well
# ECO_SETUP        optional: if 1, input buffers far from their pins go back to them,
#                  repair_timing -setup resizes, and every net of a new, resized or moved
#                  cell is routed again
# ECO_FREE_PORTS   optional, with ECO_SETUP: ports held at 0 by case analysis in the
#                  functional mode whose nets get a buffer tree
# ECO_NEIGHBOUR_HALO optional: um around each new, resized or moved cell; the nets of every
#                  cell within it are routed again as well
# ECO_SDC          optional: constraints sourced over the flow's 6_final.sdc
# ECO_PRE_TCL      optional: edits made before the hold search (the top's clock edits)
# ECO_SLEW_MARGIN  optional, with ECO_SETUP: percent of margin for repair_design on slew
#                  and capacitance, ahead of the setup repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Sign-off extracts each corner itself, with its own via resistances, and
# those figures decide the margin. The flow's own SPEF read 3 to 6 ps
# away from them on the worst hold paths.
foreach {corner signoff_corner} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$signoff_corner.spef
}

# Edits that come before the hold search, such as clock edits (ECO_PRE_TCL); they leave
# their new cells and changed nets in ::eco_pre_cells and ::eco_pre_nets
set ::eco_pre_cells {}
set ::eco_pre_nets {}
if {[info exists ::env(ECO_PRE_TCL)]} {
  source $::env(ECO_PRE_TCL)
}

# ECO_SDC, where given, replaces the flow's constraints with sign-off's: at the top the flow
# times scan_en as a free input (flow/tmr_store/flow.sdc), and sign-off holds it at 0. It is
# read after the edits above, since its port budgets count from a register picked near the
# mean clock arrival as the layout then stands. Read before them (run t7's first ECO try),
# 635 endpoints fell under the hold margin, where the survey of the same database, without
# the edits, found 12.
if {[info exists ::env(ECO_SDC)]} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ECO_SDC)]
  set_propagated_clock [all_clocks]
}

# hold endpoints under the margin at FF
set margin $::env(ECO_HOLD_MARGIN)
set fast [sta::find_scene fast]
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    error "hold endpoint [get_full_name $pin] is an output port, which this ECO does not buffer"
  }
  lappend endpoints $pin
}
# endpoints of another mode, with their slack there
set extra_slack [dict create]
if {[info exists ::env(ECO_EXTRA_HOLD)]} {
  set handle [open $::env(ECO_EXTRA_HOLD)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      error "unreadable line in $::env(ECO_EXTRA_HOLD): $line"
    }
    set pin [get_pins $name]
    dict set extra_slack $name $slack
    if {[lsearch -exact [lmap known $endpoints {get_full_name $known}] $name] < 0} {
      lappend endpoints $pin
    }
  }
  close $handle
}
puts "ECO: [llength $endpoints] hold endpoints under $margin ps at FF"
if {![llength $endpoints]} {
  # Nothing to mend: the database goes on unchanged as 7_eco, so that the GDS step and
  # sign-off read the same stage in every run (the warn partition's pw5 had no endpoint
  # under 5 ps). The base partition's run took the other branch.
  orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
  write_verilog $::env(RESULTS_DIR)/7_eco.v
  write_def $::env(ECO_DEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco.spef
  utl::info FLW 807 "no hold endpoint under $margin ps at FF: 7_eco written unchanged"
  exit 0
}

set before [open $::env(REPORTS_DIR)/7_eco_before.rpt w]
set counts [dict create]
foreach pin $endpoints {
  report_checks -path_delay min -scenes $fast -to $pin -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/7_eco_before_paths.rpt
  set slack [get_property [find_timing_paths -path_delay min -scenes $fast -to $pin] slack]
  if {[dict exists $extra_slack [get_full_name $pin]]} {
    set slack [expr {min($slack, [dict get $extra_slack [get_full_name $pin]])}]
  }
  set count 1
  if {[info exists ::env(ECO_BUFFER_DELAY)]} {
    set count [expr {max(1, int(ceil(($margin - $slack) / $::env(ECO_BUFFER_DELAY))))}]
  }
  dict set counts [get_full_name $pin] $count
  puts $before "[get_full_name $pin] hold FF [format %.1f $slack], $count buffers"
}
close $before

set block [ord::get_db_block]
set buffer_cell $::env(ECO_HOLD_BUFFER)
set changed_nets $::eco_pre_nets
set new_cells $::eco_pre_cells

# Where setup repair is asked, the cells and nets as they are now, then input buffers
# back at their pins and the freed ports buffered
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  # An input port's buffer that global placement left far from its pin makes the port's
  # weak driver charge the long wire: expiry_ready reached its buffer after 140 ps at SS
  # in run t6. Each such buffer goes back beside its pin.
  set limit [ord::microns_to_dbu 20]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match input* [$inst getName]]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $limit} {
      puts "ECO: [$inst getName] moved to the pin of [$bterm getName], [format %.1f [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]] um away"
      $inst setLocation $pin_x $pin_y
    }
  }

  # A port held by case analysis in the functional mode gets no buffer from the flow
  # (buffer_ports and repair_design skip constant nets), and scan_en reached its 3,739 pins
  # straight from the port in run t6, with a slew of 126 ns. Each port in ECO_FREE_PORTS gets
  # a buffer at its pin, and repair_design then builds its tree on placement parasitics,
  # with every other net held.
  if {[info exists ::env(ECO_FREE_PORTS)]} {
    foreach port $::env(ECO_FREE_PORTS) {
      set bterm [$block findBTerm $port]
      set port_net [$bterm getNet]
      set load_pins [get_pins -of_objects [get_nets [$port_net getName]]]
      set pin [$bterm getBBox]
      set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $load_pins \
        -location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]] \
        -buffer_name eco_port_buffer_ -net_name eco_port_net_]
      puts "ECO: [get_full_name $buffer] drives the [llength $load_pins] loads of $port"
      unset_case_analysis [get_ports $port]
    }
    set_dont_touch [get_nets *]
    set free_nets {}
    foreach inst [$block getInsts] {
      if {[string match eco_port_buffer_* [$inst getName]]} {
        lappend free_nets [get_nets [[[$inst findITerm Y] getNet] getName]]
      }
    }
    unset_dont_touch $free_nets
    estimate_parasitics -placement
    repair_design_helper
    unset_dont_touch [get_nets *]
    foreach port $::env(ECO_FREE_PORTS) {
      set_case_analysis 0 [get_ports $port]
    }
  }

  # Slew repair, where ECO_SLEW_MARGIN asks for it, on sign-off's parasitics. In run t7, 88
  # pins of nets that cross the 126 um channels between the partitions, where no cell may
  # stand, were over the 320 ps slew limit at SS after detailed routing, driven by BUFx2
  # and BUFx3; global-route parasitics had not shown them.
  if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  }
}

# open the routing for edits
source $::env(FASTROUTE_TCL)
remove_fillers
# The setup repair estimates the nets it changes from global routes, and the database's
# route guides no longer matched its nets (RSZ-0074 in the first try at the top), so the
# design is routed globally once more before the edits. Detailed wires stay as they are.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  # The detailed wires already hold their resources, so this pass can end congested
  # (GRT-0116 at the top); the detailed router settles it.
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  estimate_parasitics -global_routing
}
global_route -start_incremental

# Setup repair, where asked, on global-route parasitics. A new, resized or moved cell, and
# every net of it or with other pins than before, count as changed.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  # Sizing and pin swaps only: new buffers made the resizer build trees from global
  # routes, which stopped at the top on a net whose guide reached one of its two pins
  # (RSZ-0074), even after a fresh global route.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" \
    -skip_buffering -skip_gate_cloning -repair_tns 100 -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend changed_nets [$iterm getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins} {
      lappend changed_nets $net
    }
  }
  puts "ECO: setup repair changed [llength $new_cells] cells and [llength [lsort -unique $changed_nets]] nets"
}

# One buffer, or a chain of them, goes in front of each hold endpoint, placed
# at its flop. At the partition a BUFx2 adds about 10 ps at FF, the size of
# the misses it mends there.
foreach pin $endpoints {
  set iterm [sta::sta_to_db_pin $pin]
  set location [[$iterm getInst] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set index 0} {$index < [dict get $counts [get_full_name $pin]]} {incr index} {
    # insert_buffer appends a number to both names
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_buffer_ -net_name eco_hold_net_]
    set new_cell [sta::sta_to_db_inst $buffer]
    lappend new_cells $new_cell
    lappend changed_nets [[$new_cell findITerm A] getNet] [[$new_cell findITerm Y] getNet]
    puts "ECO: [$new_cell getName] ($buffer_cell) ahead of [get_full_name $pin], net [[[$new_cell findITerm A] getNet] getName]"
  }
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Where asked, the nets of every cell beside a new, resized or moved one are routed again
# too: at the top, detailed routing stopped after 30 minutes with DRT-1231 on a flop's D pin
# next to the new cells, on a net the ECO had not touched.
if {[info exists ::env(ECO_NEIGHBOUR_HALO)]} {
  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
  set boxes {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend changed_nets [$iterm getNet]
          }
        }
        incr neighbours
        break
      }
    }
  }
  puts "ECO: $neighbours cells beside the new ones have their nets routed again"
}

# reroute the nets whose pins changed
foreach net [lsort -unique $changed_nets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The detailed router can stop with DRT-1231, a pin without an access point, on a net that
# the edit did not touch: at the top it stopped twice so on a flop's D pin beside the new
# cells, 30 to 45 minutes in. Each time, the wires of every net of the cells within 5 um of
# that pin's cell are destroyed as well, and the changed nets are routed again, at most
# three times.
proc route_eco {attempt} {
  # The error's own message is its code alone, so the router's report is kept as well
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1} message]
  set report [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $report -> inst_name pin_name]} {
    error "detailed routing stopped: $message"
  }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "detailed routing stopped on $inst_name/$pin_name, which is no instance: $message"
  }
  set halo [ord::microns_to_dbu 5]
  set centre [$inst getBBox]
  global_route -start_incremental
  set cleared {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set box [$other getBBox]
    if {[$box xMax] < [$centre xMin] - $halo || [$box xMin] > [$centre xMax] + $halo ||
        [$box yMax] < [$centre yMin] - $halo || [$box yMin] > [$centre yMax] + $halo} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend cleared [$net getName]
      }
    }
  }
  global_route -end_incremental
  utl::warn FLW 895 "DRT-1231 at [$inst getName]/$pin_name: [llength [lsort -unique $cleared]] nets around it routed again (attempt [expr {$attempt + 1}])"
  route_eco [expr {$attempt + 1}]
}
# The tree's non-default rules come off for the route and go back on after it, as in
# eco_route.tcl and eco_stage.tcl: with them in place, the ECO route of run s24's base
# partition stood at 114 spacing markers on the trees of the write banks' clock gates
# through every pass.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
route_eco 0
foreach pair $rules {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
# The router can also end with markers left, which writes a database that sign-off's routing
# check would fail (643 in run t7's ECO, most of them spacing to the supply rails)
set markers 0
set handle [open $::env(REPORTS_DIR)/7_eco_route_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $handle
if {$markers > 0} {
  error "detailed routing of the ECO left $markers violations, see $::env(REPORTS_DIR)/7_eco_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# outputs
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_verilog $::env(RESULTS_DIR)/7_eco.v
write_def $::env(ECO_DEF)

# Slack after the edit. This extraction uses the flow's rules, not
# sign-off's, so it guides the margin and sign-off decides.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
set after [open $::env(REPORTS_DIR)/7_eco_after.rpt w]
foreach pin $endpoints {
  set slack [get_property [find_timing_paths -path_delay min -scenes $fast -to $pin] slack]
  puts $after "[get_full_name $pin] hold FF [format %.1f $slack]"
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $after "$corner $side worst [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]"
  }
}
close $after
puts [exec cat $::env(REPORTS_DIR)/7_eco_after.rpt]
