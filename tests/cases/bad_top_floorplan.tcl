# Placed top with floorplan faults, for check_top_floorplan.py to reject
#   CHECK_GOOD_ODB=... CHECK_BAD_ODB=... openroad -exit tests/cases/bad_top_floorplan.tcl

read_db $::env(CHECK_GOOD_ODB)
set block [ord::get_db_block]

# u_part1 moved 4 um east, so the channel west of it is 14 um wide
set part [$block findInst u_part1]
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation [expr {$x + [ord::microns_to_dbu 4]}] $y

# u_part5 upright in the north row
set part [$block findInst u_part5]
$part setPlacementStatus PLACED
$part setOrient R0

# A cell in the channel east of u_part2
set channel_x [[[$block findInst u_part2] getBBox] xMax]
set channel_y [[[$block findInst u_part2] getBBox] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setLocation [expr {$channel_x + [ord::microns_to_dbu 2]}] [expr {$channel_y + [ord::microns_to_dbu 20]}]
    break
  }
}

# rxbus_in[0] on the north edge
place_pin -pin_name {rxbus_in[0]} -layer M5 -location {100 312.5} -pin_size {0.024 0.4}

write_db $::env(CHECK_BAD_ODB)
