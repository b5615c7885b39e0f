# Top power grid: rails and M5/M6 straps in the spine, M7 straps over
# everything, and the M8/M9 grid that the bumps feed

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Each rail's bumps stand 50 um apart, so the grid gives every bump two
# straps of each rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25 -offset 2.0

# Default via arrays above M6 break the cut spacing rules (V6 0.045 um,
# V8 gds/wires), so the upper connections get explicit cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps drop onto their M6 pins. The spine's M5 and M6
# straps keep 1 um from a lane, because a strap along the
# lane's edge left the router no room to reach the M5 pins there.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells astc_lane -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply lines meet the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
