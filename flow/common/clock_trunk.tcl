# A trunk buffer centred on (x, y), fed from the net input, and the new net
# that it drives. The net takes the buffer's name with _net appended, because
# a Verilog netlist may not hold a cell and a wire of one name.
proc clock_trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The centroid of the instances of a list of pins, as {x y} in database units
proc pin_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The output nets of every clock gate of the block
proc clock_gate_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  return $nets
}

# Marks every buffer and gate that drives a clock net as not to be touched,
# and returns their count
proc keep_clock_cells {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}
