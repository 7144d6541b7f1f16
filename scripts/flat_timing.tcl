# Flat timing of tmr_store with every partition copy linked in, one mode and corner a session

set root [file dirname [file dirname [file normalize [info script]]]]

set check_name flat_timing
source $root/scripts/check_common.tcl

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]
set reports [setting FLAT_REPORTS $root/build/checks/flat_timing]
file mkdir $reports

set libraries [corner_libraries $corner FLAT_CORNER]
# The kit's libraries carry timing groups on some output pins, which the reader reports and skips.
suppress_msg 1212
foreach library $libraries {
  need_file $library
  read_liberty $library
}

# netlists
set partition_netlist [setting FLAT_PARTITION_NETLIST $root/build/base/tmr_partition/results/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/base/tmr_store/results/6_final.v]
need_file $partition_netlist
need_file $top_netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design tmr_store

# Every copy must be the partition's own netlist, not a black box.
set partitions {}
foreach cell [get_cells -filter "ref_name == tmr_partition" *] {
  if {![get_property $cell is_hierarchical]} {
    fail "[get_full_name $cell] is not linked to the partition netlist"
  }
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] tmr_partition instances in the top, expected 8"
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set leaf_count [llength $leaf_cells]

# A cell that no library describes is linked as a black box, and the paths through it go
# untimed. Only the physical cells (fill, decap, tap) may be without a timing view.
set masters [dict create]
foreach cell $leaf_cells {
  dict incr masters [get_property $cell ref_name]
}
set unknown {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    lappend unknown "$master ($count)"
  }
}
if {[llength $unknown]} {
  fail "cells without a timing view, linked as black boxes: [join $unknown {, }]"
}

# parasitics, each partition copy from the partition extraction
switch $parasitics {
  spef {
    set partition_spef [setting FLAT_PARTITION_SPEF $root/build/base/tmr_partition/results/6_final.spef]
    set top_spef [setting FLAT_TOP_SPEF $root/build/base/tmr_store/results/6_final.spef]
    need_file $partition_spef
    need_file $top_spef
    foreach partition $partitions {
      read_spef -path $partition $partition_spef
    }
    # OpenSTA keeps one parasitic network for a net across the hierarchy, so a
    # net through a partition pin takes the top's, read last. The top's SPEF
    # here is the one that scripts/flat_spef.py joined: each such net has the
    # partition side of its pins in it as well.
    read_spef $top_spef
  }
  none {
    puts "flat_timing: note, no parasitics read, so wire delay is zero"
  }
  default {
    fail "FLAT_PARASITICS is $parasitics, not spef or none"
  }
}

# constraints of the mode
set sdc $root/flow/tmr_store/$mode.sdc
need_file $sdc
switch $clocks {
  propagated {
    set ::clock_tree_built 1
  }
  ideal {
    puts "flat_timing: note, clocks are ideal"
  }
  default {
    fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
  }
}
# The port budgets count from the registers that the top's own session picks, which
# scripts/flat_reference.tcl printed for this mode and corner as CLOCK=PIN;CLOCK=PIN (or
# CLOCK=none): the mean of every flat register would take in the partitions' own
set reference [setting FLAT_REFERENCE ""]
if {$reference eq ""} {
  fail "FLAT_REFERENCE is not set: no reference registers from the top's own session"
}
set ::port_reference [dict create]
foreach entry [split $reference ";"] {
  if {![regexp {^(core_clk|apb_pclk)=(\S+)$} $entry -> clock pin]} {
    fail "FLAT_REFERENCE entry '$entry' is not CLOCK=PIN"
  }
  if {$pin ne "none"} {
    if {![llength [get_pins -quiet $pin]]} {
      fail "reference register pin $pin of $clock is not in the flat design"
    }
    dict set ::port_reference $clock $pin
  }
}
foreach clock {core_clk apb_pclk} {
  if {$clocks eq "propagated" && ![dict exists $::port_reference $clock]} {
    fail "no reference register for $clock in FLAT_REFERENCE '$reference'"
  }
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat_timing: port budgets from [join [lmap {clock pin} $::port_reference {string cat $clock " " $pin}] {, }]"

set unannotated 0
set partial 0
if {$parasitics eq "spef"} {
  set annotation $reports/${mode}_${corner}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  # Two sections: drivers with no parasitics at all, then drivers some of whose loads are
  # missing from their network, each load on a line of its own. Drivers with no load
  # (unread ports and memory outputs, the tree's dummy loads) have no wire to annotate. Any
  # other unannotated driver, and any partly annotated one, means missing parasitics: the
  # top's own SPEF, not joined, left 786 drivers across partition pins partly annotated.
  set handle [open $annotation]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set loaded {}
  set partial_drivers {}
  foreach line $lines {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> unannotated]} {
      set section full
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        fail "unannotated driver $name is neither a pin nor a port"
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial_drivers $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      fail "unparsed line in $annotation: $line"
    }
  }
  if {$section ne "partial"} {
    fail "no count of partly annotated drivers in $annotation"
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] unannotated drivers with loads, for example [lrange $loaded 0 4]"
  }
  if {$partial > 0} {
    fail "$partial drivers partly annotated, for example [lrange $partial_drivers 0 4]"
  }
}

# worst paths and slack
set stem $reports/${mode}_${corner}
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 1 > ${stem}_hold.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$mode $corner has no constrained path (worst slack $value)"
  }
}

# paths through a partition pin, which no level's own timing sees whole
set boundary_pins [get_pins -of_objects [get_cells $partitions]]
set boundary {}
foreach side {max min} {
  set ends [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$mode $corner has no path through a partition pin"
  }
  lappend boundary [get_property [lindex $ends 0] slack]
}
report_checks -through $boundary_pins -path_delay max -format full_clock_expanded -digits 1 > ${stem}_boundary_setup.rpt
report_checks -through $boundary_pins -path_delay min -format full_clock_expanded -digits 1 > ${stem}_boundary_hold.rpt

puts [format "flat_timing: %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f), %d cells, parasitics %s (%d drivers unannotated), clocks %s" \
  $mode $corner $setup $setup_total $hold $hold_total $leaf_count $parasitics $unannotated $clocks]
puts [format "flat_timing: %s %s through partition pins setup %.1f ps hold %.1f ps" $mode $corner {*}$boundary]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL, negative slack in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"
