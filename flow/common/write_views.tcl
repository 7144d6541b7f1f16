# Abstract and one corner's timing view of a hardened level, from one of its databases
#
# Used for tmr_partition, whose views the top reads, and for the hand-off views of both
# levels. Each corner gets a session of its own: with several corners loaded, the fast view
# took the slow clock-to-output and hid hold misses at the top.
#
# VIEW_ODB      the database; its stage is the first character of the file name
# VIEW_SDC      the level's functional constraints
# VIEW_CELL     the cell name of the view
# VIEW_CORNER   slow, fast or typical; the session has read that corner's libraries
# VIEW_DIR      where VIEW_CELL_VIEW_CORNER.lib goes
# VIEW_LEF      where the abstract goes, written in the slow session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc (25 ps), so the
# constraints are read without set_driving_cell. scan_en is left free as well, because a
# reader times both modes with this one view and needs the scan_in and scan_out arcs.
foreach command {set_driving_cell set_case_analysis} {
  rename ::$command ::skipped_$command
  proc ::$command {args} {}
}
uplevel #0 [list source $::env(VIEW_SDC)]
foreach command {set_driving_cell set_case_analysis} {
  rename ::$command {}
  rename ::skipped_$command ::$command
}

# Parasitics as far as the database goes
set stage [string index [file tail $::env(VIEW_ODB)] 0]
set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) \
  $::env(VIEW_DIR)/$::env(VIEW_CELL)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Where asked (VIEW_PORT_FLOPS, a file), the clock arrival of the registers that face the
# level's ports: the registers where an input's paths end (one path each, at most 500 an
# input) and the register where an output's worst path starts, one line each as
# "ps port register". The top's clock tree is balanced to their median
# (flow/tmr_store/cts_views.py). The arrivals are sign-off's own (clock_arrival in
# /opt/signoff/sdc.tcl), rising, in ps.
if {[info exists ::env(VIEW_PORT_FLOPS)]} {
  source /opt/signoff/sdc.tcl
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the survey reads times in ps, the session's unit is [sta::unit_scale time] s"
  }
  set scene [lindex [sta::scenes] 0]
  # the arrivals are read after a full timing update
  report_worst_slack -max
  set arrival [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals core_clk $scene]} {
      dict set arrival [get_name [$pin instance]] [sta::time_sta_ui [dict get $arrivals core_clk $scene]]
    }
  }
  if {![dict size $arrival]} {
    error "no register has a core_clk arrival"
  }
  set handle [open $::env(VIEW_PORT_FLOPS) w]
  set lines 0
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $port]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 500 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 500 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[catch {get_name [$pin instance]} name] || ![dict exists $arrival $name]} continue
      puts $handle [format "%.1f %s %s" [dict get $arrival $name] [get_full_name $port] $name]
      incr lines
    }
  }
  close $handle
  if {!$lines} {
    error "no port path ends at a register, see $::env(VIEW_PORT_FLOPS)"
  }
  puts "VIEW: $lines port registers in $::env(VIEW_PORT_FLOPS)"
}
