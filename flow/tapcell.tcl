# Taps every 14 um. Rows stop 10 um short of a macro's sides and two rows
# above and below it, and no row narrower than 14 um is kept beside a macro.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 10.12 -halo_width_y 5.44 -row_min_width 14
