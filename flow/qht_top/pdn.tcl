# Power grid of the top: rails, M7 to M9 straps, and the tiles and SRAMs joined from above

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails under the cell rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# M7 pairs every 10.8 um cross every other pair of the tiles' M6 straps. M8 and M9
# carry the current from the bumps, whose 50 um grid alternates VDD and VSS, so
# every bump column has a pair of M9 straps under it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 10.0

# The cut pitches keep the via arrays within the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 straps meet the top's M7 straps
define_pdn_grid -macro -cells qht_tile -name tiles -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5, M6 and M7 straps of their own over each macro take its M4 supply
# pins up to the top's M8 straps, whatever the macro's place on the M7 pitch.
# The grid starts at the halo, half a micron outside the macro, and the offsets
# keep every vertical strap over half a micron inside the macro's edges: a strap at
# the pin edge hemmed the pins in, and the router left 300 faults there.
define_pdn_grid -macro -cells fakeregfile_128x64 -name srams -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.5 -pitch 4.0 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
