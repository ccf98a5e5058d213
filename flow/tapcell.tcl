# Taps and end caps

# Drop row pieces under 14 um, which would get no tap, and cut rows 1 um clear of the macros.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
