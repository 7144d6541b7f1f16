# Clock tree of one level in one mode at one corner: slew, latency, skew and the memory clocks

set root [file dirname [file dirname [file normalize [info script]]]]

set check_name check_clock_tree
source $root/scripts/check_common.tcl

set level [setting CLOCK_LEVEL tmr_partition]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER fast]
set parasitics [setting CLOCK_PARASITICS spef]
if {$level ni {tmr_partition tmr_store}} {
  fail "CLOCK_LEVEL is $level, not tmr_partition or tmr_store"
}

# Each rclk leads the mean arrival at the partition flops by this much at FF
# (Specification of tmr_store, Clocking).
set min_rclk_lead 45.0

set odb [setting CLOCK_ODB $root/build/base/$level/results/6_final.odb]
need_file $odb
read_db $odb
set block [ord::get_db_block]

# A database before clock tree synthesis still has its sinks on the port nets.
foreach port {core_clk apb_pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKBUF|CKINV|HB)} [$master getName]]} {
      fail "no clock tree in $odb ($port drives [[$iterm getInst] getName] directly)"
    }
  }
}

set libraries [corner_libraries $corner CLOCK_CORNER]
if {$level eq "tmr_store"} {
  set views [setting CLOCK_PARTITION_VIEWS $root/build/base/tmr_partition/views]
  lappend libraries $views/tmr_partition_$corner.lib
}
# The kit's libraries carry timing groups on some output pins, which the reader reports and skips.
suppress_message STA 1212
foreach library $libraries {
  need_file $library
  read_liberty $library
}

# parasitics
switch $parasitics {
  spef {
    set spef [setting CLOCK_SPEF $root/build/base/$level/results/6_final.spef]
    need_file $spef
    read_spef $spef
  }
  placement {
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "check_clock_tree: note, wires estimated from placement"
  }
  default {
    fail "CLOCK_PARASITICS is $parasitics, not spef or placement"
  }
}

# constraints
# OpenSTA has no query for a clock path slew limit, so we note any that the
# constraints set while they are read.
set sdc [setting CLOCK_SDC $root/flow/$level/$mode.sdc]
need_file $sdc
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 ('signoff help
# closing'), so with the top's shift mode holding scan_en at 1 every register behind a clock
# gate got no arrival (1,880 sink pins in run t6). scan_en is on no clock path, so the case
# analysis is lifted here, and only here.
set scan_enable [get_ports -quiet scan_en]
if {$mode eq "shift" && [llength $scan_enable]} {
  unset_case_analysis $scan_enable
  puts "check_clock_tree: note, the case analysis on scan_en is lifted for the clock gates"
}
set_propagated_clock [all_clocks]

# Mid-point of early and late arrival of the active edge, less the edge time;
# empty where no clock arrives
proc latency {pin parity clock} {
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$parity ? 1 : 0}]]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0 - $edge_time}]
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%5d pins, latency %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
    $count $low $mean $high [expr {$high - $low}]]
}

# Walk each clock from its port through buffers, inverters and clock gates.
set tree_pins {}
set repeaters 0
set gates 0
set leaves {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list [get_nets [get_full_name $source]] 0]
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      lappend tree_pins $pin
      if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] || [string match ICG* $master]} {
        if {[string match ICG* $master]} {
          incr gates
          if {[get_property $pin lib_pin_name] ne "CLK"} {
            fail "$clock_name reaches the [get_property $pin lib_pin_name] pin of [get_full_name $cell]"
          }
        } else {
          incr repeaters
        }
        set next_parity [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
        # Tree synthesis leaves dummy loads whose outputs drive nothing.
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "" && $output_net ne "NULL"} {
            lappend tree_pins $output
            lappend queue [list $output_net $next_parity]
          }
        }
      } else {
        lappend leaves [list $clock $pin $parity $master]
      }
    }
  }
}

# slew at every pin of the tree
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
    lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
  }
}

puts "check_clock_tree: $level $mode $corner, [file tail $odb], parasitics $parasitics"
puts [format "  tree: %d pins through %d buffers and inverters and %d clock gates, worst slew %.1f ps at %s" \
  [llength $tree_pins] $repeaters $gates $worst_slew $worst_pin]
if {$clock_slew_limit eq ""} {
  puts "  slew: the constraints set no limit on clock paths, so it is reported only"
} else {
  puts [format "  slew: %d pins over the clock path limit of %.1f ps" [llength $over] $clock_slew_limit]
  foreach line [lrange $over 0 9] {
    puts "    $line"
  }
}

# latency and skew by group of sinks
set groups {}
set macro_pins {}
set unreached {}
foreach leaf $leaves {
  lassign $leaf clock pin parity master
  set clock_name [get_name $clock]
  set port [get_property $pin lib_pin_name]
  if {$master eq "fakeregfile_64x64"} {
    set group "$clock_name memory $port"
    lappend macro_pins [list $pin $port $parity]
  } elseif {$master eq "tmr_partition"} {
    set group "$clock_name partition $port"
  } elseif {[get_property $pin is_register_clock]} {
    set group "$clock_name registers"
  } else {
    set group "$clock_name other $master/$port"
  }
  set value [latency $pin $parity $clock]
  if {$value eq ""} {
    lappend unreached [get_full_name $pin]
  } else {
    dict lappend groups $group $value
  }
}
foreach group [lsort [dict keys $groups]] {
  puts [format "  %-28s %s" $group [summary [dict get $groups $group]]]
}
if {[llength $unreached]} {
  puts "  no clock arrival: [llength $unreached] sink pins, for example [lindex $unreached 0]"
}

# memory clocks: rclk ahead of the flops, wclk on the inverted branch
set misses {}
if {[llength $macro_pins]} {
  if {![dict exists $groups "core_clk registers"]} {
    fail "no core_clk registers to measure the memory clocks against"
  }
  set registers [dict get $groups "core_clk registers"]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set least_lead ""
  set inverted 0
  foreach entry $macro_pins {
    lassign $entry pin port parity
    set name [get_full_name $pin]
    if {$port eq "rclk"} {
      if {$parity} {
        lappend misses "$name is on an inverted branch"
        continue
      }
      set read_latency [latency $pin 0 [get_clocks core_clk]]
      if {$read_latency eq ""} {
        continue
      }
      set lead [expr {$mean - $read_latency}]
      if {$least_lead eq "" || $lead < [lindex $least_lead 0]} {
        set least_lead [list $lead $name]
      }
    } elseif {$port eq "wclk"} {
      if {$parity} {
        incr inverted
      } else {
        lappend misses "$name is not on an inverted branch"
      }
    }
  }
  if {$least_lead ne ""} {
    lassign $least_lead lead name
    set target [expr {$corner eq "fast" ? [format "at least %.0f ps at fast" $min_rclk_lead] : "reported only at slow"}]
    puts [format "  rclk lead over the register mean: least %.1f ps at %s (%s)" $lead $name $target]
    if {$corner eq "fast" && $lead < $min_rclk_lead} {
      lappend misses [format "rclk lead %.1f ps at %s is under %.0f ps" $lead $name $min_rclk_lead]
    }
  }
  puts "  wclk: $inverted memory write clocks on an inverted branch"
}

if {[llength $over]} {
  lappend misses "[llength $over] tree pins over the clock path slew limit"
}
# Latency and skew are incomplete without these sinks, so they fail the check.
if {[llength $unreached]} {
  lappend misses "[llength $unreached] sink pins get no clock arrival in $mode"
}
if {[llength $misses]} {
  puts "check_clock_tree: FAIL, [join $misses {; }]"
  exit 1
}
puts "check_clock_tree: PASS, $level $mode $corner"
