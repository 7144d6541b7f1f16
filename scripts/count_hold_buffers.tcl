# Hold buffers of each level, by master

set root [file dirname [file dirname [file normalize [info script]]]]
set databases [list $root/build/base/tmr_partition/results/6_final.odb $root/build/base/tmr_store/results/6_final.odb]
if {[info exists ::env(HOLD_ODBS)] && $::env(HOLD_ODBS) ne ""} {
  set databases $::env(HOLD_ODBS)
}
set clock_port core_clk

proc fail {text} {
  puts "count_hold_buffers: FAIL, $text"
  exit 1
}

foreach path $databases {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set level [$block getName]

  # Hold repair follows the tree, so a database without one has nothing to count.
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$level has no $clock_port port net"
  }
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      fail "no clock tree in $path ($clock_port drives [[$iterm getInst] getName] directly)"
    }
  }

  # Hold repair names its buffers hold1, hold2 and so on.
  set masters [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
      incr total
    }
  }
  puts "$level: $total hold buffers in [file tail $path]"
  foreach master [lsort [dict keys $masters]] {
    puts [format "  %-24s %6d" $master [dict get $masters $master]]
  }
}
puts "count_hold_buffers: done"
