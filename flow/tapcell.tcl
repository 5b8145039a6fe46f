# Rows and taps

# Cut the rows 2 um clear of the SRAMs and drop pieces shorter than 14 um, which would get no tap
set halo 2.0
set shortest_row 14.0
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo -row_min_width $shortest_row

# Place end caps and a tap every 25 um of each row
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $shortest_row
