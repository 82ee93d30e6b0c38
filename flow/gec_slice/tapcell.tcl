# TAPS
# Rows keep one site row above and below the SRAMs and 2.16 um beside their
# pin edges free. The strip gives the 80 pins of each SRAM room to be reached
# on M4, where global routing was crowded with only half of it. Row pieces
# under 14 um are dropped, because they would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.16 \
  -halo_width_y 0.27 \
  -row_min_width 14
