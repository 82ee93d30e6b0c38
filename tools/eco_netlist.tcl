# NETLIST PATCH
# The router's own netlist update pairs registers, partitions and ports by
# name, keeps every cell whose signal the new netlist still needs, and brings
# the new netlist's gates only where no existing net gives their function. It
# leaves new cells near their fan-in but not legal, and their nets unrouted.
# The hook is sourced by the ECO script, which reads eco_patched_nets.
set eco_patched_nets [update_netlist $::env(ECO_NETLIST)]
