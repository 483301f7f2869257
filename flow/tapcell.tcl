# Taps every 20 um in alternate rows keep every cell within 30 um of a tap, as the kit asks,
# and every row piece beside a macro gets its own at both ends.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
