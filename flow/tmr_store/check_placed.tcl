# Placed top: constraints in every mode, partition placement and supplies

set block [ord::get_db_block]
set failures 0

# Constraints, one session per mode, endpoints judged in the functional mode
set check_odb $::env(OBJECTS_DIR)/check_placed.odb
write_db $check_odb
foreach sdc $::env(TOP_SDC_FILES) {
  set endpoints [expr {$sdc eq [lindex $::env(TOP_SDC_FILES) 0]}]
  set log $::env(LOG_DIR)/check_[file rootname [file tail $sdc]].log
  set status [catch {
    exec env CHECK_ODB=$check_odb CHECK_SDC=$sdc CHECK_ENDPOINTS=$endpoints \
      openroad -no_init -no_splash -threads 1 -exit $::env(TOP_FLOW_DIR)/check_mode.tcl >$log 2>@1
  }]
  if {$status} {
    utl::warn FLW 841 "Constraints of [file tail $sdc] fail, see $log"
    incr failures
  } else {
    utl::info FLW 842 "Constraints of [file tail $sdc] pass"
  }
}

# Partitions fixed, inside the core, on the manufacturing grid and apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 843 "$name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 844 "$name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 845 "$name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      utl::warn FLW 846 "$name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  utl::warn FLW 847 "Found [llength $macros] partitions instead of 8"
  incr failures
}

# Standard cells legal and clear of the partitions
if {[catch {check_placement -verbose} illegal] || ($illegal ne "" && $illegal > 0)} {
  utl::warn FLW 848 "Placement violations: $illegal"
  incr failures
}

# Every supply pin on a supply net, new buffers included, and each net a connected grid
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::warn FLW 849 "$loose supply pins are not connected"
  incr failures
}

# M8 and M9 have no resistance in the platform, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 850 "Grid of $net: $message"
    incr failures
  }
}

if {$failures} {
  utl::error FLW 851 "Placed top fails $failures checks"
}
utl::info FLW 852 "Placed top passes its checks"
