# Abstract and one corner's timing view of tmr_partition, from its latest database
#
# Each corner gets a session of its own. With several corners loaded, the fast view took
# the slow clock-to-output and hid hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PARTITION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc (25 ps), so the
# partition's constraints are read without set_driving_cell. scan_en is left free as well,
# because the top times both modes with this one view and needs the scan_in and scan_out arcs.
foreach command {set_driving_cell set_case_analysis} {
  rename ::$command ::skipped_$command
  proc ::$command {args} {}
}
uplevel #0 [list source $::env(PARTITION_SDC)]
foreach command {set_driving_cell set_case_analysis} {
  rename ::$command {}
  rename ::skipped_$command ::$command
}

# Parasitics as far as the database goes
set stage [string index [file tail $::env(PARTITION_ODB)] 0]
set spef [file rootname $::env(PARTITION_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(PARTITION_VIEWS)
write_timing_model -library_name tmr_partition_$::env(PARTITION_CORNER) -cell_name tmr_partition \
  $::env(PARTITION_VIEWS)/tmr_partition_$::env(PARTITION_CORNER).lib
if {$::env(PARTITION_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_LEF_OUT)
}
