add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
# At a hot spot of twice the virus density (about 7.4 uA/um2), a rail between M5 straps
# 8.64 um apart drops about 0.9 mV and an M5 strap between M6 straps 5.4 um apart about
# 0.9 mV. Together that is 0.25% of 0.7 V against the tile's 0.6%, and the M5 straps
# keep over 96% of the vertical tracks for the broadcast and the run outputs.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
