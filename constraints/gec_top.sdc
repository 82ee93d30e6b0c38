# MODE
# func and shift are the sign-off modes. flow is for synthesis and layout,
# and leaves scan_en free.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow}} {
    error "SDC_MODE is $mode, not func, shift or flow"
}

# GRADE
# The layout is built and signed off at 1.2 GHz and signed off at 1.0 GHz as
# well. The 1.2 GHz grade runs the core at 832 ps, so that half of it is a
# whole picosecond, and times the fabric side at exactly twice that, as the
# testbench clocks it.
set grade 1200
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {1000 1200}} {
    error "GRADE is $grade, not 1000 or 1200"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
    set core_setup_uncertainty 60
} else {
    set core_period [expr {$grade == 1200 ? 832 : 1000}]
    set fabric_period [expr {2 * $core_period}]
    set core_setup_uncertainty 30
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST MODE
if {$mode eq "func"} {
    # Functional mode keeps scan shift off, so the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode selects every scan input and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BUDGETS
set stream_input 450
set stream_output 450
set parity_input 500
set parity_output 500
set ahb_input 1000
set ahb_output 900
set scan_budget 500
if {$mode eq "shift"} {
    foreach name {stream_input stream_output parity_input parity_output ahb_input ahb_output} {
        set $name 5000
    }
}
if {$mode ne "func"} {
    set scan_budget 5000
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# CLOCK CROSSINGS
# core_clk and hclk are asynchronous. Every path between them ends in a gec_sync
# first stage or carries the bridge's held bus, which its synchronized request or
# acknowledge selects two cycles later. One core period keeps the bus ahead.
set crossing_max [expr {$grade == 1200 ? 832 : 1000}]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks hclk] -to [get_clocks core_clk]
# The two clocks have no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# RESETS
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# Both resets are asynchronous pins that enter through gec_sync chains, so they
# are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency $crossing_max -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# SHARD INPUT STREAM
set shard_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core -max $stream_input $shard_inputs
set_input_delay {*}$core -min 0 $shard_inputs
set_output_delay {*}$core -max $stream_output [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# PARITY OUTPUT STREAM
set parity_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_input_delay {*}$core -max $parity_input [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max $parity_output $parity_outputs
set_output_delay {*}$core -min 0 $parity_outputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max $ahb_input $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_output $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN
# Bits 38 to 0 carry the core_clk chains and bit 39 the hclk chain
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_inputs [get_ports [concat scan_en $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set fabric_scan_inputs [get_ports {scan_en scan_in[39]}]
set fabric_scan_outputs [get_ports scan_out[39]]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$fabric -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_budget [get_ports scan_in[39]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[39]]
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max $scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
if {$mode eq "func"} {
    # With scan_en at 0 the scan inputs are deselected and scan_out carries no
    # functional data. The shift mode times both.
    set_false_path -from [get_ports scan_in[*]]
    set_false_path -to [get_ports scan_out[*]]
} elseif {$mode eq "flow"} {
    # scan_en carries a delay on each clock, so that each domain sees its own
    # budget. A launch on one clock says nothing about registers of the other.
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks hclk]
    # The scan ports change only while the 10 ns shift clock runs, so setup gets
    # one shift period and hold stays at the launch edge, as in shift mode.
    set_multicycle_path -setup 10 -from $core_scan_inputs -to [get_clocks core_clk]
    set_multicycle_path -hold 9 -from $core_scan_inputs -to [get_clocks core_clk]
    set_multicycle_path -setup 5 -from $fabric_scan_inputs -to [get_clocks hclk]
    set_multicycle_path -hold 4 -from $fabric_scan_inputs -to [get_clocks hclk]
    set_multicycle_path -setup 10 -from [get_clocks core_clk] -to $core_scan_outputs
    set_multicycle_path -hold 9 -from [get_clocks core_clk] -to $core_scan_outputs
    set_multicycle_path -setup 5 -from [get_clocks hclk] -to $fabric_scan_outputs
    set_multicycle_path -hold 4 -from [get_clocks hclk] -to $fabric_scan_outputs
}
