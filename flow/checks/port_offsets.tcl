# PORT REGISTER OFFSETS
# One corner a session, on the final database and its parasitics. The
# constraints are read after the parasitics, as sign-off reads them.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set clock [lindex [get_clocks $::env(CHECK_CLOCK)] 0]
if {$clock eq ""} {
  error "No clock $::env(CHECK_CLOCK)."
}
set rise [expr {[lindex [$clock waveform] 0] / 1e-12}]
set block [ord::get_db_block]

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "No clock arrival at [get_full_name $pin]: '$early' '$late'"
  }
  expr {($early + $late) / 2.0 * $::to_ps - $::rise}
}

# MEAN ARRIVAL
# Rising-edge registers, midway between early and late arrival, blocks and
# clock gates left out. The router reports the SRAMs as no macro
# (is_macro 0), so blocks are found by their LEF class.
set counted {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[[[$block findInst $name] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set counted $name [arrival $pin]
}
if {![dict size $counted]} {
  error "No rising-edge register of $::env(CHECK_CLOCK)."
}
set mean [expr {[tcl::mathop::+ {*}[dict values $counted]] / [dict size $counted]}]

# The figure of mean_clock_arrival, which the constraints source from
# sign-off, is written beside it. In this router it keeps the SRAM clock pins.
if {[info commands mean_clock_arrival] eq ""} {
  error "The constraints did not define mean_clock_arrival."
}
set sourced [expr {[mean_clock_arrival $::env(CHECK_CLOCK)] * $to_ps}]
if {$sourced <= 0} {
  error "mean_clock_arrival gives $sourced ps, so the tree is not propagated."
}

# PORTS
set clock_ports [lmap port [get_property $clock sources] {get_full_name $port}]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name]} {
    continue
  }
  lappend inputs $name
}
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
if {![llength $inputs] || ![llength $outputs]} {
  error "No data inputs or no data outputs."
}

# PORT REGISTERS
# The walks follow the arcs that the timer uses, so the constants of the
# mode cut scan paths off. A register outside the mean's set is written with
# an empty arrival, for the report to name.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set sides {}
set silent {}
foreach name $inputs {
  set found 0
  foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set sides $cell in 1
      incr found
    }
  }
  if {!$found} {
    lappend silent $name
  }
}
foreach name $outputs {
  set found 0
  foreach pin [get_fanin -to [get_ports $name] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set sides $cell out 1
      incr found
    }
  }
  if {!$found} {
    lappend silent $name
  }
}
if {[llength $silent]} {
  error "No register behind the ports [join $silent]."
}

# TABLE
set out [open $::env(CHECK_OUT) w]
puts $out [format "mean\t%.3f\t%d\t%.3f" $mean [dict size $counted] $sourced]
dict for {cell side} $sides {
  set time ""
  if {[dict exists $counted $cell]} {
    set time [format %.3f [dict get $counted $cell]]
  }
  puts $out [format "%s\t%s\t%s" $cell [join [dict keys $side] +] $time]
}
close $out
puts [format "mean %.1f ps over %d registers, %d port registers written to %s" $mean [dict size $counted] \
  [dict size $sides] $::env(CHECK_OUT)]
