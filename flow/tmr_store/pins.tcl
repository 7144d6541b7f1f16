# Block pins by edge, in bit order, so that every revision keeps the same positions

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list [expr {[info exists bit] ? $bit : 0}] $name]
      unset -nocomplain bit
    }
  }
  if {![llength $names]} {
    utl::error FLW 811 "No port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# place_pin takes the centre of the pin, so each pin is set in by half its length to end
# exactly on the edge instead of crossing it
set ::pin_length 0.4
set ::inset [expr {$::pin_length / 2}]

# Pin centres sit on their layer's routing tracks. Off the tracks, every wire into a pin
# needs a jog: the top's detailed route of run t5 stood at 779 violations after five passes,
# 766 of them spacing, end-of-line and rectangle-only misses at the bus pins, within 2 um of
# the west and east edges.
proc track_positions {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 813 "No track grid on $layer_name"
  }
  # A horizontal layer's tracks run along x and step in y, and a vertical layer's the other way
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  return $pattern
}

# The track of a layer nearest a position in microns, as microns
proc on_track {layer_name position} {
  lassign [track_positions $layer_name] origin count step
  set index [expr {round(([ord::microns_to_dbu $position] - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# One pin every given number of tracks along an edge, centred near the given position
proc place_row {names edge centre tracks layer} {
  lassign [track_positions $layer] origin count step
  set pitch [ord::dbu_to_microns [expr {$tracks * $step}]]
  set count [llength $names]
  set start [on_track $layer [expr {$centre - ($count - 1) * $pitch / 2.0}]]
  set die [[ord::get_db_block] getDieArea]
  set top [ord::dbu_to_microns [$die yMax]]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$top - $::inset}]] -pin_size [list 0.024 $::pin_length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $::inset] -pin_size [list 0.024 $::pin_length]
    }
    incr index
  }
}

# Through bus over the height of the central strip, even bits on M4 every third track and
# odd bits on M6 every second track, both rows centred on the strip
set strip_bottom 0
set strip_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $die_height / 2} {
      set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set strip_top [expr {min($strip_top, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
}
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
foreach {pattern x} [list rxbus_in* $::inset rxbus_out* [expr {$die_width - $::inset}]] {
  set names [port_bits $pattern]
  foreach parity {0 1} layer {M4 M6} tracks {3 2} width {0.024 0.032} {
    set row {}
    foreach name $names {
      regexp {\[(\d+)\]$} $name -> bit
      if {$bit % 2 == $parity} {
        lappend row $name
      }
    }
    lassign [track_positions $layer] origin count step
    set pitch [ord::dbu_to_microns [expr {$tracks * $step}]]
    set start [on_track $layer [expr {$strip_middle - ([llength $row] - 1) * $pitch / 2.0}]]
    if {$start < $strip_bottom || $start + ([llength $row] - 1) * $pitch > $strip_top} {
      utl::error FLW 814 "[llength $row] $layer pins at $tracks tracks do not fit the strip"
    }
    set index 0
    foreach name $row {
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$start + $index * $pitch}]] \
        -pin_size [list $::pin_length $width]
      incr index
    }
  }
}

# Rearm west and expiry east of the north centre, facing the port registers in the north strip
set centre [expr {$die_width / 2}]
place_row [concat [port_bits rearm_data*] [port_bits rearm_valid] [port_bits rearm_ready]] \
  north [expr {$centre - 12}] 10 M5
place_row [concat [port_bits expiry_valid] [port_bits expiry_ready] [port_bits expiry_data*]] \
  north [expr {$centre + 12}] 10 M5

# Clock and core reset at the south centre, APB west of them and scan east
place_row [list core_rst_n core_clk] south $centre 20 M5
set apb [concat [port_bits apb_pclk] [port_bits apb_presetn] [port_bits apb_psel] \
  [port_bits apb_penable] [port_bits apb_pwrite] [port_bits apb_paddr*] [port_bits apb_pwdata*] \
  [port_bits apb_pstrb*] [port_bits apb_pprot*] [port_bits apb_pready] [port_bits apb_prdata*] \
  [port_bits apb_pslverr]]
place_row $apb south [expr {$centre - 40}] 10 M5
place_row [concat [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]] \
  south [expr {$centre + 20}] 10 M5

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    utl::error FLW 812 "Port [$bterm getName] has no place on the edge plan"
  }
}
