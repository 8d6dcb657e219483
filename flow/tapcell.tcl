# ==============================================================================
# tapcell.tcl : row cutting at the macros, tap and end cells
# ==============================================================================
# Rows stop one halo short of every macro. Taps stand every 25 um, inside the
# kit's 30 um reach from any cell.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
