# MODE
# func and shift are the sign-off modes. flow is for synthesis and layout,
# view for writing the timing views, and both leave scan_en free.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow view}} {
    error "SDC_MODE is $mode, not func, shift, flow or view"
}

# GRADE
# The layout is built and signed off at 1.2 GHz and signed off at 1.0 GHz as
# well. The 1.2 GHz period is 832 ps, so that half of it is a whole picosecond.
set grade 1200
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {1000 1200}} {
    error "GRADE is $grade, not 1000 or 1200"
}

# CLOCK
set period [expr {$grade == 1200 ? 832 : 1000}]
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST MODE
if {$mode eq "func"} {
    # Functional mode keeps scan shift off, so the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode selects every scan input and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written without drivers, which the timing model would
# add to every arc while the top times its own drivers.
if {$mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs carry twice the usual derate at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# BUDGETS
# One set for all eight sites, derived in the integration notes
set input_max 450
set input_min -20
set output_max 420
set output_min -50
set scan_max 500
set scan_min 0
if {$mode eq "shift"} {
    # The 10 ns shift clock widens the maxima only. Hold is a matter of the
    # same clock edge in both modes, so the minima stay those of func, which
    # the top's side of each path is built to.
    set input_max 5000
    set output_max 5000
}
if {$mode ne "func"} {
    set scan_max 5000
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# BROADCAST REGISTER INPUTS
set broadcast [get_ports {core_rst_n cmd_valid cmd_word[*] in_data[*]}]
set_input_delay {*}$core -max $input_max $broadcast
set_input_delay {*}$core -min $input_min $broadcast

# OUTPUT REGISTER AND READY
set_input_delay {*}$core -max $input_max [get_ports out_ready]
set_input_delay {*}$core -min $input_min [get_ports out_ready]
set_output_delay {*}$core -max $output_max [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min $output_min [get_ports {out_data[*] out_valid}]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_max $scan_inputs
set_input_delay {*}$core -min $scan_min $scan_inputs
set_output_delay {*}$core -max $scan_max [get_ports scan_out[*]]
set_output_delay {*}$core -min $scan_min [get_ports scan_out[*]]
if {$mode in {flow view}} {
    # The scan ports change only while the 10 ns shift clock runs, so setup gets
    # ten core_clk periods and hold stays at the launch edge, as in shift mode.
    set_multicycle_path -setup 10 -from $scan_inputs
    set_multicycle_path -hold 9 -from $scan_inputs
    set_multicycle_path -setup 10 -to [get_ports scan_out[*]]
    set_multicycle_path -hold 9 -to [get_ports scan_out[*]]
}
