# Top scan segments and their lockup latches, after global placement

# Chain k runs from scan_in[k] through chain k of u_part0 to u_part7, which the RTL joins
# with a lockup latch between neighbours, and then through its own top segment to
# scan_out[k]. Each segment goes in between u_part7 and the port, behind a DLLx1 of its
# own. The latch is open while its launching clock is low, which moves the launch half a
# period later and covers any skew to the next clock. SDFH has only QN, so every top flop
# inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a sink, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set upstream [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set upstream [[$driver findITerm A] getNet]
        }
      }
    }
    set net $upstream
  }
  return ""
}

# QN of a flop, with a net of its own if it drove nothing
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# Net behind any repeaters that placement put on a wire
proc source_net {net} {
  while {$net ne "NULL"} {
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set upstream [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$upstream eq ""} {
      return $net
    }
    set net $upstream
  }
  return $net
}

# Chain order from a start point: always the nearest flop not yet taken. The first flop is
# one whose clock comes from the register tree: a first-stage bus register (TOP_EARLY_REGISTERS)
# is clocked well ahead of the tree on its own branch, and behind a lockup latch its path has
# only the half period that the latch leaves, less that lead. In run t12 chain 0 began on
# u_rxbus_pipe.west_stage[570], 315 ps after the latch at SS, and missed setup by 17.2 ps.
proc nearest_order {flops x y} {
  set order {}
  set best -1
  set best_distance -1
  set index 0
  foreach entry $flops {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {![string match $::env(TOP_EARLY_REGISTERS) [[lindex $entry 0] getName]] &&
        ($best_distance < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 820 "a scan segment holds only first-stage bus registers"
  }
  set entry [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  lappend order $entry
  lassign $entry inst x y
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $entry
    lassign $entry inst x y
  }
  return $order
}

# A place beside a pin, outside the partition where the pin is a partition's
proc beside_pin {iterm} {
  lassign [pin_centre $iterm] x y
  set target [$iterm getInst]
  if {[[$target getMaster] isBlock]} {
    # Partition pins sit on the edge that faces the central strip
    set box [$target getBBox]
    set step [ord::microns_to_dbu 2]
    if {$y - [$box yMin] > [$box yMax] - $y} {
      set y [expr {[$box yMax] + $step}]
    } else {
      set y [expr {[$box yMin] - $step}]
    }
  }
  return [list $x $y]
}

# Lockup latch from from_net to a new net, which it returns, set down at the given place
proc insert_lockup {block master name clock_net from_net place} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $from_net
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  lassign $place x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# Every load of from_net moves to to_net, and from_net goes
proc move_loads {from_net to_net} {
  foreach iterm [$from_net getITerms] {
    $iterm disconnect
    $iterm connect $to_net
  }
  foreach bterm [$from_net getBTerms] {
    $bterm connect $to_net
  }
  odb::dbNet_destroy $from_net
}

# Scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 871 "[$inst getName] is stitched already"
  }
  lassign [centre $inst] x y
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    core_clk {lappend core_flops [list $inst $x $y]}
    apb_pclk {lappend apb_flops [list $inst $x $y]}
    default {utl::error FLW 872 "No clock port found behind [$inst getName]"}
  }
}
set core_clock [[$block findBTerm core_clk] getNet]
set apb_clock [[$block findBTerm apb_pclk] getNet]

# Partitions in floorplan order
set partitions {}
for {set number 0} {$number < 8} {incr number} {
  set inst [$block findInst u_part$number]
  if {$inst eq "NULL"} {
    utl::error FLW 873 "No partition u_part$number"
  }
  lappend partitions $inst
}

# Core flops cut into west-to-east slices, one per chain. The chain whose slice
# lies nearest the APB flops carries them too and takes fewer core flops.
set apb_x 0
foreach entry $apb_flops {
  set apb_x [expr {$apb_x + [lindex $entry 1]}]
}
set apb_x [expr {$apb_x / max(1, [llength $apb_flops])}]
set by_x [lsort -integer -index 1 $core_flops]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set apb_chain [expr {min($chains - 1, [lsearch -integer -sorted -bisect [lmap entry $by_x {lindex $entry 1}] $apb_x] * $chains / [llength $by_x])}]
set counts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  if {$chain == $apb_chain} {
    set share [expr {$share - [llength $apb_flops]}]
  }
  lappend counts $share
}
set shortfall [expr {[llength $core_flops] - [tcl::mathop::+ {*}$counts]}]
lset counts end [expr {[lindex $counts end] + $shortfall}]

# The RTL's joins: scan_in to u_part0, lockup latches between partitions, u_part7 to scan_out
for {set chain 0} {$chain < $chains} {incr chain} {
  set entry_net [[[lindex $partitions 0] findITerm "scan_in\[$chain\]"] getNet]
  if {$entry_net eq "NULL" || [source_net $entry_net] ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
    utl::error FLW 874 "u_part0 scan_in\[$chain\] is not joined to its port"
  }
  for {set number 1} {$number < 8} {incr number} {
    set net [source_net [[[lindex $partitions $number] findITerm "scan_in\[$chain\]"] getNet]]
    set latch ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        set latch [$iterm getInst]
      }
    }
    set from [[lindex $partitions [expr {$number - 1}]] findITerm "scan_out\[$chain\]"]
    if {$latch eq "" || [source_net [[$latch findITerm D] getNet]] ne [$from getNet]} {
      set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" : [continue]}
      }]
      utl::error FLW 875 "u_part$number scan_in\[$chain\] is not behind a lockup latch from u_part[expr {$number - 1}] scan_out\[$chain\]: [$net getName] driven by [join $drivers {, }]"
    }
    # The latch stands beside the pin it drives, so that the long wire from the previous
    # partition lies ahead of it, where the path has a whole cycle while the latch is open.
    # Repeaters that global placement put between the latch and the pin go, since they
    # stand where the latch was.
    set into [[lindex $partitions $number] findITerm "scan_in\[$chain\]"]
    set latch_net [[$latch findITerm Q] getNet]
    set pin_net [$into getNet]
    while {$pin_net ne $latch_net} {
      set repeater ""
      set loads 0
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads != 1 || [llength [$pin_net getBTerms]]} {
        utl::error FLW 818 "[$pin_net getName] between [$latch getName] and its partition pin has other loads"
      }
      set upstream [[$repeater findITerm A] getNet]
      $into disconnect
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $pin_net
      $into connect $upstream
      set pin_net $upstream
    }
    lassign [beside_pin $into] x y
    $latch setLocation $x $y
  }
}

# Segments behind u_part7, each ending at its scan_out port. On the chain that carries
# them, the apb_pclk flops come first, so the port is driven by a core_clk flop like the
# others.
set first 0
set slices {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend slices [lrange $by_x $first [expr {$first + [lindex $counts $chain] - 1}]]
  incr first [lindex $counts $chain]
}
# A slice of first-stage bus registers alone (the stage is a column of 576 at the west end)
# trades its east-most flop for the west-most register-tree flop of the slices after it
proc early {entry} {
  return [string match $::env(TOP_EARLY_REGISTERS) [[lindex $entry 0] getName]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lindex $slices $chain]
  if {[llength [lmap entry $slice {expr {[early $entry] ? [continue] : 1}}]]} continue
  set traded 0
  for {set other [expr {$chain + 1}]} {$other < $chains && !$traded} {incr other} {
    set donor [lindex $slices $other]
    for {set index 0} {$index < [llength $donor]} {incr index} {
      if {![early [lindex $donor $index]]} {
        set taken [lindex $donor $index]
        lset slices $other [lreplace $donor $index $index [lindex $slice end]]
        lset slices $chain [lreplace $slice end end $taken]
        set traded 1
        break
      }
    }
  }
  if {!$traded} {
    utl::error FLW 819 "scan segment $chain holds only first-stage bus registers"
  }
}

set lengths {}
set exit_partition [lindex $partitions end]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lindex $slices $chain]

  set exit_iterm [$exit_partition findITerm "scan_out\[$chain\]"]
  set tail_net [$exit_iterm getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set joined 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [source_net [[[$iterm getInst] findITerm A] getNet]] eq $tail_net} {
      set joined 1
    }
  }
  if {$tail_net eq "NULL" || ($port_net ne $tail_net && !$joined)} {
    utl::error FLW 817 "scan_out\[$chain\] is not driven by [$exit_partition getName] scan_out\[$chain\]"
  }
  $exit_iterm disconnect
  set net [odb::dbNet_create $block "scan_head_chain$chain"]
  $exit_iterm connect $net
  lassign [pin_centre $exit_iterm] x y
  set length 0

  # Each segment's first latch stands beside its first flop, so that the long wire from
  # u_part7 lies ahead of it
  set latch_name scan_lockup_top_chain$chain
  set latch_clock $core_clock
  if {$chain == $apb_chain && [llength $apb_flops]} {
    set apb_order [nearest_order $apb_flops $x $y]
    lassign [lindex $apb_order 0] first_apb x y
    set net [insert_lockup $block $latch_master $latch_name $latch_clock $net [list $x $y]]
    foreach entry $apb_order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    incr length [llength $apb_order]
    # apb_pclk leaves are all in the south channel, so this latch goes beside the last APB flop
    lassign [lindex $apb_order end] last_apb x y
    set latch_name scan_lockup_apb_chain$chain
    set latch_clock $apb_clock
    set latch_place [list $x $y]
  }

  set order [nearest_order $slice $x $y]
  if {$latch_clock eq $core_clock} {
    set latch_place [lrange [lindex $order 0] 1 2]
  }
  set net [insert_lockup $block $latch_master $latch_name $latch_clock $net $latch_place]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  incr length [llength $order]
  move_loads $tail_net $net
  lappend lengths $length
}

set latches [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DLL*]]
utl::info FLW 876 "Top segments of [join $lengths {, }] flops (APB flops on chain $apb_chain), $latches lockup latches"
