source $::env(FLOW_COMMON)/scan.tcl

# SCAN FLOPS
scan_swap scan_en
