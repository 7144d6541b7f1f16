# Top scan segments and lockup latches, after global placement

# Chain k runs from scan_in[k] through its own top segment, then through chain
# k of u_part0 to u_part7 and out at scan_out[k]. The RTL already joins the
# partitions, so here each segment goes in ahead of u_part0 and a DLLx1 goes in
# at every partition boundary. The latch is open while its launching clock is
# low, which moves the launch half a period later and covers any skew to the
# next clock. SDFH has only QN, so every top flop inverts the shifted data.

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

# Chain order from a start point: always the nearest flop not yet taken
proc nearest_order {flops x y} {
  set order {}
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

# Lockup latch on the way into a partition or segment pin, set down beside it, or at the
# given place
proc insert_lockup {block master name clock_net from_net into_iterm {place {}}} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $from_net
  $into_iterm disconnect
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  $into_iterm connect $net
  lassign [pin_centre $into_iterm] x y
  set target [$into_iterm getInst]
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
  if {[llength $place]} {
    lassign $place x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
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

# Segments into u_part0, each from its scan_in port
set first 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $by_x $first [expr {$first + [lindex $counts $chain] - 1}]]
  incr first [lindex $counts $chain]

  set entry_iterm [[lindex $partitions 0] findITerm "scan_in\[$chain\]"]
  set net [$entry_iterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    utl::error FLW 874 "u_part0 scan_in\[$chain\] is not joined to its port"
  }
  set port_pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [expr {([$port_pin xMin] + [$port_pin xMax]) / 2}]
  set y [$port_pin yMax]

  $entry_iterm disconnect
  set order [nearest_order $slice $x $y]
  set clock_net $core_clock
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  set length [llength $order]

  if {$chain == $apb_chain && [llength $apb_flops]} {
    lassign [lindex $order end] last x y
    set apb_order [nearest_order $apb_flops $x $y]
    set first_apb [lindex $apb_order 0 0]
    insert_lockup $block $latch_master scan_lockup_apb_chain$chain $core_clock $net [$first_apb findITerm SI]
    set net [output_net $block $first_apb]
    foreach entry [lrange $apb_order 1 end] {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    set clock_net $apb_clock
    incr length [llength $apb_order]
  }

  # Hand the segment to u_part0 through its lockup latch. Behind the APB flops the latch is on
  # apb_pclk, whose leaves are all in the south channel: it goes beside the segment's last
  # flop. Set down at the partition pin in run t6, it took a 140 um leaf wire and 155.6 ps of
  # clock slew at TT.
  if {$clock_net eq $apb_clock} {
    lassign [lindex $apb_order end] last_apb x y
    insert_lockup $block $latch_master scan_lockup_part0_chain$chain $clock_net $net $entry_iterm \
      [list $x $y]
  } else {
    insert_lockup $block $latch_master scan_lockup_part0_chain$chain $clock_net $net $entry_iterm
  }
  lappend lengths $length
}

# Lockup latches between neighbouring partitions, already joined by the RTL
for {set number 1} {$number < 8} {incr number} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set into [[lindex $partitions $number] findITerm "scan_in\[$chain\]"]
    set net [$into getNet]
    set from [[lindex $partitions [expr {$number - 1}]] findITerm "scan_out\[$chain\]"]
    if {$net eq "NULL" || [source_net $net] ne [$from getNet]} {
      utl::error FLW 875 "u_part$number scan_in\[$chain\] is not driven by u_part[expr {$number - 1}] scan_out\[$chain\]"
    }
    insert_lockup $block $latch_master scan_lockup_part${number}_chain$chain $core_clock $net $into
  }
}

set latches [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]]
utl::info FLW 876 "Top segments of [join $lengths {, }] flops (APB flops on chain $apb_chain), $latches lockup latches"
