# CROSSTALK CURES
# The router buffers long wires that neighbours might disturb, which no limit
# of the design asks for and sign-off does not judge. At the top of release
# 1.0 these cures were 387 buffers, on the wires that cross the near row into
# the far row's partitions and on the long wires to the south pins.
set_signoff_parts -noise_cures 0
