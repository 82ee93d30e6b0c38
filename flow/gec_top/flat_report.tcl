lassign $argv folder
set runs [lrange $argv 1 end]
set failures {}

# Returns the smaller of two figures, where a dash stands for none.
proc worst {old new} {
  if {$new eq "-"} {
    return $old
  }
  if {$old eq "-" || $new < $old} {
    return $new
  }
  return $old
}

# SESSIONS
set sites {}
foreach run $runs {
  foreach suffix {tsv txt} {
    if {![file readable $folder/$run.$suffix]} {
      lappend failures "$run: $folder/$run.$suffix is missing"
    }
  }
  if {![file readable $folder/$run.txt] || ![file readable $folder/$run.tsv]} {
    continue
  }

  set file [open $folder/$run.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![regexp {^mode (\S+) corner (\S+) setup (\S+) hold (\S+) unannotated ([0-9]+)$} [lindex $lines 0] \
      -> mode corner setup hold unannotated]} {
    lappend failures "$run: the session summary cannot be read"
    continue
  }
  set design($run) [list $setup $hold $unannotated]
  foreach line [lrange $lines 1 end] {
    if {[regexp {^pin (\S+) (\S+)$} $line -> site value]} {
      set clock_pin($run,$site) $value
      continue
    }
    if {[regexp {^fabric (\S+)$} $line -> value]} {
      set fabric($run) $value
      continue
    }
    if {![regexp {^mean (\S+) (\S+)$} $line -> site value]} {
      lappend failures "$run: unread summary line '$line'"
      continue
    }
    set mean($run,$site) $value
    if {$site ni $sites && $site ne "strip"} {
      lappend sites $site
    }
  }
  if {$unannotated > 0} {
    lappend failures "$run: $unannotated drivers without parasitics"
  }
  if {$setup < 0 || $hold < 0} {
    lappend failures "$run: design slack setup $setup ps, hold $hold ps"
  }

  # PORTS
  set file [open $folder/$run.tsv]
  gets $file
  set groups($run) {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 15} {
      lappend failures "$run: unread port line '$line'"
      continue
    }
    lassign $fields - - site port direction far_end setup hold - - budget_max budget_min margin_max margin_min status
    set group "[regsub {\[[0-9]+\]$} $port {}] $direction"
    if {$group ni $groups($run)} {
      lappend groups($run) $group
      set budget($run,$group) "$budget_max/$budget_min"
    }
    foreach figure {margin_max margin_min setup hold} {
      if {![info exists table($run,$group,$site,$figure)]} {
        set table($run,$group,$site,$figure) -
      }
      set table($run,$group,$site,$figure) [worst $table($run,$group,$site,$figure) [set $figure]]
      if {[set $figure] ne "-" && [set $figure] < 0} {
        lappend failures "$run: $site/$port $figure [set $figure] ps"
      }
    }
    switch $status {
      timed - port_path {}
      untimed {
        lappend untimed($run) $site/$port
      }
      default {
        lappend failures "$run: $site/$port has no timed path"
      }
    }
  }
  close $file
}

# REPORT
set out [open $folder/flat_timing.rpt w]
puts $out "Flat timing of gec_top and its eight gec_slice copies, final netlists and extracted parasitics\n"
puts $out [format "%-12s %10s %10s %12s" run setup_ps hold_ps unannotated]
foreach run $runs {
  if {[info exists design($run)]} {
    puts $out [format "%-12s %10.1f %10.1f %12d" $run {*}$design($run)]
  }
}

puts $out "\nMean clock arrival at the registers of the strip and of each partition, and"
puts $out "each partition's mean less the strip's (ps)"
puts $out [format "%-12s %9s %s" run strip [join [lmap site $sites {format %9s $site}] ""]]
foreach run $runs {
  if {[info exists design($run)]} {
    puts $out [format "%-12s %9.1f %s" $run $mean($run,strip) [join [lmap site $sites {format %9.1f $mean($run,$site)}] ""]]
    puts $out [format "%-12s %9s %s" "" "" [join [lmap site $sites {format %+9.1f [expr {$mean($run,$site) - $mean($run,strip)}]}] ""]]
  }
}

puts $out "\nMean hclk arrival at the AHB registers (ps)"
foreach run $runs {
  if {[info exists design($run)]} {
    if {![info exists fabric($run)]} {
      lappend failures "$run: no mean hclk arrival"
      continue
    }
    puts $out [format "%-12s %9.1f" $run $fabric($run)]
  }
}

puts $out "\nClock arrival at each partition's clock pin, at the root buffer behind it (ps)"
puts $out [format "%-12s %9s %s" run "" [join [lmap site $sites {format %9s $site}] ""]]
foreach run $runs {
  if {[info exists design($run)]} {
    set values {}
    foreach site $sites {
      if {![info exists clock_pin($run,$site)]} {
        lappend failures "$run: no clock pin arrival of $site"
        lappend values [format %9s -]
      } else {
        lappend values [format %9.1f $clock_pin($run,$site)]
      }
    }
    puts $out [format "%-12s %9s %s" $run "" [join $values ""]]
  }
}

puts $out "\nWorst figure of each port group and site (ps). Budget margins are the budget less"
puts $out "what the top takes of it, from the partition's mean clock arrival. A dash marks"
puts $out "ports without a register of the top at the far end, or without a timed path."
foreach run $runs {
  if {![info exists groups($run)]} {
    continue
  }
  puts $out "\n$run"
  puts $out [format "%-22s %-12s %s" "port group" "budget" [join [lmap site $sites {format %9s $site}] ""]]
  foreach group $groups($run) {
    foreach figure {margin_max margin_min setup hold} label {"budget max" "budget min" "flat setup" "flat hold"} {
      set cells [lmap site $sites {
        set value -
        if {[info exists table($run,$group,$site,$figure)]} {
          set value $table($run,$group,$site,$figure)
        }
        format %9s $value
      }]
      set first [expr {$figure eq "margin_max" ? $group : ""}]
      set limit [expr {$figure eq "margin_max" ? $budget($run,$group) : ""}]
      puts $out [format "%-22s %-12s %s   %s" $first $limit [join $cells ""] $label]
    }
  }
  if {[info exists untimed($run)]} {
    puts $out "Untimed as the constraints intend: [llength $untimed($run)] pins ([join [lsort -unique [lmap pin $untimed($run) {regsub {^[^/]+/} [regsub {\[[0-9]+\]$} $pin {}] {}}]] {, }])"
  }
}

puts $out ""
if {[llength $failures] == 0} {
  puts $out "PASS  every partition port meets its budget and has flat slack in all eight sites"
} else {
  puts $out "FAIL  [llength $failures] findings:"
  foreach failure [lrange $failures 0 49] {
    puts $out "  $failure"
  }
}
close $out

set file [open $folder/flat_timing.rpt]
puts [read $file]
close $file
exit [expr {[llength $failures] > 0}]
