# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: cell rails on M1 and M2, straps on M7, M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
# Each rail every 12.5 um on M8 and M9, so that a 16 um bump pad always covers a strap of its own rail
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 12.5 -offset 3.125
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 12.5 -offset 3.125
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# The default M8 to M9 via array breaks the wire rules of the GDS check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins join the M7 straps that cross them. The default V6 array puts
# cuts 34 nm apart where the rule asks for 45, hence the cut pitch.
define_pdn_grid -macro -cells tmr_partition -name partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
