# Partition grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as supply pins

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 carries the supply pins, where the top's TopMetal2 mesh drops onto the partition.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The macro's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them
# and climb to the TopMetal1 straps above.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 19.6 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
