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

# One pin per track step along an edge, centred at the given position
proc place_row {names edge centre pitch layer} {
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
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

# Through bus spread over the height of the central strip, even bits on M4 and odd bits on M6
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
set strip_bottom [expr {$strip_bottom + 1}]
set strip_top [expr {$strip_top - 1}]
foreach {pattern x} [list rxbus_in* $::inset rxbus_out* [expr {$die_width - $::inset}]] {
  set names [port_bits $pattern]
  set pitch [expr {($strip_top - $strip_bottom) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [expr {$strip_bottom + $index * $pitch}]
    if {$index % 2 == 0} {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $::pin_length 0.024]
    } else {
      place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size [list $::pin_length 0.032]
    }
    incr index
  }
}

# Rearm west and expiry east of the north centre, facing the port registers in the north strip
set centre [expr {$die_width / 2}]
place_row [concat [port_bits rearm_data*] [port_bits rearm_valid] [port_bits rearm_ready]] \
  north [expr {$centre - 12}] 0.48 M5
place_row [concat [port_bits expiry_valid] [port_bits expiry_ready] [port_bits expiry_data*]] \
  north [expr {$centre + 12}] 0.48 M5

# Clock and core reset at the south centre, APB west of them and scan east
place_row [list core_rst_n core_clk] south $centre 0.96 M5
set apb [concat [port_bits apb_pclk] [port_bits apb_presetn] [port_bits apb_psel] \
  [port_bits apb_penable] [port_bits apb_pwrite] [port_bits apb_paddr*] [port_bits apb_pwdata*] \
  [port_bits apb_pstrb*] [port_bits apb_pprot*] [port_bits apb_pready] [port_bits apb_prdata*] \
  [port_bits apb_pslverr]]
place_row $apb south [expr {$centre - 40}] 0.48 M5
place_row [concat [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]] \
  south [expr {$centre + 20}] 0.48 M5

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    utl::error FLW 812 "Port [$bterm getName] has no place on the edge plan"
  }
}
