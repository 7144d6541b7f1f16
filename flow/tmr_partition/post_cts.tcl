# Memory clocks on an early branch, then timing repair with the built tree

set block [ord::get_db_block]

# The memory branch leaves the clock port through a root buffer of its own,
# then a buffer in each memory column and one beside every macro, which
# drives that macro's rclk and write-clock inverter. The register tree gets
# one more buffer at the port, so that rclk leads its flops by about 50 ps at
# FF and 90 at SS. Taken from the register tree's first net instead, the
# three memory buffers matched four of the tree's and led by only 40 ps at FF.
set port_net [[$block findBTerm core_clk] getNet]
set tree_inputs [$port_net getITerms]
if {[llength $tree_inputs] == 0} {
  utl::error FLW 971 "the clock port drives no tree"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# memory clock pins by macro, macros by column
set by_memory [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set memory $inst
  if {$pin ne "rclk"} {
    foreach other [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set memory [$other getInst]
      }
    }
  }
  dict lappend by_memory [$memory getName] [$inst findITerm $pin]
}
set columns [dict create]
foreach name [dict keys $by_memory] {
  dict lappend columns [[[$block findInst $name] getBBox] xMin] $name
}
if {[dict size $by_memory] != 16 || [dict size $columns] != 4} {
  utl::error FLW 973 "memory clocks of [dict size $by_memory] macros in [dict size $columns] columns, expected 16 in 4"
}

set db [ord::get_db]
set master [$db findMaster BUFx12_ASAP7_75t_L]
lassign [centre [[$block findBTerm core_clk] getBBox]] port_x port_y

# register tree one buffer later
set register_net [odb::dbNet_create $block register_clock]
$register_net setSigType CLOCK
foreach iterm $tree_inputs {
  $iterm connect $register_net
}
set register_root [odb::dbInst_create $block $master register_clock_root]
[$register_root findITerm A] connect $port_net
[$register_root findITerm Y] connect $register_net
# REGISTER_ROOT_ROWS, rows between the clock port and the root (config.mk gives its reason)
set root_rows $::env(REGISTER_ROOT_ROWS)
$register_root setLocation $port_x [expr {$port_y - $root_rows * [[$master getSite] getHeight]}]
$register_root setPlacementStatus PLACED

# memory root between the columns, at half their height
set trunk [odb::dbNet_create $block memory_clock]
$trunk setSigType CLOCK
set memory_root [odb::dbInst_create $block $master memory_clock_root]
[$memory_root findITerm A] connect $port_net
[$memory_root findITerm Y] connect $trunk
set column_xs [lsort -integer [dict keys $columns]]
set first [[$block findInst [lindex [dict get $columns [lindex $column_xs 0]] 0]] getBBox]
set last [[$block findInst [lindex [dict get $columns [lindex $column_xs end]] 0]] getBBox]
set core [$block getCoreArea]
$memory_root setLocation [expr {([$first xMin] + [$last xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$memory_root setPlacementStatus PLACED
set column 0
foreach column_x $column_xs {
  set column_net [odb::dbNet_create $block "memory_column_clock_$column"]
  $column_net setSigType CLOCK
  set column_buffer [odb::dbInst_create $block $master "memory_column_clock_buffer_$column"]
  [$column_buffer findITerm A] connect $trunk
  [$column_buffer findITerm Y] connect $column_net

  set sum_y 0
  foreach name [dict get $columns $column_x] {
    regexp {\[(\d+)\\?\]} $name -> index
    set net [odb::dbNet_create $block "memory_clock_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
    [$buffer findITerm A] connect $column_net
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $by_memory $name] {
      $iterm connect $net
    }

    # Start on the rclk pin; legalization moves it into the channel.
    lassign [centre [[[$block findInst $name] findITerm rclk] getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sum_y [expr {$sum_y + $y}]
  }
  $column_buffer setLocation $x [expr {$sum_y / 4}]
  $column_buffer setPlacementStatus PLACED
  incr column
}
global_connect
utl::info FLW 974 "memory clocks of [dict size $by_memory] macros on [$trunk getName], registers behind [$register_root getName]"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Port budgets follow the tree: at_mean_arrival reads its latencies once
# clock_tree_built is set.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(PARTITION_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(COMMON_FLOW)/corner_timing.tcl
report_corner_timing 4_cts_unrepaired

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_corner_timing 4_cts
