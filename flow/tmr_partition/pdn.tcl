# Power grid of the partition

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: M1 and M2 rails, M5 and M6 straps, pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each register file draws about 2.3 mA through its M4 rails, so M5 straps
# cross them about every micron, a VDD and VSS pair every 0.96 um.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.24
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
