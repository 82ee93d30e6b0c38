set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "Spare flops: no net on clock port $::env(SPARE_CLOCK)."
}
set clock_net [$clock_port getNet]

# SPARE FLOPS OFF THE CLOCK
# The tree builder would give each lone spare flop a delayed branch of its
# own. Their clock pins leave the clock net here, and the hook after the tree
# hangs each of them on the nearest leaf.
set ::spare_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm getNet] ne $clock_net} {
      error "Spare flop [$inst getName] is not on $::env(SPARE_CLOCK)."
    }
    lappend ::spare_clock_pins $iterm
  }
}
if {[llength $::spare_clock_pins] == 0} {
  error "The block has no spare flops."
}
foreach iterm $::spare_clock_pins {
  $iterm disconnect
}
puts "Spare flop clock pins taken off $::env(SPARE_CLOCK): [llength $::spare_clock_pins]"
