# Helpers of the ECO stages on a routed database (flow/tmr_store/eco_*.tcl, flow/common/eco_vt_fast.tcl)

# Markers in a detailed-routing report
proc eco_router_markers {report} {
  set markers 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
  return $markers
}

# The stage's database, its netlist as the flow writes 6_final.v (without the fill and tap
# cells), and its parasitics from the flow's extraction
proc eco_write_stage {stage} {
  orfs_write_db $::env(RESULTS_DIR)/$stage.odb
  write_verilog $::env(RESULTS_DIR)/$stage.v -remove_cells [find_physical_only_masters]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
}

# Legalisation of the new cells alone: every other placed cell is locked for it
proc eco_legalize_new_cells {new_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Pin and obstruction shapes of a master, to tell whether two flavours of a cell share their
# footprint and wires
proc shapes_of {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    # the implant layers are what tells the flavours apart
    if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} continue
    lappend found [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# A timing session of one corner on sign-off's extraction: the stage's database, that
# corner's SPEF and one mode's constraints, with times in ps. The flow's session reads the
# libraries of the corner that CORNER names.
proc eco_timing_session {stage spef sdc} {
  uplevel #0 [list load_design $stage.odb 6_final.sdc]
  if {[llength [sta::scenes]] != 1} {
    error "the session needs one corner, found scenes [sta::scenes]"
  }
  read_spef $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session reads times in ps, its unit is [sta::unit_scale time] s"
  }
}

# The twin of an instance's cell in another threshold-voltage flavour (L, R or SL), checked
# to share the cell's footprint and its pin and obstruction shapes, so that a swap keeps
# every wire
proc eco_twin {inst from to} {
  set old [$inst getMaster]
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$old getName] -> base]} {
    error "[$inst getName] is a [$old getName], not a cell of flavour $from"
  }
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$new eq "NULL"} {
    error "no ${base}_ASAP7_75t_$to for [$inst getName]"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [shapes_of $old] ne [shapes_of $new]} {
    error "[$new getName] does not share the footprint and shapes of [$old getName]"
  }
  return $new
}

# Detailed routing of the nets whose wires an ECO destroyed, on their guides, with the
# tree's non-default rules off for the route as in eco_route.tcl; the route must leave no
# marker and no unrouted net
proc eco_detailed_route {report args} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -output_drc $report {*}$args
  foreach pair $rules {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  set markers [eco_router_markers $report]
  if {$markers > 0} {
    error "the detailed route left $markers violations, see $report"
  }

  # A net without guides is left alone by the router. Another incremental global route
  # gives it none while its pins stay in their gcells, so the nets are named and the stage
  # stops.
  if {![design_is_routed]} {
    set unrouted [eco_unrouted_nets]
    error "the detailed route left [llength $unrouted] nets unrouted: [lmap net $unrouted {$net getName}]"
  }
}

# signal nets with two or more pins and no wire
proc eco_unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "design_is_routed found unrouted nets, and none lacks a wire"
  }
  return $nets
}
