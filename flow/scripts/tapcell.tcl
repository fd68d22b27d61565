# Well taps, with rows cut 4 um clear of the SRAMs for their pin escapes
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 4 -halo_width_y 4
