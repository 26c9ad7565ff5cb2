# Taps and end caps

# Keep rows close to the macros, since their pin channels must take hold buffers
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.5 \
  -halo_width_y 0.54
