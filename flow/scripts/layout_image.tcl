# Picture of a layout, LAYOUT_PIXELS across (920 unless given), supply nets hidden so the cells show

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set pixels 920.0
if {[info exists ::env(LAYOUT_PIXELS)]} {
  set pixels $::env(LAYOUT_PIXELS)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $pixels}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
