# HIERARCHY
# Every module keeps its borders, so that each cell lies in the module of the
# RTL that it implements. Logic can then not be shared or inverted across a
# border, which costs some cells against the flat run.
set_keep_hierarchy -all

source tools/synth.tcl

write_netlist -flat -paths $out/${top}_paths.v
