# SPARE CELLS
source $::env(FLOW_COMMON)/spares.tcl

# FLOW CHECKS
# An unconstrained endpoint, a missing delay or an open supply net stops the
# flow here rather than at sign-off. Timing is brought up to date first,
# because the first update of a session prints the libraries' once-only
# warnings (such as STA-1122 for a fast view without one of the slow view's
# arcs), and they belong in the log rather than in the setup report.
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_place_slack.rpt
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  error "Timing setup is incomplete, see $setup_report."
}
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED VIEWS
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 \
  > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/3_place_slack.rpt
report_wns -digits 1 >> $::env(REPORTS_DIR)/3_place_slack.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_limits.rpt
report_design_area > $::env(REPORTS_DIR)/3_place_area.rpt

if {[info exists ::env(PLACE_EXTRA_REPORTS)] && $::env(PLACE_EXTRA_REPORTS) ne ""} {
  source $::env(PLACE_EXTRA_REPORTS)
}
