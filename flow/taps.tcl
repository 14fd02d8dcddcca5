# Tap and end cells

# Tap every row at 25 um so that no cell lies more than the kit's 30 um from a
# tap along either well. The macro halo cuts the rows beside the macros.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
