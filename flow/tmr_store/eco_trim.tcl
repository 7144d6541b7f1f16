# Hold-cell trim of the routed top: 6_final to 7_trim
#
# The flow repairs hold with margins over the specification's budgets (flow.sdc), since its
# estimates before routing read hold on the input ports up to 30 ps away from sign-off's
# extraction. In run t10 that left delay cells on input paths that then missed setup at SS
# by 6.1 ps, while their hold at FF held 60.6 ps and more. This stage makes such a cell
# (HB4xp67) a plain buffer of the same footprint (BUFx4) where sign-off's own extraction
# shows that hold keeps its margin even with the cell's whole delay gone.
#
# TRIM_SURVEYS     survey files of trim_survey.tcl: the first lists the setup endpoints under
#                  the margin at SS in the functional mode; each file has the hold slack and
#                  delay of their hold cells in one mode and corner
# TRIM_HOLD_MARGIN ps of hold slack that every surveyed mode and corner must keep with the
#                  cell's delay taken away (its slack less its own delay)
#
# For each setup endpoint the stage takes at most one cell of its worst path, the one that
# leaves the most hold slack, and none on a path from which a cell is already taken. A hold
# path through two taken cells that are not on one setup path is not looked for here; the
# TT corner is not surveyed; sign-off times the result. With no cell to take, 7_trim is
# 6_final unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
load_design 6_final.odb 6_final.sdc

set margin $::env(TRIM_HOLD_MARGIN)
set files $::env(TRIM_SURVEYS)
set setup_lines {}
set spare [dict create]
set seen_in [dict create]
foreach file $files {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    switch -- [lindex $line 0] {
      setup {
        if {$file ne [lindex $files 0]} {
          error "setup lines belong in the first survey only: $file"
        }
        lappend setup_lines $line
      }
      hold {
        lassign $line - cell slack delay
        dict lappend seen_in $cell $file
        if {$slack eq "none"} continue
        if {![string is double -strict $slack] || ![string is double -strict $delay]} {
          error "unreadable line in $file: $line"
        }
        set left [expr {$slack - $delay}]
        if {![dict exists $spare $cell] || $left < [dict get $spare $cell]} {
          dict set spare $cell $left
        }
      }
      default {
        error "unreadable line in $file: $line"
      }
    }
  }
}

set taken {}
foreach line $setup_lines {
  set endpoint [lindex $line 1]
  set cells [lrange $line 3 end]
  set covered 0
  foreach cell $cells {
    if {$cell in $taken} {
      set covered 1
    }
  }
  if {$covered} {
    puts "TRIM: $endpoint ([lindex $line 2] ps) has a cell taken already"
    continue
  }
  set best ""
  foreach cell $cells {
    if {[llength [dict get $seen_in $cell]] != [llength $files]} {
      error "$cell is not in every survey ([dict get $seen_in $cell])"
    }
    set left [expr {[dict exists $spare $cell] ? [dict get $spare $cell] : 1e9}]
    if {$best eq "" || $left > [lindex $best 1]} {
      set best [list $cell $left]
    }
  }
  if {$best eq ""} {
    puts "TRIM: $endpoint ([lindex $line 2] ps) has no hold cell on its worst path"
  } elseif {[lindex $best 1] < $margin} {
    puts [format "TRIM: %s (%s ps): %s would leave %.1f ps of hold, under %s" $endpoint \
      [lindex $line 2] {*}$best $margin]
  } else {
    lappend taken [lindex $best 0]
    puts [format "TRIM: %s (%s ps): %s taken, %.1f ps of hold left at worst without it" $endpoint \
      [lindex $line 2] {*}$best]
  }
}
utl::info FLW 855 "[llength $setup_lines] setup endpoints under the margin, [llength $taken] hold cells taken"

# Each cell taken out becomes a BUFx4, the one buffer of the HB4xp67's footprint (0.378 by
# 0.27 um), in place and with its wires as they are. A detailed route of the joined nets
# is not used: on run t11's 6_final with the cells removed, the router read 533 markers
# after its first pass, most of them spacing on M1 and M2 between the clock nets' pin wires
# and the supply rails, which the flow's own route had not left, and 515 after its second
# (eco_route.tcl has the cause, the clock nets' non-default rules). The swap stands only
# where every via of the cell's two nets that lands in the cell falls on the same pin of
# the BUFx4 and keeps the M1 spacing to its other shapes; the slack that the survey allowed
# for assumed the whole delay gone, so the swap keeps more hold than that.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set new_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set m1 [$tech findLayer M1]
set spacing [$m1 getSpacing]
foreach box [[$tech findVia VIA12] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set via_m1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc master_m1 {master layer} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# VIA12 cuts of a net's wire inside an instance, in the master's own coordinates
proc cell_vias {inst net} {
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName] stands in $orient, which the trim does not read"
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set x ""
  set y ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} break
    if {$opcode in {0 1 2 4 5}} {
      catch { lassign [$decoder getPoint] x y }
    }
    if {$opcode in {6 7} && $x >= $origin_x && $x <= $origin_x + $width &&
        $y >= $origin_y && $y <= $origin_y + $height} {
      set name [expr {$opcode == 7 ? [[$decoder getTechVia] getName] : [[$decoder getVia] getName]}]
      set local_y [expr {$orient eq "MX" ? $height - ($y - $origin_y) : $y - $origin_y}]
      # a via other than VIA12 over the cell is read as not fitting (name in the list)
      lappend found [list [expr {$x - $origin_x}] $local_y $name]
    }
  }
  return $found
}

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}

set shapes [master_m1 $new_master $m1]
set swapped {}
foreach cell $taken {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "no instance $cell"
  }
  set fits 1
  set vias 0
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    set points [cell_vias $inst $net]
    if {![llength $points]} {
      error "$cell: no via of its net [$net getName] lands on pin $pin"
    }
    foreach point $points {
      lassign $point x y name
      incr vias
      if {$name ne "VIA12"} {
        if {$name ni {VIA23 VIA34 VIA45 VIA56 VIA67}} {
          puts "TRIM: $cell: a $name at ($x, $y) over the cell, which the check does not read"
          set fits 0
        }
        continue
      }
      lassign $via_m1 vx0 vy0 vx1 vy1
      set enclosure [list [expr {$x + $vx0}] [expr {$y + $vy0}] [expr {$x + $vx1}] [expr {$y + $vy1}]]
      set on_pin 0
      foreach shape $shapes {
        lassign $shape owner x0 y0 x1 y1
        if {$owner eq $pin} {
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_pin 1
          }
        } elseif {[box_gap $enclosure [list $x0 $y0 $x1 $y1]] < $spacing} {
          puts "TRIM: $cell: the via of $pin at ($x, $y) comes within [box_gap $enclosure [list $x0 $y0 $x1 $y1]] of the BUFx4's [expr {$owner eq {} ? {obstruction} : $owner}]"
          set fits 0
        }
      }
      if {!$on_pin} {
        puts "TRIM: $cell: the via of $pin at ($x, $y) misses the BUFx4's pin"
        set fits 0
      }
    }
  }
  if {$fits} {
    $inst swapMaster $new_master
    lappend swapped $cell
    puts "TRIM: $cell is a BUFx4 now, its $vias pin vias on the same pins"
  } else {
    puts "TRIM: $cell stays: its wires do not fit the BUFx4"
  }
}
utl::info FLW 856 "[llength $swapped] of [llength $taken] hold cells made BUFx4: $swapped"

eco_write_stage 7_trim
utl::info FLW 857 "7_trim written"
