# Clock branches of the through bus and the partitions, then port budgets and repair on the
# built tree

set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer driving a new net from the given one, placed at x y (dbu)
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Partition flops are clocked at the pin arrival plus the view's own latency
proc view_latency {corner} {
  set handle [open $::env(TMR_PARTITION_VIEWS)/tmr_partition_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 880 "No clock latency in the $corner view of tmr_partition"
  }
  return $latency
}

# Rising clock arrival at an instance pin, in ps, at one corner
proc pin_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    utl::error FLW 885 "no core_clk arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc timing_update {} {
  estimate_parasitics -placement
}

# 1. Tree buffers left far from their loads. Legalization moved some of the stock tree's
# buffers tens of microns off their sinks (one apb_pclk buffer stood 130 um from its 15
# flops in run t4, whose leaf wire then took 115 ps at FF). A buffer whose loads are all
# cells within a 60 um box and that stands over 20 um outside it goes to the box's centre.
set limit [ord::microns_to_dbu 20]
set span [ord::microns_to_dbu 60]
set pulled 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set xs {}
  set ys {}
  set cells_only 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set cells_only 0
      break
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$cells_only || ![llength $xs]} continue
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  if {$x_high - $x_low > $span || $y_high - $y_low > $span} continue
  lassign [centre [$inst getBBox]] x y
  set away [expr {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)}]
  if {$away > $limit} {
    $inst setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
    incr pulled
  }
}
utl::info FLW 886 "$pulled tree buffers moved to their loads"

# 1b. Sinks far out on a leaf. The tree builder's clusters can take in a register far from
# the rest: in run t7 u_expiry_merge.g_buffer[3].credit_q stood 100 um from its leaf buffer
# clkbuf_leaf_34_core_clk_regs, whose other sinks stood within 22 um of it, and its clock
# pin switched in 99.8 ps at TT against the 60 ps limit. A register or latch clock pin over
# 40 um (x plus y) from its leaf buffer gets a BUFx24 beside it, which takes that leaf's
# sinks within 20 um of it. The tree's dummy loads (clkload*) stay where they are.
set far [ord::microns_to_dbu 40]
set near [ord::microns_to_dbu 20]
set far_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  lassign [centre [$inst getBBox]] buffer_x buffer_y
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [string match clk* [$load getName]]} continue
    lassign [centre [$load getBBox]] x y
    lappend sinks [list $x $y $iterm]
  }
  while {1} {
    set outlier ""
    foreach entry $sinks {
      lassign $entry x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $far} {
        set outlier $entry
        break
      }
    }
    if {$outlier eq ""} break
    lassign $outlier outlier_x outlier_y
    set group {}
    set rest {}
    foreach entry $sinks {
      lassign $entry x y
      if {abs($x - $outlier_x) + abs($y - $outlier_y) <= $near} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set net [clock_buffer clock_far_$far_buffers $output $outlier_x $outlier_y]
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 869 [format "clock_far_%d takes %d sinks of %s, %.1f um from its buffer" \
      $far_buffers [llength $group] [$output getName] \
      [ord::dbu_to_microns [expr {abs($outlier_x - $buffer_x) + abs($outlier_y - $buffer_y)}]]]
    set sinks $rest
    incr far_buffers
  }
}
utl::info FLW 868 "$far_buffers buffers beside far sinks of the tree's leaves"

# 2. The first bus stage's own branch: a root buffer beside the clock port, the channel
# between the middle partitions of the south row crossed by wire, a buffer in the strip
# about every 50 um westward, then four buffers each driving six leaves of 24 registers.
# A chain of delay buffers between the port and the root sets the branch's latency.
set port_net [[$block findBTerm core_clk] getNet]
lassign [centre [[$block findBTerm core_clk] getBBox]] port_x port_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_bottom 0
set strip_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $strip_top / 2} {
      set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    } else {
      set strip_top [expr {min($strip_top, [$box yMin])}]
    }
  }
}
set strip_y [expr {($strip_bottom + $strip_top) / 2}]

set bus_sinks {}
foreach name $::bus_clock_pins {
  set inst [$block findInst $name]
  lassign [centre [$inst getBBox]] x y
  lappend bus_sinks [list $y $x $inst]
}
set bus_sinks [lsort -integer -index 0 $bus_sinks]
set stage_x [tcl::mathfunc::max {*}[lmap entry $bus_sinks {lindex $entry 1}]]

set root_net [clock_buffer bus_clock_root $port_net $port_x [expr {$port_y + 2 * $row_height}]]
set trunk_net [clock_buffer bus_clock_trunk_0 $root_net $port_x $strip_y]
set step [ord::microns_to_dbu 50]
set x [expr {$port_x - $step}]
set index 1
while {$x > $stage_x + $step / 2} {
  set trunk_net [clock_buffer bus_clock_trunk_$index $trunk_net $x $strip_y]
  set x [expr {$x - $step}]
  incr index
}
set leaves_per_group 6
set sinks_per_leaf [expr {int(ceil([llength $bus_sinks] / 24.0))}]
set group_net ""
for {set leaf 0} {$leaf * $sinks_per_leaf < [llength $bus_sinks]} {incr leaf} {
  set sinks [lrange $bus_sinks [expr {$leaf * $sinks_per_leaf}] [expr {($leaf + 1) * $sinks_per_leaf - 1}]]
  set leaf_x [expr {int([mean_of [lmap entry $sinks {lindex $entry 1}]])}]
  set leaf_y [expr {int([mean_of [lmap entry $sinks {lindex $entry 0}]])}]
  if {$leaf % $leaves_per_group == 0} {
    set group [expr {$leaf / $leaves_per_group}]
    set group_sinks [lrange $bus_sinks [expr {$leaf * $sinks_per_leaf}] \
      [expr {($leaf + $leaves_per_group) * $sinks_per_leaf - 1}]]
    set group_y [expr {int([mean_of [lmap entry $group_sinks {lindex $entry 0}]])}]
    set group_net [clock_buffer bus_clock_group_$group $trunk_net [expr {$stage_x + $step / 5}] $group_y]
  }
  set leaf_net [clock_buffer bus_clock_leaf_$leaf $group_net $leaf_x $leaf_y]
  foreach entry $sinks {
    [[lindex $entry 2] findITerm CLK] connect $leaf_net
  }
}
utl::info FLW 887 "first bus stage on its own branch: $index trunk buffers, [expr {$group + 1}] groups, $leaf leaves"

# The bus branch's root and trunk nets take the tree builder's non-default rule (double
# spacing). In run t8 its 160 um root wire carried 37 fF in sign-off's extraction, 29 fF
# of it coupling, which the estimate here leaves out.
set tree_rules [$block getNonDefaultRules]
if {![llength $tree_rules]} {
  utl::error FLW 898 "the tree builder left no non-default rule"
}
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^bus_clock_(root|trunk_\d+)_net$} [$net getName]]} {
    $net setNonDefaultRule [lindex $tree_rules 0]
    incr ruled
  }
}
utl::info FLW 899 "$ruled bus branch nets on [[lindex $tree_rules 0] getName]"

# 2b. The edge channels' branch: a root buffer beside the clock port, then for each channel
# with sinks a buffer about every 50 um along it (up the channel between the middle
# partitions first, for the north one), and a leaf buffer for each run of up to 16 sinks in x,
# driven by the nearest of those buffers. A delay chain ahead of the root sets its latency.
set ::edge_pins {}
if {[llength $::edge_clock_pins]} {
  set edge_root_net [clock_buffer edge_clock_root $port_net [expr {$port_x + 2 * $row_height}] \
    [expr {$port_y + 2 * $row_height}]]
  set sides [dict create]
  foreach name $::edge_clock_pins {
    set inst [$block findInst $name]
    lassign [centre [$inst getBBox]] x y
    dict lappend sides [expr {$y < $strip_y ? "south" : "north"}] [list $x $y $inst]
    lappend ::edge_pins $name/CLK
  }
  set edge_leaves 0
  dict for {side sinks} $sides {
    set channel_y [expr {int([mean_of [lmap entry $sinks {lindex $entry 1}]])}]
    set net $edge_root_net
    set y [expr {$port_y + 2 * $row_height}]
    set index 0
    while {abs($channel_y - $y) > $step} {
      set y [expr {$y + ($channel_y > $y ? $step : -$step)}]
      set net [clock_buffer edge_clock_${side}_rise_$index $net $port_x $y]
      incr index
    }
    set centre_net [clock_buffer edge_clock_${side}_centre $net $port_x $channel_y]
    # buffers along the channel, west and east of the port
    set taps [list [list $port_x $centre_net]]
    set xs [lmap entry $sinks {lindex $entry 0}]
    foreach {direction limit} [list -1 [tcl::mathfunc::min {*}$xs] 1 [tcl::mathfunc::max {*}$xs]] {
      set net $centre_net
      set x $port_x
      set index 0
      while {($direction < 0 && $x - $step / 2 > $limit) || ($direction > 0 && $x + $step / 2 < $limit)} {
        set x [expr {$x + $direction * $step}]
        set net [clock_buffer edge_clock_${side}_[expr {$direction < 0 ? "west" : "east"}]_$index $net $x $channel_y]
        lappend taps [list $x $net]
        incr index
      }
    }
    set sinks [lsort -integer -index 0 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first 16} {
      set run [lrange $sinks $first [expr {$first + 15}]]
      set leaf_x [expr {int([mean_of [lmap entry $run {lindex $entry 0}]])}]
      set leaf_y [expr {int([mean_of [lmap entry $run {lindex $entry 1}]])}]
      set tap [lindex [lsort -integer -index 0 [lmap entry $taps {list [expr {abs([lindex $entry 0] - $leaf_x)}] [lindex $entry 1]}]] 0 1]
      set leaf_net [clock_buffer edge_clock_leaf_$edge_leaves $tap $leaf_x $leaf_y]
      foreach entry $run {
        [[lindex $entry 2] findITerm CLK] connect $leaf_net
      }
      incr edge_leaves
    }
  }
  utl::info FLW 893 "[llength $::edge_pins] edge-channel clock pins on their own branch, $edge_leaves leaves"
}

# 2c. The last bus stage's tap on the tree. The registers that drive rxbus_out stand at the
# east end of the strip, the register tree's farthest leaves, and the stock tree clocks them
# late: in run t12 they stood 45 ps after the registers' mean at SS (59.6 ps at worst,
# against the port-skew limit of 5% of the period, 47.06 ps), and this estimate read +51.2
# and +60.6 ps on the same tree, at both corners alike. A branch of their own spoiled the rest
# of the tree (run t12), so the stock tree stays, and the highest tree buffer whose cone is
# nine tenths that stage's takes its clock from a buffer further up the same path instead:
# each buffer skipped is one stage less. The tap chosen is the one that brings the stage's
# register farthest from the registers' mean, at either corner, nearest it, and within
# east_limit. The estimate gave the t12 tree within 1 ps of sign-off's latest east register
# at both corners (+60.6 and +59.7 ps, against +59.6 and +59.9).
set east_limit 30.0
set ::east_registers [dict create]
foreach cell [get_fanin -to [get_ports rxbus_out*] -flat -startpoints_only -only_cells] {
  dict set ::east_registers [[sta::sta_to_db_inst $cell] getName] [get_full_name $cell]
}
if {[dict size $::east_registers] != [llength [get_ports rxbus_out*]]} {
  utl::error FLW 822 "expected one register for each rxbus_out port, found [dict size $::east_registers]"
}
# register sinks below each tree buffer, counted as {east other}
proc cone_counts {inst} {
  set name [$inst getName]
  if {[info exists ::cone($name)]} {
    return $::cone($name)
  }
  set east 0
  set other 0
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [[$load findITerm A] isInputSignal]} {
        lassign [cone_counts $load] e o
        incr east $e
        incr other $o
      } elseif {[dict exists $::east_registers [$load getName]]} {
        incr east
      } elseif {![string match clkload* [$load getName]]} {
        incr other
      }
    }
  }
  set ::cone($name) [list $east $other]
  return $::cone($name)
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc east_share {inst} {
  lassign [cone_counts $inst] east other
  return [expr {$east + $other ? double($east) / ($east + $other) : 0.0}]
}
array unset ::cone
set east_roots {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [east_share $inst] < 0.9} continue
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && [east_share $driver] >= 0.9} continue
  if {[lindex [cone_counts $inst] 0] >= [dict size $::east_registers] / 10} {
    lappend east_roots $inst
  }
}
proc east_offsets {} {
  set offsets {}
  foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    set arrivals [lmap name [dict values $::east_registers] {pin_arrival $name/CLK $scene}]
    lappend offsets [expr {[mean_of $arrivals] - $mean}] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  }
  return $offsets
}
foreach root $east_roots {
  # the nets up the path from the root to the clock port, nearest first
  set taps {}
  set net [[$root findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend taps $net
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set first_net [lindex $taps 0]
  set best ""
  set best_score ""
  set index 0
  foreach tap $taps {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap
    timing_update
    lassign [east_offsets] slow_mean slow_min slow_max fast_mean fast_min fast_max
    # the port skew that the stage shows: its register farthest from the mean at either corner
    set score [tcl::mathfunc::max {*}[lmap value [list $slow_min $slow_max $fast_min $fast_max] {expr {abs($value)}}]]
    utl::info FLW 823 [format "%s on %s (%d up): east stage at SS %+.1f ps mean, %+.1f to %+.1f; at FF %+.1f, %+.1f to %+.1f" \
      [$root getName] [$tap getName] $index $slow_mean $slow_min $slow_max $fast_mean $fast_min $fast_max]
    if {$score <= $east_limit && ($best eq "" || $score < $best_score)} {
      set best $tap
      set best_score $score
    }
    # each tap further up is earlier: once the stage leads the mean by the limit, none further
    # up comes nearer
    if {$slow_mean < -$east_limit || $fast_mean < -$east_limit} break
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 824 "no tap above [$root getName] puts the last bus stage within $east_limit ps of the mean"
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $best
  utl::info FLW 825 "[$root getName] takes its clock from [$best getName]"
  # buffers left without loads between the old tap and the new one go
  set net $first_net
  while {$net ne $best && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    set upstream [[$driver findITerm A] getNet]
    utl::info FLW 827 "[$driver getName] drove only [$root getName] and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
if {![llength $east_roots]} {
  utl::error FLW 826 "no tree buffer clocks the last bus stage alone"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# A delay chain of n buffers in front of a load pin, beside that pin. The chain's buffers
# are named prefix_0 ... and rebuilt from scratch on each call.
proc set_delay_chain {prefix iterm n} {
  set block [ord::get_db_block]
  set source ""
  set existing {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} {
      lappend existing $index
    }
  }
  foreach index [lsort -integer -decreasing $existing] {
    set inst [$block findInst ${prefix}_$index]
    if {$index == 0} {
      set source [[$inst findITerm A] getNet]
    }
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[$net getName] ne [[$iterm getNet] getName]} {
      odb::dbNet_destroy $net
    }
  }
  set load_net [$iterm getNet]
  if {$source ne ""} {
    $iterm connect $source
    if {[llength [$load_net getITerms]] == 0} {
      odb::dbNet_destroy $load_net
    }
  }
  lassign [centre [$iterm getBBox]] x y
  for {set index 0} {$index < $n} {incr index} {
    set net [clock_buffer ${prefix}_$index [$iterm getNet] $x $y]
    $iterm connect $net
  }
}

# 3. Latencies against the top registers' mean at FF, the corner that decides hold. The bus
# stage is to lead the mean by about 45 ps once routed. The port budgets count from one
# register picked near the mean at both corners when the constraints are read, which can
# stand 20 or 30 ps off the mean at FF: in run t7's first try the stage led by 18 ps, and
# hold repair put two HB4 delay cells on every bus input, 250 ps at SS, which then missed
# setup by up to 75 ps. This estimate (placement parasitics, clock wires as M5) puts the
# stage earlier against the mean than the routed extraction does: in run t8 it read -32.7
# ps here, -38.8 ps at global route and -3.8 ps in sign-off's extraction at FF, where the
# branch's 160 um root wire carries 37 fF, 29 fF of it coupling, and the register tree got
# faster than its estimate. All 576 bus inputs then missed hold there (-14.7 ps on
# rxbus_in[106]), with an HB4 each. The window is therefore -81 to -67 ps here, 29 ps
# earlier than the -40 to -26 ps of run t8, for a lead of about 45 ps routed. Each
# partition's flops (pin arrival plus the view's own latency) come within -12 to +8 ps of
# the mean, behind a delay chain at the partition's clock pin. In run t4 they were 10 to 32
# ps early at FF, which left the partition-to-top paths short of hold. The edge channels'
# branch is held to -20 to -4 ps by the chain ahead of its root: its long wires make it
# slower at SS than the tree, and in run t7, at +0.6 ps at FF, it stood 27 ps after the mean
# at SS, where one of its port registers, u_apb_bridge.access_address[1], missed the port-skew
# limit of 47.06 ps by 0.19 ps.
set ::partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::partitions [$inst getName]
  }
}
set ::partitions [lsort $::partitions]
set ::fast_latency [view_latency fast]
set ::bus_pins [lmap entry $bus_sinks {string cat [[lindex $entry 2] getName] /CLK}]
set chains [dict create bus 0]
if {[llength $::edge_pins]} {
  dict set chains edge 0
}
foreach name $::partitions {
  dict set chains $name 0
}
# one BUFx24 with a short wire, at FF
set buffer_delay 16.0

proc clock_offsets {} {
  set mean [mean_clock_arrival core_clk fast]
  set offsets [dict create bus [expr {[mean_of [lmap pin $::bus_pins {pin_arrival $pin fast}]] - $mean}]]
  if {[llength $::edge_pins]} {
    dict set offsets edge [expr {[mean_of [lmap pin $::edge_pins {pin_arrival $pin fast}]] - $mean}]
  }
  foreach name $::partitions {
    dict set offsets $name [expr {[pin_arrival $name/core_clk fast] + $::fast_latency - $mean}]
  }
  return [list $mean $offsets]
}

for {set round 0} {$round < 6} {incr round} {
  timing_update
  lassign [clock_offsets] mean offsets
  utl::info FLW 888 [format "round %d: mean %.1f ps at FF, offsets %s" $round $mean \
    [join [lmap {key value} $offsets {format "%s %+.1f" $key $value}] ", "]]
  set changed 0
  dict for {key offset} $offsets {
    if {$key eq "bus"} {
      set low -81.0
      set high -67.0
    } elseif {$key eq "edge"} {
      set low -20.0
      set high -4.0
    } else {
      set low -12.0
      set high 8.0
    }
    set count [dict get $chains $key]
    if {$offset < $low || $offset > $high} {
      set wanted [expr {max(0, $count + int(round(((($low + $high) / 2) - $offset) / $buffer_delay)))}]
      if {$wanted != $count} {
        if {$key eq "bus"} {
          set_delay_chain bus_clock_delay [[$block findInst bus_clock_root] findITerm A] $wanted
        } elseif {$key eq "edge"} {
          set_delay_chain edge_clock_delay [[$block findInst edge_clock_root] findITerm A] $wanted
        } else {
          set_delay_chain ${key}_clock_delay [[$block findInst $key] findITerm core_clk] $wanted
        }
        dict set chains $key $wanted
        set changed 1
      }
    }
  }
  if {!$changed} break
  detailed_placement
}
utl::info FLW 889 "delay chains: [join [lmap {key value} $chains {string cat $key " " $value}] {, }]"

# 4. Late port registers: their leaves move to a copy of their parent buffer beside them (see
# port_branch.tcl). It follows the delay chains, which set the bus stage that weighs on the
# registers' mean, and comes before repair, which pads hold on the port paths for the clock
# that it finds.
source [file join [file dirname [info script]] port_branch.tcl]
global_connect

# The port budgets count from the registers' mean clock arrival, which is known only now
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_clock_balance {} {
  foreach name [sta::scenes] {
    set mean [mean_clock_arrival core_clk $name]
    set latency [view_latency $name]
    set line [format "%s: top registers %.1f ps, partition flops" $name $mean]
    foreach partition $::partitions {
      append line [format " %.1f" [expr {[pin_arrival $partition/core_clk $name] + $latency}]]
    }
    append line [format ", first bus stage %.1f" [mean_of [lmap pin $::bus_pins {pin_arrival $pin $name}]]]
    if {[llength $::edge_pins]} {
      append line [format ", edge channels %.1f" [mean_of [lmap pin $::edge_pins {pin_arrival $pin $name}]]]
    }
    utl::info FLW 881 $line
  }
}
report_clock_balance

repair_timing_helper -setup

# The HB delay cells are barred with the other sub-x1 cells, but they are made for hold
# and one of them does the work of several BUFx2. They are freed for hold repair alone.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose

# Tree and hold buffers join the supply nets
global_connect

utl::info FLW 882 "[llength [get_cells -quiet hold*]] hold buffers after the clock tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_balance
