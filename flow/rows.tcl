# Rows around the strips
# The kit has no tap or end cells. Rows are cut 10 um clear of every SRAM,
# so no sliver of row is left in the 5 um gaps between strips, where its
# rails could not reach a TopMetal1 strap.
cut_rows -halo_width_x $::env(MACRO_HALO_OTHER_UM) -halo_width_y $::env(MACRO_HALO_OTHER_UM)
