# Threshold-voltage swaps on the routed top: VT_FROM to 7_vt
#
# A hold endpoint that sign-off's extraction leaves under VT_HOLD_MARGIN ps in some mode
# and corner (vt_survey.tcl) gets one cell of its worst path swapped from LVT to its RVT
# twin: the cell nearest the endpoint whose worst setup slack at SS, measured in both
# modes, is at least VT_SETUP_NEED ps. The kit's flavours of a cell share one footprint and one set of
# pin and obstruction shapes, so the swap keeps every wire, and the stage checks that for
# each cell before it swaps. With no endpoint under the margin the stage writes 7_vt
# unchanged.
#
# VT_FROM        stage read (7_slew)
# VT_SURVEYS     the surveys of every mode and corner
# VT_SETUP_NEED  ps of setup slack that a swapped cell must have
# VT_HOLD_MARGIN ps, as in the surveys

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
load_design $::env(VT_FROM).odb 6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
  read_lef -library $lef
}

# Worst hold line of each endpoint, and each cell's worst setup slack at SS
set endpoints [dict create]
set setup [dict create]
set setup_surveys [dict create]
set ss_surveys [llength [lsearch -all -glob $::env(VT_SURVEYS) *_SS.txt]]
foreach file $::env(VT_SURVEYS) {
  set corner [expr {[string match *_SS.txt $file] ? "SS" : "FF"}]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    switch [lindex $line 0] {
      hold {
        lassign $line kind endpoint slack
        if {![dict exists $endpoints $endpoint] || $slack < [lindex [dict get $endpoints $endpoint] 0]} {
          dict set endpoints $endpoint [list $slack [lrange $line 3 end] [file tail $file]]
        }
      }
      setup {
        lassign $line kind cell slack
        if {$corner ne "SS"} continue
        if {$slack eq "none"} {
          set slack 1e9
        }
        if {![dict exists $setup $cell] || $slack < [dict get $setup $cell]} {
          dict set setup $cell $slack
        }
        dict lappend setup_surveys $cell [file tail $file]
      }
      default {
        error "unreadable line in $file: $line"
      }
    }
  }
  close $handle
}

set slower {}
dict for {endpoint entry} $endpoints {
  lassign $entry slack cells survey
  set picked ""
  foreach cell $cells {
    # a cell is swapped only with its setup slack known in every mode at SS
    if {![dict exists $setup $cell] || [llength [lsort -unique [dict get $setup_surveys $cell]]] < $ss_surveys} {
      continue
    }
    if {[dict get $setup $cell] >= $::env(VT_SETUP_NEED) && $cell ni $slower} {
      set picked $cell
      break
    }
  }
  if {$picked eq ""} {
    puts "VT: $endpoint ($slack ps in $survey): no cell on its path with $::env(VT_SETUP_NEED) ps of setup slack"
    continue
  }
  puts "VT: $endpoint ($slack ps in $survey): $picked, [dict get $setup $picked] ps of setup slack at SS"
  lappend slower $picked
}

set swapped 0
foreach name $slower {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set old [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_L$} [$old getName] -> base]} {
    error "$name is a [$old getName], not an LVT cell"
  }
  set new [$db findMaster ${base}_ASAP7_75t_R]
  if {$new eq "NULL"} {
    error "no ${base}_ASAP7_75t_R for $name"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [shapes_of $old] ne [shapes_of $new]} {
    error "[$new getName] does not share the footprint and shapes of [$old getName]"
  }
  $inst swapMaster $new
  puts "VT: $name [$old getName] -> [$new getName]"
  incr swapped
}
utl::info FLW 859 "$swapped cells swapped to another threshold voltage"

eco_write_stage 7_vt
utl::info FLW 860 "7_vt written"
