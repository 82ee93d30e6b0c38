set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::spare_clock_pins] || [llength $::spare_clock_pins] == 0} {
  error "Spare flops: no clock pins were taken off the clock before the tree."
}
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# LEAVES
# A leaf is a net that a buffer drives, that clocks standard-cell registers,
# of any clock, and whose way back to the clock port passes buffers alone, so
# that a spare flop runs free as most fixes need. Nets under dont_touch take
# no new pin.
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [dict exists $leaves $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set cell [sta::db_inst_to_sta $driver]
  if {![get_property $cell is_buffer]} {
    continue
  }
  set source $driver
  set ungated 0
  while {$source ne ""} {
    set input [[$source findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    if {[llength [$input getBTerms]] > 0} {
      set ungated 1
      break
    }
    set source ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [$iterm getInst]
      }
    }
  }
  if {!$ungated} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  dict set leaves $net [list $driver $points]
}
if {[dict size $leaves] == 0} {
  error "Spare flops: the clock tree has no leaf."
}

# SPARE FLOPS ON LEAVES
# Each flop joins the leaf that has a pin nearest its clock pin, so the
# router adds about that length of wire.
set distances {}
foreach iterm $::spare_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "Spare flop [$inst getName] has no clock pin shape."
  }
  set nearest inf
  dict for {net leaf} $leaves {
    foreach {leaf_x leaf_y} [lindex $leaf 1] {
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_net $net
      }
    }
  }
  if {$nearest == inf} {
    error "Spare flop [$inst getName] has no leaf with a pin shape."
  }
  $iterm connect $nearest_net
  set driver [lindex [dict get $leaves $nearest_net] 0]
  lappend distances [expr {$nearest / double($dbu)}]
  puts [format "Spare flop %s on %s, driven by %s (%s), %.1f um from its nearest pin" [$inst getName] \
    [$nearest_net getName] [$driver getName] [[$driver getMaster] getName] [lindex $distances end]]
}

# KEEP THE SPARE FLOPS
# A spare flop left without a clock, or still on the port's net, stops the
# step here.
set kept 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "Spare flop [$inst getName] has no clock."
    }
    if {$net eq $clock_net} {
      error "Spare flop [$inst getName] is still on $::env(SPARE_CLOCK) itself, outside the tree."
    }
    $inst setDoNotTouch 1
    incr kept
  }
}
puts [format "Spare flops on leaves and kept: %d, the farthest %.1f um from its leaf" $kept \
  [tcl::mathfunc::max {*}$distances]]
