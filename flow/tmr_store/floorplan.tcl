# Partition rows around the central strip, plain channels between partitions

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Partitions by instance number
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
      utl::error FLW 801 "Cannot number partition [$inst getName]"
    }
    dict set partitions $number $inst
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 802 "Expected partitions 0 to 7, found [dict keys $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Partition x on a multiple of the site (0.054) and of the M5 pitch (0.048) from the die
# origin, so that the pins of every copy land on the top's own tracks
set channel $::env(PARTITION_CHANNEL)
set x_grid [expr {$site_width * 8}]
set step [expr {ceil(($width + $channel) / $x_grid - 1e-6) * $x_grid}]
set row_width [expr {3 * $step + $width}]
set west_x [expr {round(($die_width - $row_width) / 2 / $x_grid) * $x_grid}]

# Rows sit on whole standard-cell rows, the leftover height split between the two edge strips
set edge_strip [expr {($die_height - 2 * $height - $::env(CENTRAL_STRIP)) / 2}]
set south_y [expr {$core_y + ceil(($edge_strip - $core_y) / $row_height) * $row_height}]
set north_y [expr {$core_y + floor(($die_height - $edge_strip - $height - $core_y) / $row_height) * $row_height}]
utl::info FLW 803 [format "Partitions %.2f x %.2f um, rows at y %.3f and %.3f, strip %.2f um" \
  $width $height $south_y $north_y [expr {$north_y - $south_y - $height}]]

# South row upright with pins facing north, north row mirrored about X with pins facing south
dict for {number inst} $partitions {
  set column [expr {$number % 4}]
  set x [expr {$west_x + $column * $step}]
  if {$number < 4} {
    set y $south_y
    set orientation R0
  } else {
    set y $north_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Plain channels between neighbours in a row
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    set left [[dict get $partitions [expr {$row + $column}]] getBBox]
    set right [[dict get $partitions [expr {$row + $column + 1}]] getBBox]
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    utl::info FLW 804 [format "Channel %.2f um wide at x %.2f" \
      [ord::dbu_to_microns [expr {[$right xMin] - [$left xMax]}]] [ord::dbu_to_microns [$left xMax]]]
  }
}
