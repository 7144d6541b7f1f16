# Clock edits of the top's ECO, sourced by flow/common/eco_hold.tcl before it looks for hold
# endpoints, so that the hold repair sees them. Each edit names the sink pin that sign-off
# found, and what was done:
#
# ECO_CLOCK_SPLIT   sink pins at the far end of a long leaf wire: a BUFx24 beside the pin
#                   takes over every sink of that leaf within 30 um of it. In run t7
#                   u_expiry_merge.g_buffer[3].credit_q stood 100 um from its leaf buffer,
#                   with 99.8 ps of clock slew at TT against 60.
# ECO_CLOCK_EARLIER sink pins that move from their leaf onto the leaf buffer's input net,
#                   one buffer earlier. In run t7 u_apb_bridge.access_address[1] stood
#                   47.25 ps after the mean at SS, against 47.06.
#
# The new cells and every net whose pins changed go to ::eco_pre_cells and ::eco_pre_nets.

set ::eco_pre_cells {}
set ::eco_pre_nets {}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# A sink named by its instance's name up to the register's suffix, then its pin: the
# instance whose name, without escapes, starts with that prefix, which must be one only
# (make and the shell would take the '$' of a full register name)
proc eco_clock_sink {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set prefix [string range $name 0 [expr {$slash - 1}]]
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO clock edit: [llength $found] instances start with $prefix"
  }
  set iterm [[lindex $found 0] findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO clock edit: no connected pin $name"
  }
  return $iterm
}

proc eco_clock_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO clock edit: [$net getName] has no driver"
}

set index 0
foreach name [expr {[info exists ::env(ECO_CLOCK_SPLIT)] ? $::env(ECO_CLOCK_SPLIT) : {}}] {
  set iterm [eco_clock_sink $name]
  set net [$iterm getNet]
  lassign [eco_clock_centre $iterm] x y
  set reach [ord::microns_to_dbu 30]
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} continue
    lassign [eco_clock_centre $other] ox oy
    if {abs($ox - $x) + abs($oy - $y) <= $reach} {
      lappend loads $other
    }
  }
  set new_net [odb::dbNet_create $block eco_clock_split_net_$index]
  $new_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master eco_clock_split_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_pre_cells $buffer
  lappend ::eco_pre_nets $net $new_net
  puts "ECO: eco_clock_split_$index takes [llength $loads] sinks of [$net getName] around $name"
  incr index
}

foreach name [expr {[info exists ::env(ECO_CLOCK_EARLIER)] ? $::env(ECO_CLOCK_EARLIER) : {}}] {
  set iterm [eco_clock_sink $name]
  set net [$iterm getNet]
  set leaf [eco_clock_driver $net]
  set upstream [[$leaf findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upstream
  lappend ::eco_pre_nets $net $upstream
  puts "ECO: $name moved from [$net getName] to [$upstream getName], ahead of [$leaf getName]"
}
