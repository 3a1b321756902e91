# Top power grid of the 153.6 MHz grade: TopMetal1 and TopMetal2 ring and mesh, SRAM and partition macro grids.
# The released top's grid (flow/livorno_cs/pdn.tcl) but for the ring's TopMetal2 segments.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
# The mesh covers the whole die on TopMetal2 and the spine, channels and corridors on TopMetal1. Over the
# partitions TopMetal1 belongs to their own supply pins, so all vertical current from the north and south
# taps runs in the channels and corridors. The 20 um TopMetal1 pitch puts both nets into every 30 um channel.
# TopMetal2 covers 64% of the die, under the kit's 70% density limit.
define_pdn_grid -name core -voltage_domains CORE
# The ring's TopMetal2 segments (north and south) lie 5.0 um apart, the space that the kit's rule TM2.bR asks
# beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um, and are 13.0 um wide, so that the
# outer one keeps 3.8 um from the die edge and the inner one at least 5.0 um from the mesh straps. The
# TopMetal1 segments (west and east) keep 14.0 um widths 3.0 um apart, as TopMetal1 has no such rule.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {14.0 13.0} -spacings {3.0 5.0} -core_offsets 3.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 20.0 -offset 10.5 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -spacing 9.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
# A full-width stack from the rails would close 12 Metal2 to Metal5 tracks under every strap at every row.
# Four cuts carry a rail's current and leave most of those tracks to signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Top SRAMs
# Their supply pins are upright Metal4 bars, which the stock grid never reaches. Metal5 straps cross them
# and climb to the TopMetal1 mesh.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 mesh crosses.
define_pdn_grid -name partition -macro -cells cs_antenna -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
