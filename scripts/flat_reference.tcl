# The registers that the top's own session counts the port budgets from, for flat timing
#
# The top's constraints count each port budget from the register nearest the registers' mean
# clock arrival (at_mean_arrival of /opt/signoff/sdc.tcl). Read with the partitions as their
# timing views, as sign-off reads the top, the mean is that of the top's own registers; read
# flat, it takes in the 230,000 registers inside the partitions as well, and moves. In run
# tw6 flat timing so counted rearm_data[26]'s budget from a register clocked 45 ps later than
# sign-off's reference, and read -39.1 ps where sign-off read +6.0 on the same path. This
# session reads the top alone, with the partitions' views, in one mode and corner, and prints
# the register picked for each clock as
#   flat_reference: CLOCK PIN
# which scripts/flat_timing.tcl gives the same mode's constraints in the flat session.

set root [file dirname [file dirname [file normalize [info script]]]]

set check_name flat_reference
source $root/scripts/check_common.tcl

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]

suppress_msg 1212
foreach library [corner_libraries $corner FLAT_CORNER] {
  need_file $library
  read_liberty $library
}
set view [file join [setting FLAT_PARTITION_VIEWS ""] tmr_partition_$corner.lib]
need_file $view
read_liberty $view
set top_netlist [setting FLAT_TOP_NETLIST ""]
need_file $top_netlist
read_verilog $top_netlist
link_design tmr_store
set partitions [get_cells -quiet -filter "ref_name == tmr_partition" *]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] tmr_partition instances linked to the view, expected 8"
}
foreach cell $partitions {
  if {[get_property $cell is_hierarchical]} {
    fail "[get_full_name $cell] is linked to a netlist, not to the view"
  }
}
if {$parasitics eq "spef"} {
  set spef [setting FLAT_TOP_OWN_SPEF ""]
  need_file $spef
  read_spef $spef
}
set sdc $root/flow/tmr_store/$mode.sdc
need_file $sdc
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
foreach clock {core_clk apb_pclk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    if {$clocks eq "propagated"} {
      fail "no register picked for $clock with the clocks propagated: $words"
    }
    puts "flat_reference: $clock none"
    continue
  }
  puts "flat_reference: $clock [get_full_name [lindex $words [expr {$index + 1}]]]"
}
