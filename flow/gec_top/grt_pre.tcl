# LAYER CAPACITY
# M2 to M5 carry only the strip's own wiring and its 2,295 pins, which crowd
# the south edge, so they keep more tracks than the stock quarter. M6 is two
# thirds closed over the partitions already, and M7 carries the far row's
# buses.
set_global_routing_layer_adjustment M2-M5 0.05
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1
