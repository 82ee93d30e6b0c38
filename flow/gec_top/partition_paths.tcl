# SESSION
# One corner is loaded at a time, so that arrivals are that corner's alone.
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PATHS_RC)

# GLOBAL ROUTES
# The long buses to the far row run on M7, which the placement estimate does
# not know, so the wires are priced from global routes.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

# PORT PATHS OF FOUR SITES
# The far row's outer partitions have the longest wires and the near row's
# inner ones the shortest. Each path's wire is measured from the top register
# that launches or captures it. Clock and scan pins are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(PATHS_OUT).tsv w]
puts $table "site\tpin\tdirection\tfar_end\tdistance_um\tmax_ps\tmin_ps"
foreach slice {u_slice1 u_slice7 u_slice2 u_slice4} {
  set inst [$block findInst $slice]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [regexp {^(core_clk|scan_|VDD|VSS)} $name]} {
      continue
    }
    set pin [get_pins $slice/$name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    if {[$iterm isInputSignal]} {
      # Arrival at the partition pin from the top register's clock edge.
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      set far_end [get_full_name [get_property $path startpoint]]
      set max_delay [get_property $pin arrival_max]
      set min_delay [get_property $pin arrival_min]
      set direction in
    } else {
      # Delay from the partition pin to the top register's data pin.
      set max_delay 0
      set min_delay 1e9
      set far_end ""
      foreach path_delay {max min} {
        foreach path [find_timing_paths -through $pin -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1] {
          set top_delay [expr {[get_property $path arrival] - [get_property $pin arrival_$path_delay]}]
          if {$path_delay eq "max" && $top_delay > $max_delay} {
            set max_delay $top_delay
            set far_end [get_full_name [get_property $path endpoint]]
          }
          if {$path_delay eq "min" && $top_delay < $min_delay} {
            set min_delay $top_delay
          }
        }
      }
      set direction out
    }
    # The top models out_valid and reads no slice's own
    if {$far_end eq "" && $name eq "out_valid"} {
      puts $table "$slice\t$name\tout\tunread"
      continue
    }
    set far_iterm [$block findITerm $far_end]
    if {$far_iterm eq "NULL"} {
      error "Port path $slice/$name starts or ends at $far_end, which is no register pin."
    }
    lassign [$far_iterm getAvgXY] found far_x far_y
    set distance [expr {(abs($far_x - $pin_x) + abs($far_y - $pin_y)) / double($dbu)}]
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" \
      $slice $name $direction $far_end $distance $max_delay $min_delay]

    set bus "$slice [regsub {\[[0-9]+\]$} $name {}]"
    if {![info exists longest($bus)]} {
      set longest($bus) 0
      set latest($bus) 0
      set earliest($bus) 1e9
    }
    set longest($bus) [expr {max($longest($bus), $distance)}]
    set latest($bus) [expr {max($latest($bus), $max_delay)}]
    set earliest($bus) [expr {min($earliest($bus), $min_delay)}]
  }
}
close $table

# SUMMARY
set summary [open $::env(PATHS_OUT).txt w]
puts $summary "Corner $::env(PATHS_CORNER): longest wire, latest and earliest top-side delay of each bus"
puts $summary [format "%-10s %-12s %8s %8s %8s" site bus um max_ps min_ps]
foreach bus [lsort -dictionary [array names longest]] {
  puts $summary [format "%-10s %-12s %8.1f %8.1f %8.1f" {*}$bus $longest($bus) $latest($bus) $earliest($bus)]
}
close $summary
