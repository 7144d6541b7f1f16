# Procedures shared by the Tcl scripts that run in OpenROAD or OpenSTA outside the flow: the
# own checks check_clock_tree.tcl and flat_timing.tcl, and the hand-off's
# flow/common/resolve_sdc.tcl. The caller sets ::check_name, which starts every failure line.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# The kit's standard-cell Liberty of one corner in all three threshold-voltage flavours, and
# the memory's view. The top carries SLVT and RVT cells from its threshold-voltage swaps
# (flow/tmr_store/eco_vt.tcl), and the constraints' port driver is RVT. variable names the
# setting that chose the corner, for the failure line; the checks allow slow and fast only.
proc corner_libraries {corner variable {allowed {slow fast}}} {
  set tags {slow SS fast FF typical TT}
  if {$corner ni $allowed} {
    fail "$variable is $corner, not one of: $allowed"
  }
  set tag [dict get $tags $corner]
  set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavour {LVT SLVT RVT} {
    # the releases that the platform reads (the kit also has a later SIMPLE RVT FF)
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        fail "expected one $group $flavour $tag library in $library_dir, found [llength $found]"
      }
      lappend libraries [lindex $found 0]
    }
  }
  lappend libraries $library_dir/fakeregfile_64x64.lib
  return $libraries
}
