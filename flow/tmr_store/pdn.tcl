# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: cell rails on M1 and M2, straps on M7, M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
# M8: the rails alternate every 3.125 um, each rail every 6.25 um. At every 12.5 um (run t6)
# a bump's current reached M8 through one or two crossings under its pad.
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 6.25 -offset 3.125
# M9: each rail only in the 16 um columns under its own bumps (VDD at x = 12.5 + 50k um,
# VSS at 37.5 + 50k um; flow/tmr_store/bump_sources.py), three 2 um straps a column, so that
# a pad covers three straps of its own rail and none of the other. M9's widest wire is 2 um,
# and pdngen left out the straps of a denser column (3.5 um apart).
# With one 1.6 um strap under each pad (run t6) the worst drop was 2.47%; with these
# columns and the M8 above on the same routed database, 1.53% (runs/top_route.rst, t7).
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach {net centre} {VDD 12.5 VSS 37.5} {
  foreach offset {-7 0 7} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 50 -offset [expr {$centre + $offset - $core_x}] \
      -nets $net
  }
}
add_pdn_connect -grid top -layers {M1 M2}
# The default V6 arrays of the M2-to-M7 stacks put cuts 34 nm apart, against the 45 nm of
# V6.S.1-2-3, hence the cut pitch here and in the partitions' grid
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default M8 to M9 via array breaks the wire rules of the GDS check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins join the M7 straps that cross them
define_pdn_grid -macro -cells tmr_partition -name partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
