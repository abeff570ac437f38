# ==============================================================================
# taps.tcl : row cut around macros, well taps
# ==============================================================================

# Rows are cut MACRO_ROWS_HALO around each macro, which keeps cells off the
# pin faces. Taps every 20 um keep each cell well inside the kit's 30 um.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
