set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMS BY BANK
# Banks 0 and 1 take the lower tier, next to the MAC array and the output
# FIFO, and banks 2 and 3 the upper tier. Banks 0 and 2 share the west
# channel, banks 1 and 3 the east one.
set tier_of_bank {0 lower 1 lower 2 upper 3 upper}
set channel_of_bank {0 west 1 east 2 west 3 east}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_bank([0-3])\.u_sram_(low|high)\.} [$inst getName] -> bank half]} {
    error "Macro [$inst getName] is no bank SRAM."
  }
  dict set srams $bank $half $inst
}
if {[dict size $srams] != 4 || [llength [concat {*}[dict values $srams]]] != 16} {
  error "Expected eight bank SRAMs, two in each of four banks."
}

# CHANNEL WIDTH
# Two bank pairs span the core width. Their backs touch the core edges and
# each other, so the rest of the width is split between the two channels.
set master [[dict get $srams 0 low] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($core_right - $core_left - 4 * $sram_width) / 2.0}]
if {$channel < 20.0} {
  error "SRAM channels of [format %.2f $channel] um are under 20 um."
}
puts [format "SRAM channel width %.2f um" $channel]

# PLACEMENT
# The low half is mirrored (MY, DEF FN) so that its pins, on the left edge of
# the macro, face east into the channel. The high half stays R0 and faces west.
# The tiers are stacked from the north edge down, on a multiple of the M4
# pitch so that every pin lies on an M4 track.
set m4_pitch 0.048
set pair_left {
  west 0
  east 1
}
foreach bank {0 1 2 3} {
  set pair [dict get $pair_left [dict get $channel_of_bank $bank]]
  set left [expr {$core_left + $pair * (2 * $sram_width + $channel)}]
  set tier [expr {[dict get $tier_of_bank $bank] eq "upper" ? 1 : 2}]
  set bottom [expr {floor(($core_top - $tier * $sram_height) / $m4_pitch + 1e-6) * $m4_pitch}]

  place_macro -macro_name [[dict get $srams $bank low] getName] \
    -location [list $left $bottom] -orientation MY
  place_macro -macro_name [[dict get $srams $bank high] getName] \
    -location [list [expr {$left + $sram_width + $channel}] $bottom] -orientation R0
}
