set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keeps a list of ports in order, west to east, on one stretch of the south edge.
proc place_in_stretch {ports left right} {
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" $left $right]
  set_io_pin_constraint -pin_names $ports -group -order
}

# COLUMN EDGES
# Columns are read from the placed partitions of the near row.
set die_left  [expr {[[$block getDieArea] xMin] / double($dbu)}]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_slice[expr {2 * $column}]] getBBox]
  set column_left($column)  [expr {[$box xMin] / double($dbu)}]
  set column_right($column) [expr {[$box xMax] / double($dbu)}]
}
set column_left(0)  [expr {$die_left + 2.0}]
set column_right(3) [expr {$die_right - 2.0}]

# MIDDLE PINS
# Input stream control and tags, AHB, clocks and resets, scan, and the output
# stream's control and tags take stretches in proportion to their port counts,
# centred between columns 1 and 2.
set pin_pitch 0.192
set middle_groups {
  {s_axis_tvalid s_axis_tready s_axis_tuser[*]}
  {ahb_*}
  {hclk hresetn core_clk core_rst_n}
  {scan_en scan_in[*] scan_out[*]}
  {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*]}
}
set middle_count 0
foreach group $middle_groups {
  set ports {}
  foreach pattern $group {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  lappend middle_ports $ports
  incr middle_count [llength $ports]
}
set centre [expr {($column_right(1) + $column_left(2)) / 2.0}]
set middle_left  [expr {$centre - $middle_count * $pin_pitch / 2.0}]
set middle_right [expr {$centre + $middle_count * $pin_pitch / 2.0}]
set left $middle_left
foreach ports $middle_ports {
  set right [expr {$left + [llength $ports] * $pin_pitch}]
  place_in_stretch $ports $left $right
  set left $right
}
set column_right(1) $middle_left
set column_left(2)  $middle_right

# STREAM PINS
# Bytes 32c to 32c+31 of both streams lie under column c, west to east, one
# stretch per byte lane, each input byte beside the output byte of its lane.
for {set column 0} {$column < 4} {incr column} {
  set lane_width [expr {($column_right($column) - $column_left($column)) / 32.0}]
  for {set lane 0} {$lane < 32} {incr lane} {
    set byte [expr {32 * $column + $lane}]
    set ports {}
    foreach stream {s_axis_tdata m_axis_tdata} {
      for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
        lappend ports "$stream\[$bit\]"
      }
    }
    set left [expr {$column_left($column) + $lane * $lane_width}]
    place_in_stretch $ports $left [expr {$left + $lane_width}]
  }
}

# Every signal port must be in exactly one stretch, or the pin placer would
# put it on any edge.
set listed [concat {*}$middle_ports]
for {set bit 0} {$bit < 1024} {incr bit} {
  lappend listed "s_axis_tdata\[$bit\]" "m_axis_tdata\[$bit\]"
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort -unique $listed]} {
  utl::error FLW 105 "The pin stretches do not hold every port of [$block getName] exactly once."
}

place_pins -hor_layers M4 -ver_layers $::env(TOP_PIN_LAYER)

# SOUTH EDGE CHECK
# The flow's own pin placement must leave these pins where they are.
set die_bottom [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bterm getSigType] ni {POWER GROUND} && [[$bpin getBBox] yMin] != $die_bottom} {
      utl::error FLW 106 "Pin [$bterm getName] is not on the south edge."
    }
    $bpin setPlacementStatus FIRM
  }
}
