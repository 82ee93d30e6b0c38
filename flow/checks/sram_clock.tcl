# SRAM CLOCK PIN SLEW
# One corner a session, on the final database and its parasitics.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The time unit is the first library's, so the slews are scaled to ps here.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set master $::env(CHECK_MACRO)
set macros [get_cells -filter "ref_name == $master" *]
if {![llength $macros]} {
  error "No instance of $master."
}

set out [open $::env(CHECK_OUT) w]
puts $out "pin\trise_ps\tfall_ps"
foreach inst $macros {
  set clock_pins 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock]} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "No slew at [get_full_name $pin]: '$rise' '$fall'"
    }
    puts $out [format "%s\t%.2f\t%.2f" [get_full_name $pin] [expr {$rise * $to_ps}] [expr {$fall * $to_ps}]]
    incr clock_pins
  }
  if {!$clock_pins} {
    error "[get_full_name $inst] has no pin that its Liberty marks as a clock."
  }
}
close $out
puts "[llength $macros] $master instances written to $::env(CHECK_OUT)"
