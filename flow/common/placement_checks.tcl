# Stop the flow on constraint, macro or supply faults

# PARTITION_SDC_FILES holds every mode's SDC, the flow's own mode last.
set block [ord::get_db_block]
set faults {}

# SDC names that match nothing: each mode's file is read again with every
# pattern of an object query tried on its own. The flow's mode comes last, so
# it stays in force.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
proc strict_query {query args} {
  set found [uplevel 1 [list ::loose_$query {*}$args]]
  set flags {}
  set patterns {}
  set skip_next 0
  foreach arg $args {
    if {$skip_next} {
      set skip_next 0
    } elseif {$arg in {-filter -of_objects -hsc}} {
      set skip_next 1
      if {$arg eq "-of_objects"} {
        return $found
      }
    } elseif {[string match -* $arg]} {
      lappend flags $arg
    } else {
      lappend patterns {*}$arg
    }
  }
  foreach pattern $patterns {
    if {[llength [uplevel 1 [list ::loose_$query -quiet {*}$flags $pattern]]] == 0} {
      lappend ::unmatched_queries "$query $pattern"
    }
  }
  return $found
}
foreach query $queries {
  rename ::$query ::loose_$query
  interp alias {} ::$query {} strict_query $query
}
foreach sdc $::env(PARTITION_SDC_FILES) {
  set ::unmatched_queries {}
  read_sdc $sdc
  foreach query $::unmatched_queries {
    lappend faults "[file tail $sdc]: '$query' matches nothing"
  }
}
foreach query $queries {
  interp alias {} ::$query {}
  rename ::loose_$query ::$query
}

# unconstrained endpoints and missing port delays
set timing_faults [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach fault $timing_faults {
  lappend faults "timing: [lindex $fault 0] [lrange $fault 1 10]"
}

# macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# supply pins: every one on a supply net of its own kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

# supply pins of macros and taps reach the grid
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "grid of [$net getName]: $message"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "placement check: $fault"
  }
  utl::error FLW 951 "[llength $faults] faults after global placement"
}
utl::info FLW 952 "constraints, macros and supplies checked"
