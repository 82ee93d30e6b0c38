set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_TOP_SDC FLAT_SLICE_SDC} {
  if {![file readable $::env($name)]} {
    error "Flat timing input $name ($::env($name)) is missing."
  }
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gec_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gec_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "The top holds [llength $slices] partitions, not eight: $slices"
}

# PARTITION BUDGETS
# The partition's constraints are run in an interpreter of their own, in
# which every command only records its arguments, so that the budgets, the
# clock and the SRAM derates come from the file itself in this mode.
set reader [interp create]
$reader eval {
  set ::calls {}
  proc unknown {command args} {
    if {$args eq {} && [regexp {^(\*|[0-9]+)$} $command]} {
      return "\[$command\]"
    }
    lappend ::calls [list $command {*}$args]
    return ""
  }
  proc get_ports {patterns} { return [list ports $patterns] }
  proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc source {file} {}
}
$reader eval [list set ::env(SDC_MODE) $mode]
set file [open $::env(FLAT_SLICE_SDC)]
$reader eval [read $file]
close $file
set calls [$reader eval {set ::calls}]
interp delete $reader

set budgets {}
set lib_derates {}
foreach call $calls {
  set command [lindex $call 0]
  set arguments [lrange $call 1 end]
  switch $command {
    create_clock {
      set period [lindex $arguments [lsearch $arguments -period]+1]
    }
    set_clock_uncertainty {
      dict set uncertainty [string trimleft [lindex $arguments 0] -] [lindex $arguments 1]
    }
    set_input_delay -
    set_output_delay {
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      set sides {max min}
      set value ""
      set patterns {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string is double -strict $word]} {
          set value $word
          continue
        }
        switch -glob -- $word {
          -clock - -reference_pin { incr index }
          -max - -min { set sides [string trimleft $word -] }
          -* {}
          default {
            if {[lindex $word 0] eq "ports"} {
              set patterns [lindex $word 1]
            }
          }
        }
      }
      foreach pattern $patterns {
        foreach side $sides {
          dict set budgets $direction $pattern $side $value
        }
      }
    }
    set_timing_derate {
      if {[lindex $arguments end 0] eq "lib_cells"} {
        lappend lib_derates [list {*}[lrange $arguments 0 end-1] [lindex $arguments end 1]]
      }
    }
  }
}
if {![info exists period] || ![info exists uncertainty] || [dict size $budgets] == 0} {
  error "The partition's constraints gave no clock, uncertainty or port budget in mode $mode."
}

# Returns the budget pair {max min} of a partition port, or nothing.
proc port_budget {budgets direction port} {
  set found {}
  if {[dict exists $budgets $direction]} {
    dict for {pattern sides} [dict get $budgets $direction] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found [list [dict get $sides max] [dict get $sides min]]
      }
    }
  }
  return $found
}

# PARASITICS
# Each partition copy reads the partition's own file under its instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The top's constraints, and the partition's derates on library cells, which
# the top's file does not hold because the top has no SRAM of its own. The
# loads that the constraints set are read after the top's parasitics, so the
# top's file is read again.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]
foreach derate $lib_derates {
  set_timing_derate {*}[lrange $derate 0 end-1] [get_lib_cells [lindex $derate end]]
}
read_spef $::env(FLAT_TOP_SPEF)

# TOP PORT REFERENCE
# The top's port budgets count from the mean clock arrival at the top's own
# registers, the strip's, as in the top's sign-off, where the partitions are
# macros, and as the chip balances its clock. Read flat, the constraints'
# helper takes the mean over every register, the partitions' included, which
# lies 10 to 15 ps later (run r26). The top's core_clk port delays are
# therefore set again, with the values that the file gives, from the strip
# register at the strip's mean.
set strip_sum 0.0
set strip_pins {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] ||
      [string match u_slice* [get_full_name $pin]]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set strip_sum [expr {$strip_sum + $arrival}]
  lappend strip_pins $pin $arrival
}
set strip_mean [expr {$strip_sum / ([llength $strip_pins] / 2)}]
set strip_reference ""
set nearest 1e9
foreach {pin arrival} $strip_pins {
  if {abs($arrival - $strip_mean) < $nearest} {
    set nearest [expr {abs($arrival - $strip_mean)}]
    set strip_reference $pin
  }
}

set top_reader [interp create]
$top_reader eval {
  set ::calls {}
  proc unknown {command args} {
    if {$args eq {} && [regexp {^(\*|[0-9]+)$} $command]} {
      return "\[$command\]"
    }
    lappend ::calls [list $command {*}$args]
    return ""
  }
  proc get_ports {patterns} { return [list ports $patterns] }
  proc get_clocks {patterns} { return [list clocks $patterns] }
  proc at_mean_arrival {clock} { return [list -clock $clock -at_mean] }
  proc source {file} {}
}
$top_reader eval [list set ::env(SDC_MODE) $mode]
$top_reader eval [list set ::env(GRADE) [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1200}]]
set file [open $::env(FLAT_TOP_SDC)]
$top_reader eval [read $file]
close $file
set top_calls [$top_reader eval {set ::calls}]
interp delete $top_reader

# Every port delay at a mean is set again in the file's order, so that a port
# with a delay on each clock (scan_en) keeps both. The fabric clock's mean is
# the AHB registers', as in the top's sign-off.
set fabric_reference [lindex [at_mean_arrival hclk] end]
set moved 0
foreach call $top_calls {
  set command [lindex $call 0]
  if {$command ni {set_input_delay set_output_delay}} {
    continue
  }
  set arguments [lrange $call 1 end]
  if {[lsearch -exact $arguments -at_mean] < 0} {
    continue
  }
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set options {}
  foreach word $arguments {
    if {$word eq "-at_mean"} {
      lappend options -reference_pin [expr {$clock eq "core_clk" ? $strip_reference : $fabric_reference}]
    } elseif {[llength $word] == 2 && [lindex $word 0] eq "ports"} {
      lappend options [get_ports [lindex $word 1]]
    } else {
      lappend options $word
    }
  }
  $command {*}$options
  incr moved
}
puts [format "Top port delays from the strip's mean (%.1f ps), at %s: %d commands" \
  $strip_mean [get_full_name $strip_reference] $moved]

# ANNOTATION
# Drivers whose net has no load need no parasitics. These are the spare
# outputs of adder cells, and nothing else is expected.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  error "The parasitic annotation report could not be read:\n$annotation"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
    if {[incr unannotated] <= 20} {
      puts "Unannotated driver with loads: $name"
    }
  }
}

# DESIGN SLACK
set worst_setup 1e9
set worst_hold 1e9
foreach scene [sta::scenes] {
  set worst_setup [expr {min($worst_setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
  set worst_hold [expr {min($worst_hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(FLAT_OUT).hold.rpt

# CLOCK MEANS
# As sign-off measures them: midway between the early and the late arrival at
# each rising-edge register, SRAMs and clock gates aside, for the strip and
# for each partition.
foreach level [concat strip $slices] {
  set sum($level) 0.0
  set count($level) 0
}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set level strip
  regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> level
  set sum($level) [expr {$sum($level) + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr count($level)
}
foreach level [concat strip $slices] {
  if {$count($level) == 0} {
    error "No register of $level has a clock arrival."
  }
  set mean($level) [expr {$sum($level) / $count($level)}]
}

# The AHB registers' mean on hclk, by the same rule
set fabric_sum 0.0
set fabric_count 0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock hclk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set fabric_sum [expr {$fabric_sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr fabric_count
}
if {$fabric_count == 0} {
  error "No register on hclk has a clock arrival."
}
set fabric_mean [expr {$fabric_sum / $fabric_count}]

# CLOCK PINS
# Each partition's clock arrives at its root buffer, the one cell behind the
# pin, midway between early and late as for the registers.
foreach slice $slices {
  set leaves [get_pins -of_objects [get_nets $slice/core_clk] -filter "direction == input"]
  if {[llength $leaves] != 1} {
    error "The clock pin of $slice drives [llength $leaves] cells, not one."
  }
  set pin_arrival($slice) [expr {([get_property $leaves arrival_max_rise] + [get_property $leaves arrival_min_rise]) / 2.0}]
}

# PORTS OF EVERY SITE
# Inputs are measured by their arrival at the partition's first cells behind
# the pin, outputs by the time that the top needs from the partition's last
# cell onwards, both from the partition's mean clock arrival, as the budgets
# count. The timer takes a pin between levels to lie at the driver's output,
# so the leaf pins are used, and the short wire inside the partition counts
# against the budget. A path that starts or ends at a port of the top carries
# that port's own budget, so only its flat slack is judged.
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty [dict get $uncertainty hold]
set table [open $::env(FLAT_OUT).tsv w]
puts $table [join {mode corner site port direction far_end flat_setup_ps flat_hold_ps top_max_ps top_min_ps \
  budget_max_ps budget_min_ps margin_max_ps margin_min_ps status} "\t"]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if {$port eq "core_clk" || $direction ni {input output}} {
      continue
    }
    set budget [port_budget $budgets $direction $port]
    if {$budget eq ""} {
      error "Partition port $port has no budget in mode $mode."
    }
    lassign $budget budget_max budget_min
    set row [list $mode $corner $slice $port $direction]

    set paths [find_timing_paths -through $pin -path_delay max]
    if {[llength $paths] == 0} {
      # Scan ports are cut at the top in func, scan_en is held by case
      # analysis in both modes, and the top reads no partition's out_valid.
      if {($mode eq "func" && [string match scan_* $port]) || $port eq "scan_en" || $port eq "out_valid"} {
        puts $table [join [concat $row - - - - - $budget_max $budget_min - - {untimed}] "\t"]
      } else {
        puts $table [join [concat $row - - - - - $budget_max $budget_min - - {missing}] "\t"]
      }
      continue
    }
    set path [lindex $paths 0]
    set far_end [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]

    set leaves {}
    foreach leaf [get_pins -of_objects [get_nets $slice/$port]] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves] == 0} {
      error "Partition pin $slice/$port has no cell behind it."
    }
    if {$direction eq "input"} {
      set top_max [expr {[tcl::mathfunc::max {*}[lmap leaf $leaves {get_property $leaf arrival_max}]] - $mean($slice)}]
      set top_min [expr {[tcl::mathfunc::min {*}[lmap leaf $leaves {get_property $leaf arrival_min}]] - $mean($slice)}]
    } else {
      set top_max [expr {$mean($slice) + $period - $setup_uncertainty - [get_property $leaves required_max]}]
      set top_min [expr {$mean($slice) + $hold_uncertainty - [get_property $leaves required_min]}]
    }
    if {[string first / $far_end] < 0} {
      set margins {- -}
      set status port_path
    } else {
      set margins [list [format %.1f [expr {$budget_max - $top_max}]] [format %.1f [expr {$top_min - $budget_min}]]]
      set status timed
    }
    puts $table [join [concat $row [list $far_end] [format "%.1f %.1f %.1f %.1f" $setup_slack $hold_slack $top_max $top_min] \
      $budget_max $budget_min $margins $status] "\t"]
  }
}
close $table

# SUMMARY OF THE SESSION
set summary [open $::env(FLAT_OUT).txt w]
puts $summary [format "mode %s corner %s setup %.1f hold %.1f unannotated %d" $mode $corner $worst_setup $worst_hold $unannotated]
puts $summary [format "fabric %.1f" $fabric_mean]
foreach level [concat strip $slices] {
  puts $summary [format "mean %s %.1f" $level $mean($level)]
}
foreach slice $slices {
  puts $summary [format "pin %s %.1f" $slice $pin_arrival($slice)]
}
close $summary
