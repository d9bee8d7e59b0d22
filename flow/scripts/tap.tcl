# Pinite-TEQ taps

# Cut the rows under the macros and their keep-outs, then tap every row
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 14
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 4 -halo_width_y 4
