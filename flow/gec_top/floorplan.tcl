set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRIP ROWS
# Rows are kept only in the strip under the near row, so that the top's cells,
# and later its buffers, stay out of the channels between partitions.
set strip_top [expr {round(($::env(TOP_STRIP_HEIGHT) - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set kept [llength [$block getRows]]
puts "Strip rows: $kept kept, $removed removed above [expr {$strip_top / double($dbu)}] um"

# SCAN FLOPS
source $::env(FLOW_COMMON)/scan.tcl
scan_swap scan_en

# ROUTER SETTINGS
source $::env(ROUTER_SETTINGS)
