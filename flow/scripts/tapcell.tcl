# ============================================================
# tapcell.tcl
# Well taps and end caps
# ============================================================

# Taps every 25 um leave no cell farther than 12.5 um from one in its row,
# inside the kit's 30 um rule with room for rows cut short by the macros.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   2.0 \
  -halo_width_y   2.0
