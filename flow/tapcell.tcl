# Rows and taps

# Cut the rows 2 um clear of the SRAMs, drop pieces shorter than 14 um, which would get no tap, and place end caps and a tap every 25 um
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0
