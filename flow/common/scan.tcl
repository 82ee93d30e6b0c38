# SCAN FLOP SWAP
# Every flop becomes the scan flop of the same drive and threshold. The scan
# flops have QN only, like the flops they replace, so the function is kept.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG|TAPCELL|TIE)} $name]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx([123])(_ASAP7_75t_(R|L|SL))$} $name -> edge drive suffix]} {
      if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        error "Register [$inst getName] ($name) has no scan flop to take its place."
      }
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}${suffix}"]
    if {$scan_master eq "NULL"} {
      error "No scan flop SDF${edge}x${drive}${suffix} is loaded."
    }

    # The scan flop has two more pins, so the database cannot swap the master
    # in place. A new instance takes over the connections and then the name.
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "scan_swap_$swapped"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
  }
  puts "Scan swap: $swapped flops"
}

# CLOCK ROOT
# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# CLOCK BRANCH
# Returns the clock gate that a clock pin hangs on, or the clock port for an
# ungated flop.
proc scan_clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]] || $input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# BRANCH ORDER
# A hop between flops under different clock gates sees the skew and the
# derates of two branches of the tree, and costs hold buffers in every shift
# path. Within its stripe a chain therefore takes the flops of one gate in a
# run, in their place order, and the runs follow each other by their mean
# place in that order.
proc scan_branch_order {order} {
  set runs {}
  set index 0
  foreach inst $order {
    dict lappend runs [scan_clock_branch [$inst findITerm CLK]] [list $inst $index]
    incr index
  }
  set ranked {}
  dict for {branch members} $runs {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members {lindex $member 0}]]
  }
  set result {}
  foreach run [lsort -real -index 0 $ranked] {
    lappend result {*}[lindex $run 1]
  }
  return $result
}

# CHAIN ORDER
# The flops of a chain fill one stripe of the core, west to east by chain
# number. Within its stripe a chain runs north up the west half and back south
# down the east half, in bands that it crosses in alternate directions, so it
# starts and ends near the scan pins on the south edge.
proc scan_order {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up {}
  foreach flop [lrange $by_x 0 [expr {$half - 1}]] {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    lappend up [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set down {}
  foreach flop [lrange $by_x $half end] {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    lappend down [list $inst [expr {$row % 2 ? $x : -$x}] $row]
  }
  set order {}
  foreach flop [lsort -integer -index 2 [lsort -real -index 1 $up]] {
    lappend order [lindex $flop 0]
  }
  foreach flop [lsort -integer -decreasing -index 2 [lsort -real -index 1 $down]] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# NET OF AN OUTPUT
proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# CHAIN STITCH
# chains maps each clock port to its chain numbers. A chain never ends on the
# first stage of a synchronizer, whose instances match first_stage_pattern.
# The chains are written, scan input first, to chain_file.
proc scan_stitch {chains first_stage_pattern chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FLOPS BY CLOCK
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
      error "Scan flop [$inst getName] has clock root '$root', which has no chains."
    }
    lassign [$inst getLocation] x y
    dict lappend groups $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $edge]
  }

  set chain_out [open $chain_file w]
  puts $chain_out "# Each flop feeds the next one's SI from QN, so the data inverts at every stage."
  set total 0
  dict for {root numbers} $chains {
    if {![dict exists $groups $root]} {
      error "Clock $root has chains but no scan flops."
    }
    set flops [dict get $groups $root]
    if {[llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]] > 1} {
      error "Clock $root drives flops on both edges; their chains need lockup latches."
    }

    # STRIPES
    set by_x [lsort -real -index 1 $flops]
    set count [llength $numbers]
    set size [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $size / $count}]
      set last [expr {($index + 1) * $size / $count - 1}]
      set order [scan_branch_order [scan_order [lrange $by_x $first $last] 2.16]]

      set tail [lindex $order end]
      if {[string match $first_stage_pattern [$tail getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
      }
      if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
        error "Chain [lindex $numbers $index] still ends on a synchronizer."
      }

      # LINKS
      set number [lindex $numbers $index]
      set scan_in [$block findBTerm "scan_in\[$number\]"]
      set scan_out [$block findBTerm "scan_out\[$number\]"]
      set in_net [$scan_in getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$number"]
        $scan_in connect $in_net
      }
      set previous $in_net
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block [$inst findITerm QN]]
      }

      # SCAN OUTPUT
      # The RTL ties the output low. Its tie cell goes once the last flop of the
      # chain drives the port.
      set old_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }

      puts $chain_out "chain $number clock $root length [llength $order]"
      foreach inst $order {
        puts $chain_out "  [string map {\\ {}} [$inst getName]]"
      }
      puts "Scan chain $number on $root: [llength $order] flops"
      incr total [llength $order]
    }
  }
  close $chain_out
  puts "Scan stitch: $total flops in [llength [concat {*}[dict values $chains]]] chains"
}
