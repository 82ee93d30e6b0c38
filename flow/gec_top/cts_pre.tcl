# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated as M5 rather than
# by the platform's mean of all layers.
set_wire_rc -clock -layer M5
