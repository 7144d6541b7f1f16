# Late port registers on the built tree: a copy of their leaves' parent buffer beside them
#
# Sourced by post_cts.tcl after the branches of its own (2 to 2c) and before the delay chains
# (3), with its procedures clock_buffer, pin_arrival, mean_of, net_driver and timing_update.
#
# Sign-off holds every register on a port path within 5% of the period (47.06 ps) of the
# registers' mean clock arrival. In the warning revision the tree builder hung the expiry
# merge's and rearm front's port registers, at the east end of the merge, on leaves of one
# level-2 buffer whose net also ran 107 um west to a leaf of scan lockup latches: in run tw6
# this estimate put 82 port registers below it 35 to 55 ps after the mean at SS, sign-off's
# extraction 31 to 59 ps (68 over the limit), and the routed top's port-skew stage could not
# help, since that buffer clocks 273 registers. Hold repair had then also padded the input
# paths into those registers for the late clock (three HB4 cells on rearm_data[26]), so a
# later fix of the clock would have missed setup there: the fix belongs here, before repair.
#
# A leaf buffer with a port register more than PORT_BRANCH_LATE ps after the mean at SS is
# late. Where one parent buffer drives late leaves holding at least PORT_BRANCH_GROUP late port
# registers, and other loads as well, the late leaves move to a new buffer of the parent's
# cell, driven from the parent's input net and placed at the late leaves' centre: the parent's
# long net then no longer lies between them and the clock. Single late registers are left to
# the routed top's port-skew stage, which swaps the cells of one register's clock path.
#
# PORT_BRANCH_LATE    ps after the mean at SS, in this session's estimate
# PORT_BRANCH_GROUP   late port registers below one parent that make it act
# PORT_BRANCH_HELD    inputs that no port path starts from (clocks, the scan enable)

set ::port_branch_late $::env(PORT_BRANCH_LATE)
set port_branch_group $::env(PORT_BRANCH_GROUP)

# Port registers: those that drive an output port or take an input port through logic, by the
# netlist's connections, as the port-skew stage counts them (flow/tmr_store/eco_skew.tcl)
proc port_branch_registers {} {
  set block [ord::get_db_block]
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $::env(PORT_BRANCH_HELD) ? [continue] : $port}
  }]
  set found [dict create]
  foreach cell [concat [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] \
                  [get_fanout -from $inputs -flat -endpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match $::env(TOP_EARLY_REGISTERS) [$inst getName]]} continue
    if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} continue
    dict set found [$inst getName] [list $inst [get_full_name $cell]]
  }
  return $found
}

# The clock-tree buffer that drives an instance pin's net, or ""
proc port_branch_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# {parent {leaf {register ...}}} for the late port registers at SS
proc port_branch_late_leaves {registers} {
  set mean [mean_clock_arrival core_clk slow]
  set late [dict create]
  dict for {name entry} $registers {
    lassign $entry inst sta_name
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $sta_name/CLK] vertices] 0] rise]
    if {![dict exists $arrivals core_clk slow]} continue
    set offset [expr {[sta::time_sta_ui [dict get $arrivals core_clk slow]] - $mean}]
    if {$offset <= $::port_branch_late} continue
    set leaf [port_branch_driver [$inst findITerm CLK]]
    if {$leaf eq ""} continue
    set parent [port_branch_driver [$leaf findITerm A]]
    if {$parent eq ""} continue
    set key [list [$parent getName] [$leaf getName]]
    dict set late {*}$key [concat [expr {[dict exists $late {*}$key] ? [dict get $late {*}$key] : {}}] [list $name]]
  }
  return $late
}

proc port_branch_report {label registers} {
  set mean [mean_clock_arrival core_clk slow]
  set offsets {}
  dict for {name entry} $registers {
    lassign $entry inst sta_name
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $sta_name/CLK] vertices] 0] rise]
    if {[dict exists $arrivals core_clk slow]} {
      lappend offsets [expr {[sta::time_sta_ui [dict get $arrivals core_clk slow]] - $mean}]
    }
  }
  set over [llength [lmap offset $offsets {expr {$offset > $::port_branch_late ? 1 : [continue]}}]]
  utl::info FLW 907 [format "%s: %d port registers at SS, %+.1f to %+.1f ps from the mean of %.1f ps, %d over %s" \
    $label [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
    $over $::port_branch_late]
}

set port_registers [port_branch_registers]
if {![dict size $port_registers]} {
  utl::error FLW 908 "no port register found on the tree"
}
timing_update
port_branch_report "before the port branches" $port_registers
set split 0
dict for {parent_name leaves} [port_branch_late_leaves $port_registers] {
  set parent [$block findInst $parent_name]
  set late_leaves [dict create]
  set count 0
  dict for {leaf entries} $leaves {
    dict set late_leaves $leaf 1
    incr count [llength $entries]
  }
  set parent_loads [lmap iterm [[[$parent findITerm Y] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getName]}
  }]
  set others [llength [lmap name $parent_loads {expr {[dict exists $late_leaves $name] ? [continue] : $name}}]]
  if {$count < $port_branch_group || !$others} {
    utl::info FLW 909 "$parent_name: $count late port registers below [dict size $late_leaves] leaves, $others other loads: left"
    continue
  }
  set xs {}
  set ys {}
  foreach leaf [dict keys $late_leaves] {
    lassign [centre [[$block findInst $leaf] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set input_net [[$parent findITerm A] getNet]
  set master_before $::buffer_master
  set ::buffer_master [$parent getMaster]
  set net [clock_buffer port_branch_$split $input_net [mean_of $xs] [mean_of $ys]]
  set ::buffer_master $master_before
  set rule [[[$parent findITerm Y] getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach leaf [dict keys $late_leaves] {
    set iterm [[$block findInst $leaf] findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 910 [format "port_branch_%d beside %d leaves of %s (%d late port registers), at (%.1f, %.1f) um: %s" \
    $split [dict size $late_leaves] $parent_name $count [ord::dbu_to_microns [expr {int([mean_of $xs])}]] \
    [ord::dbu_to_microns [expr {int([mean_of $ys])}]] [join [dict keys $late_leaves] " "]]
  incr split
}
if {$split} {
  detailed_placement
  timing_update
  port_branch_report "after $split port branches" $port_registers
}
utl::info FLW 911 "$split port branches"
