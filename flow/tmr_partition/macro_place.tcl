# Register files in four columns of four around two logic channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The macro pins are all on the left edge. Columns 0 and 2 are mirrored about
# Y so that every pin edge faces a channel: 0 and 1 face the west channel,
# 2 and 3 the east one. The central region lies between columns 1 and 2.
set channel_width 24.0
set orients {MY R0 MY R0}

# The keep-out is the row halo of the tap step, so no row reaches into it.
set keep_out [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# memories by index
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "no generate index in memory [$inst getName]"
  }
  dict set memories $index $inst
}
if {[dict size $memories] != 16} {
  utl::error FLW 902 "expected 16 register files, found [dict size $memories]"
}

set master [[dict get $memories 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set column_x [list \
  [$core xMin] \
  [expr {[$core xMin] + $macro_width + round($channel_width * $dbu)}] \
  [expr {[$core xMax] - 2 * $macro_width - round($channel_width * $dbu)}] \
  [expr {[$core xMax] - $macro_width}]]

# Macros 0 to 7 serve the west channel and 8 to 15 the east one. Each row
# pairs two consecutive macros across a channel, counting down from the pin
# edge, so row 0 is the northern one.
set top_row_y [expr {[$core yMin] + 3 * $macro_height}]
dict for {index inst} $memories {
  set side [expr {$index / 8}]
  set column [expr {2 * $side + $index % 2}]
  set row [expr {($index % 8) / 2}]
  set x [lindex $column_x $column]
  set y [expr {$top_row_y - $row * $macro_height}]
  $inst setOrient [lindex $orients $column]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setHalo $keep_out $keep_out $keep_out $keep_out 0
  puts "memory $index: column $column row $row at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $orients $column]"
}

# Each pin edge carries about 200 signals on M4 within 28 um, so global
# placement keeps the strip beyond the keep-out at half density to leave room
# for the wires that leave those pins. The blockage is soft because the
# detailed placer treats any other kind as solid, and the row-end taps stand
# in that strip.
set access_width [expr {round(2.0 * $dbu)}]
set bottom [$core yMin]
set top [expr {[$core yMin] + 4 * $macro_height + $keep_out}]
foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  if {[lindex $orients $column] eq "MY"} {
    set inner [expr {$x + $macro_width + $keep_out}]
    set outer [expr {$inner + $access_width}]
  } else {
    set inner [expr {$x - $keep_out}]
    set outer [expr {$inner - $access_width}]
  }
  set blockage [odb::dbBlockage_create $block [expr {min($inner, $outer)}] $bottom [expr {max($inner, $outer)}] $top]
  $blockage setSoft
  $blockage setMaxDensity 50
}
