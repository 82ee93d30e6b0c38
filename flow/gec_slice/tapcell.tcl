# TAPS
# Rows keep one site row above and below the SRAMs and 1.08 um beside their
# pin edges free. Row pieces under 14 um are dropped, because they would get
# no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 0.27 \
  -row_min_width 14
