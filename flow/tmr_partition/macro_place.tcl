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

# Every signal pin is an M4 stub on the macro's edge, 48 nm apart like the
# M4 tracks, but the macro is 28 um tall, which is no whole number of
# tracks. Placed on the core's rows, the pins fell between tracks and the
# detailed router could not reach some of them (DRT-0255). Each macro is
# therefore moved up to the next M4 track and right to the next M5 track,
# and each row of macros starts on the first track above the one below it.
proc track_offset {layer direction position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set off [expr {($position - $origin) % $step}]
  return [list [expr {$off == 0 ? 0 : $step - $off}] $step]
}

proc pin_centre {inst} {
  set box [[$inst findITerm rclk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macros 0 to 7 serve the west channel and 8 to 15 the east one. Each row
# pairs two consecutive macros across a channel, counting down from the pin
# edge, so row 0 is the northern one.
set row_y {}
set y [$core yMin]
foreach row {3 2 1 0} {
  set probe [dict get $memories 0]
  $probe setOrient R0
  $probe setLocation [$core xMin] $y
  set y [expr {$y + [lindex [track_offset M4 y [lindex [pin_centre $probe] 1]] 0]}]
  dict set row_y $row $y
  set y [expr {$y + $macro_height}]
}
dict for {index inst} $memories {
  set side [expr {$index / 8}]
  set column [expr {2 * $side + $index % 2}]
  set row [expr {($index % 8) / 2}]
  set x [lindex $column_x $column]
  set y [dict get $row_y $row]
  $inst setOrient [lindex $orients $column]
  $inst setLocation $x $y
  lassign [track_offset M5 x [lindex [pin_centre $inst] 0]] shift step
  if {$x + $macro_width + $shift > [$core xMax]} {
    set shift [expr {$shift - $step}]
  }
  set x [expr {$x + $shift}]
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
