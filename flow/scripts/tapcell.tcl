# Rows cut around the macros, pin channels kept clear, taps every 25 um

source [file join [file dirname [info script]] floorplan_lib.tcl]

# The table and log macros have all their pins on one edge, about 210 of
# them at a 0.144 um pitch on M4. With rows up to the 2 um halo, the grid's
# M2-to-M7 stacks on every rail and the cells in those rows left the pins
# no way out (run T6: DRT-0255 in the column in front of the read table).
# Rows are removed in a channel of fp::pin_channel_um in front of each such
# edge, so the channel holds no cells, rails or stacks.
fp::cut_pin_channels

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
