# INPUT PORT BUFFERS
# Sign-off wants a buffer or inverter at every port that switches, and timing
# repair can take an input port's buffer out or fold it into the gates behind
# it. Each input port whose pin meets logic gets a buffer of the given cell
# beside its pin, kept from every later repair. Returns the ports buffered.
proc buffer_bare_inputs {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    # A bus bit's brackets stay out of the names, which the netlist and the
    # parasitics would otherwise spell apart, leaving both nets unannotated.
    set name [regsub -all {[][]} [$bterm getName] _]
    set loads [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
      -buffer_name port_buffer_$name -net_name ${name}_buffered
    lappend buffered [$bterm getName]
  }
  foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  return $buffered
}
