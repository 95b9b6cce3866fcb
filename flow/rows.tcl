# The kit has no tap or end cells, so rows are only cut round the SRAMs and their halos.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
