# Rows are cut around every macro by the SRAM halo, and taps are set in a checkerboard
# with TAP_DISTANCE between taps of one row.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SRAM_HALO) \
  -halo_width_y $::env(SRAM_HALO)
