# rows stop a halo short of every bank
cut_rows -halo_width_x $::env(BANK_HALO) -halo_width_y $::env(BANK_HALO)
