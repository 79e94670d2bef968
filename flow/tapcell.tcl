# TAPS AND END CAPS
# A well must see a tap within 30 um. Taps stand 25 um apart in each row and
# every row piece ends in one, so the short rows beside the macros keep theirs.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
