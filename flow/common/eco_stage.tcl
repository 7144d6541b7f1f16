# Helpers of the ECO stages on a routed database (flow/tmr_store/eco_*.tcl)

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
