unset_dont_use $::env(CLOCK_BARRED_CELLS)
# CONSTRAINTS AFTER THE TREE
# The port delays now count from the mean arrival at the strip's registers.
# The register that stands for the mean is chosen as they are read, so the
# tree's wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION BALANCE
# Arrival at each partition's clock pin against the strip's mean, at both
# corners, before repair.
foreach scene [sta::scenes] {
  set corner [$scene name]
  set strip [mean_clock_arrival core_clk $corner]
  set line [format "Clock balance at %s: strip registers %.1f ps, partition pins" $corner $strip]
  for {set slice 0} {$slice < 8} {incr slice} {
    with_output_to_variable text {report_arrival -scene $corner [get_pins u_slice$slice/core_clk]}
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
      error "No clock arrival at u_slice$slice/core_clk."
    }
    append line [format " %.1f" $arrival]
  }
  puts $line
}

# SPARE FLOPS ON LEAVES
source $::env(FLOW_COMMON)/spare_flops.tcl

# CLOCK CELLS KEPT
# Timing repair would size the clock gates and buffers up and swap them to
# SLVT, for slack that the built tree already gives. It leaves them alone, so
# that the tree keeps the cells it was built and balanced with.
puts "Clock cells kept from repair: [keep_clock_cells]"

# INPUT PORT BUFFERS
# Placement can fold an input port's buffer into the gates behind it, and in
# run r28 it left m_axis_tready driving two gates straight. Such a port gets
# its buffer here, ahead of the first timing repair, which then times the
# ready through it.
source $::env(FLOW_COMMON)/port_buffers.tcl
puts "Input ports buffered: [buffer_bare_inputs $::env(PORT_BUFFER_CELL)]"
detailed_placement

# TIMING REPAIR
repair_timing_helper -setup

# Setup repair resizes clock buffers too, and moves the mean arrival away
# from the register that stood for it. The constraints are read again before
# hold repair.
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
source $::env(FLOW_COMMON)/hold_trim.tcl
hold_trim $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
