foreach library $::env(INSERTION_LIBS) {
  read_liberty $library
}
read_verilog $::env(INSERTION_NETLIST)
link_design $::env(INSERTION_DESIGN)
read_spef $::env(INSERTION_SPEF)

set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# MEAN INSERTION DELAY BY CLOCK SLEW
# As sign-off measures a clock's mean: midway between the early and the late
# arrival at each rising-edge register, macros and clock gates aside. The
# block's clock tree is slower behind a slower edge at its pin, so the mean is
# tabulated over the slews that a top may give it.
set clock $::env(INSERTION_CLOCK)
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend registers $pin
}
if {[llength $registers] == 0} {
  error "No register is clocked by $clock."
}

set out [open $::env(INSERTION_OUT) a]
foreach slew $::env(INSERTION_SLEWS) {
  set_input_transition $slew [get_ports $clock]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  puts $out [format "%s\t%s\t%.1f" $::env(INSERTION_CORNER) $slew [expr {$sum / [llength $registers]}]]
}
close $out
