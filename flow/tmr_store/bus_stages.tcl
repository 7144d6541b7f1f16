# Through-bus stages at the two ends of the central strip
#
# Each stage is placed here, bit by bit beside its own pin, and held for global placement,
# so that the stage-to-stage path (576 bits) crosses the block once instead of folding
# through the centre. Fences would do the same, but the global placer diverged with them
# (GPL-0305).

set block [ord::get_db_block]
set die [$block getDieArea]

# Registers fed by rxbus_in and registers driving rxbus_out, with their ports
proc stage_registers {ports direction} {
  set registers {}
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    if {[llength $cells] != 1} {
      utl::error FLW 831 "[get_full_name $port] reaches [llength $cells] registers instead of one"
    }
    lappend registers [list [get_full_name $port] [sta::sta_to_db_inst $cells]]
  }
  return $registers
}

# Rows that run the width of the strip, with what already stands in them
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$die xMin] + [ord::microns_to_dbu 20] && [$box xMax] > [$die xMax] - [ord::microns_to_dbu 20] &&
      abs([$box yMin] - $middle) < [ord::microns_to_dbu 30]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 -unique $rows] {lindex $entry 1}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Place each register in the row nearest its pin, stepping inward past taps and neighbours
set site_width [[[lindex $rows 0] getSite] getWidth]
set margin [ord::microns_to_dbu 3.24]
foreach {side ports direction} {west rxbus_in* in east rxbus_out* out} {
  set registers [stage_registers $ports $direction]
  foreach entry $registers {
    lassign $entry port inst
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    set row_box [$best getBBox]
    set width [[$inst getMaster] getWidth]
    set y [$row_box yMin]
    if {$side eq "west"} {
      set x [expr {[$row_box xMin] + $margin}]
      set step $site_width
    } else {
      set x [expr {[$row_box xMax] - $margin - $width}]
      set step [expr {-$site_width}]
    }
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    while {1} {
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} break
      incr x $step
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
  }
  utl::info FLW 832 "[llength $registers] through-bus registers placed at the $side end"
}
