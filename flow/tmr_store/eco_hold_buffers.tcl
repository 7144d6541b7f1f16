# Hold buffers on the routed top: HOLD_FROM to HOLD_TO, whose new nets the routing pass of
# eco_route.tcl (ROUTE_FIX_NETS) then routes
#
# The Vt stage (eco_vt.tcl) slows one LVT cell of each hold path under its margin. Where that
# is not enough it leaves the miss: warn top tw5, the scan input of
# u_expiry_merge.g_buffer[4].credit_q, -9.12 ps at FF before its swap and -6.3 ps in sign-off
# after it, on a path of two buffers whose capture clock leaf lies 94 ps after the launch's.
# Each endpoint that the surveys still list under the margin gets a chain of buffers at its
# pin, as many as the miss needs at HOLD_BUFFER_DELAY ps each, placed at its cell (at the pin
# itself for a hardened block); the other cells stay where they are, and the new cells' nets
# get guides from an incremental global route. With no endpoint under the margin the stage
# writes HOLD_FROM unchanged and names no net, and the routing pass then writes it unchanged
# as well.
#
# HOLD_FROM          stage read
# HOLD_TO            stage written, without fill (the routing pass fills)
# HOLD_SURVEYS       surveys of vt_survey.tcl on HOLD_FROM, one a mode at FF: their 'hold'
#                    lines name the endpoints, with their slack in ps
# HOLD_MARGIN        ps: endpoints under it are buffered
# HOLD_BLOCK_MARGIN  ps: a hardened block's input pins under it are buffered. Flat timing of
#                    tw6 read the paths into two partition pins 18 and 23 ps worse at FF than
#                    the partition's view did (u_part3/exp_credit +17.8 ps by the view, -5.4
#                    ps flat; u_part6/req_valid +17.4 and -0.7); no other pin stood under 30
#                    ps by the view, in either revision. Where the gap comes from (the view's
#                    scalar hold constraint, the derates on the partition's own clock path)
#                    was not traced.
# HOLD_BUFFER        the buffer cell
# HOLD_BUFFER_DELAY  ps at FF that one buffer is counted to add
# HOLD_NETS          file written: the nets to be routed, one a line
# HOLD_SPEF, HOLD_SDC  the session's timing: sign-off's extraction at SS and the functional
#                    mode's constraints, one corner loaded (CORNER = WC)
# HOLD_SETUP_NEED    ps of setup slack at SS that an endpoint needs for each of its buffers;
#                    an endpoint with less keeps its miss, and the log says so
#
# The shift mode's survey can list functional inputs too: on tw5's 7_vt it gave the D pins of
# u_expiry_merge.skid_data[1] and [2] at -5.1 ps, behind an input port, which sign-off's shift
# mode did not report, and whose paths the Vt stage found no cell with 60 ps of setup slack
# on. The setup check keeps such paths as they are.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
eco_timing_session $::env(HOLD_FROM) $::env(HOLD_SPEF) $::env(HOLD_SDC)

set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN)
set block_margin $::env(HOLD_BLOCK_MARGIN)

# An input pin of a hardened block is buffered under HOLD_BLOCK_MARGIN, any other endpoint
# under HOLD_MARGIN
proc endpoint_margin {name} {
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    error "endpoint $name matches [llength $pins] pins"
  }
  set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  return [expr {[[$inst getMaster] isBlock] ? $::env(HOLD_BLOCK_MARGIN) : $::env(HOLD_MARGIN)}]
}

# The worst slack of each endpoint over the modes' surveys
set slacks [dict create]
foreach file $::env(HOLD_SURVEYS) {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(setup|hold) } $line]} {
      error "unreadable line in $file: $line"
    }
    if {[lindex $line 0] ne "hold"} continue
    if {[llength $line] < 3 || ![string is double -strict [lindex $line 2]]} {
      error "unreadable hold line in $file: $line"
    }
    set name [lindex $line 1]
    set slack [lindex $line 2]
    if {$slack >= [endpoint_margin $name]} continue
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  close $handle
}
utl::info FLW 903 "[dict size $slacks] hold endpoints under $margin ps at FF, or $block_margin ps at a hardened block's pin"

# The buffers each endpoint needs, where its setup slack at SS allows them
set counts [dict create]
foreach name [lsort [dict keys $slacks]] {
  set slack [dict get $slacks $name]
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    error "endpoint $name matches [llength $pins] pins"
  }
  set count [expr {max(1, int(ceil(([endpoint_margin $name] - $slack) / double($::env(HOLD_BUFFER_DELAY)))))}]
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {![llength $paths]} {
    error "endpoint $name has no setup path at SS"
  }
  set setup [get_property [lindex $paths 0] slack]
  if {$setup < $count * $::env(HOLD_SETUP_NEED)} {
    puts [format "HOLD: %s left at %.2f ps at FF: %.2f ps of setup at SS, under %d x %s ps" \
      $name $slack $setup $count $::env(HOLD_SETUP_NEED)]
    continue
  }
  dict set counts $name [list $count $slack $setup]
}

set changed {}
if {[dict size $counts]} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set new_cells {}
  foreach name [lsort [dict keys $counts]] {
    lassign [dict get $counts $name] count slack setup
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    # A block's location is its corner, which can lie 100 um or more from the pin (tw7:
    # u_part3/exp_credit's buffers landed at u_part3's origin, and the INVx1 before them
    # reached them at 494 ps of slew at SS), so a block pin's buffers go to the pin itself
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        error "no shape for the pin $name"
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      # insert_buffer appends a number to both names
      set buffer [insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_buffer_ -net_name eco_hold_net_]
      set cell [sta::sta_to_db_inst $buffer]
      lappend new_cells $cell
      lappend changed [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]
      puts [format "HOLD: %s (%s) ahead of %s, %.2f ps at FF, %.2f ps of setup at SS" \
        [$cell getName] $::env(HOLD_BUFFER) $name $slack $setup]
    }
  }

  # only the new cells move in legalisation
  eco_legalize_new_cells $new_cells

  set changed [lsort -unique $changed]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 904 "[llength $new_cells] hold buffers placed, [llength $changed] nets to be routed"
}

set handle [open $::env(HOLD_NETS) w]
foreach net $changed {
  puts $handle [$net getName]
}
close $handle
eco_write_stage $::env(HOLD_TO)
utl::info FLW 905 "$::env(HOLD_TO) written"
