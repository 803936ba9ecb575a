# No rows in the macro keep-outs. The kit has no tap or end cells.
cut_rows -halo_width_x $::env(FSE_SIDE_HALO) -halo_width_y $::env(FSE_PIN_HALO)
