# Ring SRAMs side by side along the outer (north) edge, pins facing the logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# The macro's pins lie on its bottom edge, so R0 at the north edge turns them south to the logic
set orientation R0
set gap 20.16
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Centred pair, flush with the top of the core
set total_width [expr {-$gap}]
foreach sram $srams {
  set total_width [expr {$total_width + [[$sram getMaster] getWidth] / double($dbu) + $gap}]
}
set x [expr {$core_x1 + 0.48 * round(($core_x2 - $core_x1 - $total_width) / 2.0 / 0.48)}]

foreach sram $srams {
  set width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_y2 - $height}]
  # The macro placer has already put and locked them; overlaps during the moves are transient
  $sram setPlacementStatus PLACED
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact -allow_overlap
  $sram setPlacementStatus FIRM

  # Keep-out around the macro, within the core
  set x1 [expr {max($core_x1, $x - $halo)}]
  set y1 [expr {max($core_y1, $y - $halo)}]
  set x2 [expr {min($core_x2, $x + $width + $halo)}]
  set y2 [expr {min($core_y2, $y + $height + $halo)}]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]

  set x [expr {$x + $width + $gap}]
}
