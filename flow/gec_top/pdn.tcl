# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M1 and M2 rails follow the strip's rows, and the M5 and M6 straps stop
# at the partitions, which block those layers. M7 runs over the whole die,
# and M8 and M9 carry the mesh up to the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
# M8 and M9 carry most of the drop from the bumps to the partitions, so their
# straps take the kit's greatest width.
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 10.0 -offset 2.5
# The M9 straps of each rail repeat at half the bump pitch, so that every bump
# lands on a strap of its own rail.
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch [expr {$::env(BUMP_PITCH) / 2.0}] -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply as M6 straps, and the top's M7 straps
# drop onto them.
define_pdn_grid -name partitions -macro -cells gec_slice -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
