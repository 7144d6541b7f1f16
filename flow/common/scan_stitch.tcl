# Stitch the scan chains by location

# The flops are cut into SCAN_CHAINS vertical slices of equal count, west to
# east, and chain i runs from scan_in[i] down the western half of slice i and
# back up its eastern half to scan_out[i], so both of its ends are near the
# pin edge. SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 931 "[$inst getName] is stitched already"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < 2 * $chains} {
  utl::error FLW 932 "[llength $flops] scan flops for $chains chains"
}

# Drop what drives a scan output now (a tie cell, perhaps behind a port buffer).
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set slice [lrange $by_x $first $last]
  set middle [expr {[llength $slice] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $slice $middle end]]
  set order [concat $down $up]

  # Each chain starts behind a port buffer of its own, beside its pin.
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[$core yMax] - [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED

  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_dead_drivers $old
  }

  # The ports were buffered before the chains existed, so the chain's end
  # gets its port buffer here too.
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[$core yMax] - [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}

utl::info FLW 934 "scan chains of [join $lengths {, }] flops, $total in all"
