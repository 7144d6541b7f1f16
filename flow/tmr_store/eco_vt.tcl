# Threshold-voltage swaps on the routed top: VT_FROM to 7_vt
#
# An LVT cell becomes its SLVT twin (faster) or its RVT twin (slower). The kit's three
# flavours of a cell share one footprint and one set of pin and obstruction shapes, so the
# swap keeps every wire; the stage checks that for each cell before it swaps. The cells
# come by name from a sign-off report of the same flow (top.mk), since the flow repeats
# exactly at a fixed thread count.
#
# VT_FASTER  instances that become SLVT
# VT_SLOWER  instances that become RVT
# VT_FROM    stage read (7_route)

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
load_design $::env(VT_FROM).odb 6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
foreach tag {R SL} {
  set lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

proc shapes_of {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    # the implant layers are what tells the flavours apart
    if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} continue
    lappend found [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

set swapped 0
foreach {list tag} [list $::env(VT_FASTER) SL $::env(VT_SLOWER) R] {
  foreach name $list {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set old [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$old getName] -> base]} {
      error "$name is a [$old getName], not an LVT cell"
    }
    set new [$db findMaster ${base}_ASAP7_75t_$tag]
    if {$new eq "NULL"} {
      error "no ${base}_ASAP7_75t_$tag for $name"
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
        [shapes_of $old] ne [shapes_of $new]} {
      error "[$new getName] does not share the footprint and shapes of [$old getName]"
    }
    $inst swapMaster $new
    puts "VT: $name [$old getName] -> [$new getName]"
    incr swapped
  }
}
utl::info FLW 859 "$swapped cells swapped to another threshold voltage"

eco_write_stage 7_vt
utl::info FLW 860 "7_vt written"
