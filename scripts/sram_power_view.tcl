#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/sram_power_view.tcl KIT_LIB OUT_LIB"
    exit 2
}
lassign $argv source_path target_path

set handle [open $source_path r]
set text [read $handle]
close $handle

if {![regexp {^\s*library\s*\(\s*(\w+)\s*\)\s*\{} $text -> library_name]} {
    puts stderr "$source_path: no library group at the top"
    exit 1
}

# Index just past the brace that closes the group opened at open_index
proc group_end {text open_index} {
    set depth 0
    set length [string length $text]
    for {set index $open_index} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} { return [expr {$index + 1}] }
            }
        }
    }
    return -1
}

# DROP POWER GROUPS
# Sign-off adds the specification's 2 mW to each SRAM on top of its Liberty
# power, and the kit's view states 1.345 pJ per clock edge. The copy keeps
# every timing arc and drops the rest, so that each SRAM counts exactly 2 mW.
set removed 0
while {[regexp -indices {\n[ \t]*(internal_power|leakage_power)\s*\([^)]*\)\s*\{} $text match]} {
    set open_index [string first "\{" $text [lindex $match 0]]
    set close_index [group_end $text $open_index]
    if {$close_index < 0} {
        puts stderr "$source_path: unbalanced braces after character [lindex $match 0]"
        exit 1
    }
    set text [string replace $text [lindex $match 0] [expr {$close_index - 1}] ""]
    incr removed
}
if {$removed == 0} {
    puts stderr "$source_path: no internal_power or leakage_power group to drop"
    exit 1
}

# ZERO CELL LEAKAGE
set text [regsub -all {(cell_leakage_power\s*:\s*)[-0-9.eE+]+} $text "\\10"]

# CHECK THE COPY
if {[regexp {(internal|leakage)_power\s*\(} $text]} {
    puts stderr "$source_path: power groups remain after the edit"
    exit 1
}
if {[regexp {cell_leakage_power\s*:\s*[-0-9.eE+]*[1-9]} $text]} {
    puts stderr "$source_path: a cell leakage above zero remains"
    exit 1
}
if {[group_end $text [string first "\{" $text]] != [string length [string trimright $text]]} {
    puts stderr "$source_path: the library group does not close at the end of the file"
    exit 1
}

set note "/* Written by scripts/sram_power_view.tcl from $source_path, without internal and leakage power */\n"
file mkdir [file dirname $target_path]
set handle [open $target_path w]
puts -nonewline $handle $note$text
close $handle
puts "$target_path: $library_name, $removed power groups dropped"
