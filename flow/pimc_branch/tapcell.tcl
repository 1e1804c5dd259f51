# SRAM HALOS
# Rows are cut around each SRAM, and leftover row pieces too short for a
# useful group of cells are dropped, so no cell sits in a sliver.
cut_rows -halo_width_x $::env(BRANCH_SRAM_HALO) -halo_width_y $::env(BRANCH_SRAM_HALO) \
  -row_min_width 30
