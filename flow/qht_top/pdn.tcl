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
# M7 pairs every 5.4 um cross every pair of the tiles' M6 straps, and in the top
# region and the strip they take each row's rails up every 5.4 um, where 10.8 um
# had left 17 mV under the buffers in the channels. M8 and M9 carry only power,
# from bumps on a 50 um grid that alternates VDD and VSS in both directions. On
# 1.6 um straps at 12.5 and 25 um pitches they had dropped 12 to 40 mV, so both
# layers now hold pairs of straps every 6 um, nearly as wide and as close as the
# kit allows (2 um, 1 um apart), and every bump's pad meets two or three straps
# of its net.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 1.0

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
# the pin edge hemmed the pins in, and the router left 300 faults there. The M5
# and M6 straps are wide, because at 0.12 and 0.288 um the vias between them
# carried each macro's 10 mA through two cuts a crossing.
define_pdn_grid -macro -cells fakeregfile_128x64 -name srams -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.3
add_pdn_stripe -grid srams -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.5 -pitch 4.0 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
