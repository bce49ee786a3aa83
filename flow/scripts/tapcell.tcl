# Rows cut around the macros with 2 um halos, taps every 25 um

# Row pieces narrower than 4 um are dropped. That empties the 2 um of rows
# left in each bank pin channel, which no M7 strap crosses, so their rails
# could not reach the grid.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 4
