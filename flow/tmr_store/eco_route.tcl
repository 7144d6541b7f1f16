# Routing repair of the routed top: ROUTE_FIX_FROM to ROUTE_FIX_TO
#
# The router's own checker runs on the database read, and every signal net named by one of
# its markers loses its wires. The detailed router then runs again on the whole design with
# the other nets' wires in place. With no marker the stage writes the database unchanged.
# The flow's route can leave a marker it could not clear, and the checker finds some that
# the router's last pass did not report (run t11: net15325 at M3 spacing to VSS, and
# corner spacing between _07694_ and net15370).
#
# The clock tree's nets carry the tree builder's non-default rules (CTS_NDR_*). Begun on
# the routed database with those rules in place (run t11's 6_final), the router read 533
# markers after its first pass, 513 of them spacing on M1 and M2 between those nets' pin
# wires and the supply rails, which the flow's own route had not left, and 515 after its
# second; with the rules off for the session (run t11's 7_trim) it read 53 after the first
# pass and none after the second. The rules come off for this session and go back on
# before the database is written; sign-off holds those nets to the LEF's spacing in either
# case. The fill comes out for the detailed route, as in the flow, and goes back after it.
#
# A repair pass can itself end on markers that it cannot clear (warn top tw3: two M3
# spacings to VSS from the 13th pass to the 40th). With ROUTE_FIX_LEAVE it writes its
# database all the same when at most that many are left, after ROUTE_FIX_PASSES passes of
# the router, and the next pass starts a new session on it with those markers' nets.
#
# ROUTE_FIX_FROM    stage read
# ROUTE_FIX_TO      stage written
# ROUTE_FIX_STUCK   nets of pins that stopped an earlier session
# ROUTE_FIX_LEAVE   markers this pass may leave (0 if unset)
# ROUTE_FIX_PASSES  the router's passes at most (its default if unset)
# ROUTE_FIX_BEFORE  the router's report of the pass before: with no marker there the pass
#                   writes its database unchanged; its markers at a supply's via stack move
#                   the signal pin's cell clear of the stack (move_off_supply)
# ROUTE_FIX_NETS    optional: a file of nets to be routed, one a line, in place of the
#                   checker's (the hold buffers' nets of eco_hold_buffers.tcl); an empty file
#                   writes the database unchanged

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
load_design $::env(ROUTE_FIX_FROM).odb 6_final.sdc

set block [ord::get_db_block]

# A pass after one whose route left no violation writes that database unchanged. The checker
# marks places that the router's own last pass leaves, and that sign-off's deck passes: 166
# on the base top's routed database (112 end-of-line keep-out, 29 metal spacing), and
# routing their nets again only trades them for others.
set stage $::env(ROUTE_FIX_TO)
set clean_before 0
if {[info exists ::env(ROUTE_FIX_BEFORE)]} {
  if {![file exists $::env(ROUTE_FIX_BEFORE)]} {
    error "missing $::env(ROUTE_FIX_BEFORE)"
  }
  set clean_before [expr {[eco_router_markers $::env(ROUTE_FIX_BEFORE)] == 0}]
}

# Signal nets named by the checker's markers
set names {}
set markers 0
if {[info exists ::env(ROUTE_FIX_NETS)]} {
  set handle [open $::env(ROUTE_FIX_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $handle
  utl::info FLW 906 "[llength $names] nets of $::env(ROUTE_FIX_NETS) to be routed, without the checker"
} elseif {$clean_before} {
  utl::info FLW 870 "the pass before left no violation ($::env(ROUTE_FIX_BEFORE)), so $stage is its database unchanged"
} else {
  set check_report $::env(REPORTS_DIR)/${stage}_check.rpt
  drt::check_drc -output_file $check_report
  set handle [open $check_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  set markers [eco_router_markers $check_report]
}

# and the nets of pins that stopped an earlier session (route_fix below)
set stuck_file $::env(ROUTE_FIX_STUCK)
if {[file exists $stuck_file]} {
  set handle [open $stuck_file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $handle
}

set nets {}
foreach name [lsort -unique $names] {
  # The report prints bus bits bare, and the database keeps them escaped
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  if {$net eq "NULL"} {
    error "the checker names net $name, which the database lacks"
  }
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
    lappend nets $net
  }
}
utl::info FLW 879 "$markers markers of the router's checker, [llength $nets] signal nets among their sources"
if {$markers > 0 && ![llength $nets]} {
  error "the checker's markers name no signal net, see $check_report"
}

# The router can stop with DRT-1231, a pin without an access point, on a net with no marker:
# a worker takes in the pin's shape with the net's old wires over it, but none of the pin's
# access points, which lie across the worker's edge (warn top: a scan flop's D pin 4 minutes
# into the first pass, then another flop's SE pin). The stage then adds that pin's net to
# ROUTE_FIX_STUCK, a file of nets to be routed again from their guides, and stops, and make
# runs it again in a new session. Routing again in the same session keeps the stopped
# route's markers, and the warn top's route then stood at 1,106 violations after 12 passes.
proc route_fix {stuck_file} {
  # The error's own message is its code alone, so the router's report is kept as well
  utl::teeStringBegin
  set options {}
  if {[info exists ::env(ROUTE_FIX_PASSES)]} {
    lappend options -droute_end_iter $::env(ROUTE_FIX_PASSES)
  }
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${::stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$options} message]
  set report [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $report -> inst_name pin_name]} {
    error "detailed routing stopped: $message"
  }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "detailed routing stopped on $inst_name/$pin_name, which is no instance pin: $message"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set handle [open $stuck_file a]
  puts $handle [$net getName]
  close $handle
  utl::warn FLW 875 "DRT-1231 at [$inst getName]/$pin_name: its net [$net getName] is to be routed again"
  error "detailed routing stopped on a pin without an access point, see $stuck_file"
}

# A marker that a whole repair pass could not clear can lie between a pin and a supply's via
# stack right above it (warn top tw4: the SE pin of u_rearm_front.g_request[7].entry_q[10]
# under the VSS stack from M2 to M6 at x = 446.33 to 446.83 um, an M3 spacing to net15675
# that stood through the first pass's 20 router passes and the second's 48). Such a pin's
# cell moves along its row, a whole number of sites, to the nearest place where its pin
# clears every supply via within 10 um by 0.1 um and the cell overlaps no other;
# fill is out by then. Where the row has no such place within 100 sites, the cell stays and
# its net is routed again in place. The cell's nets are routed again, on guides from an incremental
# global route.
set route_fix_clear 0.1
proc move_off_supply {report clear} {
  set block [ord::get_db_block]
  set clear [ord::microns_to_dbu $clear]
  set reach [ord::microns_to_dbu 10]
  set moved {}
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set sources {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
          mx0 my0 mx1 my1 layer]} continue
    set supply {}
    set signal {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {$name in {VDD VSS}} {
        lappend supply $name
      } else {
        lappend signal $name
      }
    }
    set sources {}
    if {[llength $supply] != 1 || [llength $signal] != 1} continue
    set net [$block findNet [lindex $signal 0]]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"[" "\\[" "]" "\\]"} [lindex $signal 0]]]
    }
    if {$net eq "NULL"} {
      error "the report names net [lindex $signal 0], which the database lacks"
    }
    lassign [lmap value [list $mx0 $my0 $mx1 $my1] {ord::microns_to_dbu $value}] mx0 my0 mx1 my1
    # the net's pin nearest the marker
    set best {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
      set box [$iterm getBBox]
      set dx [expr {max(0, max([$box xMin] - $mx1, $mx0 - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $my1, $my0 - [$box yMax]))}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $iterm]
      }
    }
    if {$best eq "" || [lindex $best 0] > $clear} {
      utl::warn FLW 871 "no movable pin of [$net getName] at the marker on $layer at $mx0 $my0"
      continue
    }
    set iterm [lindex $best 1]
    set inst [$iterm getInst]
    if {$inst in $moved} continue
    set cell [$inst getBBox]
    set pin [$iterm getBBox]
    # the supplies' vias within reach of the cell's row, as x spans
    set stacks {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          if {[$box yMax] < [$cell yMin] || [$box yMin] > [$cell yMax]} continue
          if {[$box xMax] < [$cell xMin] - $reach || [$box xMin] > [$cell xMax] + $reach} continue
          # the rails' own vias from M1 to M2 run the whole row
          if {[$box xMax] - [$box xMin] > [ord::microns_to_dbu 2]} continue
          lappend stacks [list [$box xMin] [$box xMax]]
        }
      }
    }
    # the other cells within reach in the cell's rows
    set others {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set box [$other getBBox]
      if {[$box yMax] <= [$cell yMin] || [$box yMin] >= [$cell yMax]} continue
      if {[$box xMax] < [$cell xMin] - $reach || [$box xMin] > [$cell xMax] + $reach} continue
      lappend others [list [$box xMin] [$box xMax]]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set found ""
    for {set step 1} {$step <= 100 && $found eq ""} {incr step} {
      foreach sign {1 -1} {
        set dx [expr {$sign * $step * $site}]
        set x0 [expr {[$cell xMin] + $dx}]
        set x1 [expr {[$cell xMax] + $dx}]
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
        set free 1
        foreach span $others {
          if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
            set free 0
            break
          }
        }
        if {!$free} continue
        foreach span $stacks {
          if {[lindex $span 1] + $clear > [$pin xMin] + $dx && [lindex $span 0] - $clear < [$pin xMax] + $dx} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $dx
          break
        }
      }
    }
    if {$found eq ""} {
      # its net is routed again in place, and the pass must still leave no marker
      utl::warn FLW 872 "no free place within 100 sites along its row clears [$inst getName]/[[$iterm getMTerm] getName] of the supply's vias"
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $found}] $y
    puts [format "ROUTE: %s moved by %.3f um, its pin %s clear of the %s vias at the marker on %s" \
      [$inst getName] [ord::dbu_to_microns $found] [[$iterm getMTerm] getName] [lindex $supply 0] $layer]
    lappend moved $inst
  }
  return $moved
}

set moved {}
set incremental [expr {[info exists ::env(ROUTE_FIX_BEFORE)] && [llength $nets]}]
if {$incremental} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set moved [move_off_supply $::env(ROUTE_FIX_BEFORE) $route_fix_clear]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  utl::info FLW 873 "[llength $moved] cells moved clear of a supply's vias"
}

if {[llength $nets]} {
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 877 "non-default rules off [llength $rules] nets for the route"

  foreach net $nets {
    if {![llength [$net getGuides]]} {
      error "[$net getName] has no routing guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ROUTE: [$net getName] routed again on [llength [$net getGuides]] guides"
  }
  if {$incremental} {
    global_route -end_incremental
  } else {
    remove_fillers
  }
  route_fix $stuck_file
  set markers [eco_router_markers $::env(REPORTS_DIR)/${stage}_drc.rpt]
  foreach pair $rules {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  set leave 0
  if {[info exists ::env(ROUTE_FIX_LEAVE)]} {
    set leave $::env(ROUTE_FIX_LEAVE)
  }
  if {$markers > $leave} {
    error "the detailed route left $markers violations, see $::env(REPORTS_DIR)/${stage}_drc.rpt"
  }
  if {$markers > 0} {
    utl::warn FLW 874 "$markers router violations left for the next pass, see $::env(REPORTS_DIR)/${stage}_drc.rpt"
  }
  if {![design_is_routed]} {
    error "the detailed route left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  # No marker and no router: the pass's report, which the next pass reads, lists none
  close [open $::env(REPORTS_DIR)/${stage}_drc.rpt w]
}

eco_write_stage $stage
utl::info FLW 878 "$stage written"
