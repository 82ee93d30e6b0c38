# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the M6 straps become the
# supply pins that the top joins from M7. The M6 pairs sit between the
# routing bands kept free for the top.
set band_period $::env(M6_BAND_PERIOD)
set strap_offset [expr {$::env(M6_BAND_HEIGHT) + 0.9}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$band_period / 2.0}] \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM rails run on M4 across the macro, and the core M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) -halo {1.0 0.27}
add_pdn_connect -grid sram -layers {M4 M5}
