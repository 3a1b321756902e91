# Rows stop at the SRAM halo, so no rail ends beside a macro without a strap above it
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
