# SPARE FLOP LEAVES
# Every spare flop must hang on an ungated leaf of its level's tree, and at
# the top none on the early taps of the shard inputs' first stage, so that a
# fix that joins it is clocked as the strip's ordinary registers are. The
# clock path is traced from each spare flop's clock pin back through the
# buffers to the port.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set early_pattern $::env(CHECK_EARLY_PATTERN)

set flops 0
set early {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "The clock net [$net getName] of [$inst getName] has no driver."
    }
    lappend path [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gated [$inst getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      error "The clock driver [$driver getName] of [$inst getName] is no buffer."
    }
    set net [$input getNet]
  }
  if {[llength [lsearch -all -glob $path $early_pattern]] > 0} {
    lappend early [$inst getName]
  }
}
if {$flops == 0} {
  puts "FAIL  no spare flop in $::env(CHECK_DB)"
  exit 1
}
foreach name [lrange $early 0 9] {
  puts "  on an early tap: $name"
}
foreach name [lrange $gated 0 9] {
  puts "  behind a clock gate: $name"
}
if {[llength $early] || [llength $gated]} {
  puts "FAIL  [llength $early] of $flops spare flops on early taps, [llength $gated] behind a clock gate"
  exit 1
}
puts "PASS  $flops spare flops, each on an ungated leaf, none on an early tap"
