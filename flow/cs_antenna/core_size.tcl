# Core and die of the partition, from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell area with every flop at its scan twin's size, since the swap follows in this stage
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set scan_twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1}]]
  if {$scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The clock tree and repair add 15 to 20% on this kit, so the core is sized for 1.2 times the cells
set core_area [expr {($::env(CORE_AREA_FACTOR) * $cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]

# Width on the site grid, height on the row grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]

# Margins on the same grids, so that the core does not snap
set margin_x [expr {$site_width * ceil($::env(CORE_EDGE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * ceil($::env(CORE_EDGE_MARGIN) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core sizing: cells %.0f um2 (scan flops counted), SRAMs %.0f um2, core %.0f um2 (%.2f x %.2f um)" \
  $cell_area $macro_area [expr {$core_width * $core_height}] $core_width $core_height]
