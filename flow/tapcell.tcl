# Rows and taps

# Cut rows and place taps
# Rows stop 2 um short of the SRAMs, and pieces under 14 um, which would get no tap, are dropped.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0
