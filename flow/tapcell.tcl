# Row pieces narrower than 8 um go, which takes the rows out of the 10 um gap between the bank columns
# once the macro halos are cut; the bank channels keep 16 um of rows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 8
