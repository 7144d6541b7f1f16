# Partition pins, all on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Every signal pin is on the north edge, which faces the central strip of the
# block in both rows (the northern row is mirrored about X). Groups run west
# to east in this order, with the clock between the request and expiry groups
# near the middle of the edge.
set groups {
  {class_time}
  {warn_window}
  {req_valid req_disarm req_index req_entry req_hold}
  {core_clk}
  {exp_valid exp_data exp_credit}
  {rst_n}
  {scan_en scan_in scan_out}
}

# Pins stand on M5 tracks, six tracks apart, and twelve apart between groups.
set track_offset 0.012
set track_pitch 0.048
set pin_step 6
set group_step 12
set pin_width 0.024
set pin_depth 0.5

# ports by group, buses in bit order
set ports_by_base [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)} $name -> base
  dict lappend ports_by_base $base $name
}
set ordered {}
foreach group $groups {
  set members {}
  foreach base $group {
    if {![dict exists $ports_by_base $base]} {
      utl::error FLW 911 "no port $base in tmr_partition"
    }
    lappend members {*}[lsort -dictionary [dict get $ports_by_base $base]]
    dict unset ports_by_base $base
  }
  lappend ordered $members
}
if {[dict size $ports_by_base] > 0} {
  utl::error FLW 912 "ports without a place on the edge: [dict keys $ports_by_base]"
}

# tracks used, centred on the edge
set tracks 0
foreach members $ordered {
  incr tracks [expr {[llength $members] * $pin_step}]
}
incr tracks [expr {([llength $ordered] - 1) * $group_step}]
set die_width [expr {[$die dx] / double($dbu)}]
set first_track [expr {int(($die_width / 2 - $tracks * $track_pitch / 2 - $track_offset) / $track_pitch)}]
set top [expr {[$die yMax] / double($dbu)}]

set track $first_track
foreach members $ordered {
  foreach name $members {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $top] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr track $pin_step
  }
  incr track [expr {$group_step - $pin_step}]
}
