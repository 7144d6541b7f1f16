# Write-clock inverters beside their register files

# Each wrapper's inverter starts the inverted branch that clocks its macro's
# writes. It is fixed in the channel next to the macro's wclk pin now, so the
# tree can later hang it off a branch local to that macro.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(3.0 * $dbu)}]

proc overlaps {box others} {
  foreach other $others {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set placed 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set write_clock [$memory findITerm wclk]
  set driver ""
  foreach iterm [[$write_clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
    utl::error FLW 941 "wclk of [$memory getName] is not driven by an inverter"
  }

  # Step away from the pin edge, into the channel, at the height of wclk.
  set pin [$write_clock getBBox]
  set macro_box [$memory getBBox]
  set toward_channel [expr {[$pin xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin xMax] ? -1 : 1}]
  set edge [expr {$toward_channel < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set x [expr {$edge + $toward_channel * $clearance}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 942 "no row beside wclk of [$memory getName]"
  }
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set width [[$driver getMaster] getWidth]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  if {$toward_channel < 0} {
    set x [expr {$x - $width}]
  }

  $driver setOrient [$row getOrient]
  $driver setLocation $x [$row_box yMin]
  while {[overlaps [$driver getBBox] $taken]} {
    set x [expr {$x + $toward_channel * $site_width}]
    $driver setLocation $x [$row_box yMin]
  }
  $driver setPlacementStatus FIRM
  set box [$driver getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr placed
}
utl::info FLW 943 "$placed write-clock inverters placed"
