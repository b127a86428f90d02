# Row pieces narrower than 5 um go. The 10 um gap between the bank columns keeps 6 um of rows once the
# macro halos are cut, for the L2 bus inverters, and the bank channels keep 16 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5
