add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel cells: rails, M5 and M6 straps up to the M7 straps
# M5 straps every 2.7 um a rail, because the buffers in the bank select gap draw over
# 10 W/mm2, and straps every 5.4 um took most of the top's drop budget there. They
# stay 0.12 um wide: at 0.216 um the gap's global route cleared only in its last
# iteration.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

# M6 straps are sparse because over the window banks M6 is the only east-west
# signal layer left for the broadcast and the run vectors. The strips of the
# spine south and north of the banks (y 75.9 to 84.7 and 131.5 to 140.4 um) get
# two more pairs each, which cross no bank: they must move with the floorplan.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
foreach offset {75.92 81.12 135.32 137.72} {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
    -offset $offset -number_of_straps 1
}

# M7 straps run over the tiles too and feed their M6 pins, three pairs every 5.4 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.8
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 4.6

# power-only mesh sized for the power-virus current: each rail takes 40% of the
# layer (0.48 um straps at 1.2 um), fed from the bumps on M9
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 0.3
add_pdn_stripe -grid top -layer M9 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 0.3

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the spacing of the deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps land on their M6 pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mf_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps cross their M4 pins
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
