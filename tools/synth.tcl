set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the time unit.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# SOURCES
set read_options [list -top $top -ignore_assertions]
foreach folder $::env(SYNTH_INCLUDES) {
  lappend read_options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

# SETTINGS
# Registers keep their names and polarity, and equal or constant ones are not
# merged, so that the RTL structure check and the equivalence check can pair
# them. The top also relies on this for its per-slice broadcast copies.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt

write_netlist $out/$top.v
