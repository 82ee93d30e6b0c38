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

# M5 STRAP OFFSET
# The gcell column just inside an SRAM's pin edge carries the vertical wires
# to its pins on M5, the only free layer over the macro's edge beside M6, and
# release 1.2 overflowed there wherever a strap pair fell into that column.
# The offset keeps every pair as far from every pin edge as the pitch allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m5_pitch 5.4
set m5_pair [expr {2 * 0.12 + 0.072}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] in {R0 MX}}]
  lappend pin_edges [expr {([expr {$west ? [$box xMin] : [$box xMax]}]) / double($dbu) - $core_left}]
}
set m5_offset 0.0
set clearance -1
for {set step 0} {$step < round($m5_pitch / 0.018)} {incr step} {
  set offset [expr {$step * 0.018}]
  set nearest $m5_pitch
  foreach edge $pin_edges {
    set start [expr {fmod($offset - $edge + 100 * $m5_pitch, $m5_pitch)}]
    set gap [expr {min($start, $m5_pitch - $start - $m5_pair)}]
    set nearest [expr {min($nearest, $gap)}]
  }
  if {$nearest > $clearance} {
    set clearance $nearest
    set m5_offset $offset
  }
}
puts [format "M5 strap offset %.3f um, %.2f um from the nearest SRAM pin edge" $m5_offset $clearance]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$band_period / 2.0}] \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM rails run on M4 across the macro, and the core M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) -halo {1.0 0.27}
add_pdn_connect -grid sram -layers {M4 M5}
